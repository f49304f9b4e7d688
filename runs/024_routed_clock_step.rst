.. ============================================================================
.. 024_routed_clock_step.rst  Clock leaf splits judged on routed wire
.. ============================================================================

===============================================
Run 024: clock leaf splits on the routed layout
===============================================

Run 024 starts from the routed database of run 022 (``6_1_route.odb``, flow
of commit fc873ff) and runs the two ECO stages of commit ab5d9f1, the final
database, ``make handoff`` and a whole ``signoff run --record``, 8 threads.
The stages before detailed routing are unchanged from commit fc873ff, so
run 024 is the layout that a whole run of commit ab5d9f1 gives.

1 Cause
=======

Runs 019, 021, 022 and 023 sized or split leaf drivers on placement
parasitics at SS, while the routed edge at TT read up to 1.3 times that
estimate and varied between runs by more than any bar left. Run 024 judges
each leaf on its own routed wire instead. The clock step extracts the
routed database with OpenRCX, times it at TT and splits each leaf driver
whose clock pins see over 50 ps in two by location. The copy takes the
same master and inputs (CLK, ENA and SE of a gate) and the half of the
sinks farther from the driver, both drivers are legalized at the centroids
of their halves with every other cell locked, and only the nets whose pins
changed are routed again. The timing step then repairs on the new
extraction.

2 Access points
===============

A first attempt of this run, on the ECO script before the fix below,
stopped in the clock step's detailed route with DRT-1231 at
``u_mem_port/g_entry[3].entry_q[135]$_DFF_P_/D``, a pin on a net that the
ECO had not opened and whose cell and neighbours within 3 um had not
moved. The cause was traced on run 023's ECO input. Detailed routing cuts
the die into workers on gcell lines and splits every wire that it keeps at
a worker edge. Where that point lies inside a pin of the same net, the
worker beside the edge takes the pin as a terminal, finds none of its
access points inside its box and stops. A cut of the unchanged routed
database around each of run 023's two failing pins reproduced the stop in
about 20 s. Opening the net, or shifting the gcell grid by 285 nm, let the
route pass. A search over the whole database for wire points on a gcell
line inside a pin of the same net found exactly those two pins in run 023
and none in run 022, which routed in one attempt.

The ECO now opens every kept net with such a point before it routes: 100
nets in the clock step and 56 in the timing step of run 024. Both routed in
one attempt. The retry stays as a guard. The legalization also no longer
sets the taps and edge cells, which were locked before the ECO, back to
placed.

3 Flow
======

Setup is at SS, hold at SS after the crossing paths of ``shift`` and at
FF, on OpenRCX parasitics.

=====================  ===============================  ========
Step                   Figure                           Time (s)
=====================  ===============================  ========
Clock step             12 leaves split (9 gates, 3      1,214
                       buffers); 143 nets opened,
                       184 changed, 0 lost
Clock step route       0 violations, 1 attempt,         928
                       peak 18.5 GB
Timing step            6 slew misses, 1 setup           1,414
                       endpoint, 90 hold buffers;
                       255 nets opened, 130 changed,
                       0 lost
Timing step route      0 violations, 1 attempt          882
=====================  ===============================  ========

=========================  ==============  ==============  ==============
Item                       Run 022 input   After clock     After timing
                                           step            step
=========================  ==============  ==============  ==============
Setup, SS                  +7.9 ps         -0.2 ps         +7.7 ps
Hold, SS and FF            +12.4, -8.1 ps  +23.8, +1.8 ps  +23.8, +10.1 ps
Worst leaf edge, TT        71.8 ps         57.5 ps         57.5 ps
Leaves over 50 ps, TT      12              2               2
=========================  ==============  ==============  ==============

Twenty-one of the 24 halves read under 30 ps. Two stay over the bar, the
copy of ``u_tile_buffer/u_row_gate/u_icg_copy11`` (57.5 ps on 16 sinks) and that of
``clkbuf_leaf_28`` (51.7 ps), whose drivers stand 11.2 and 9.4 um from the
centroids of their sinks because the rows there hold no free site.

4 Whole sign-off
================

The whole ``signoff run --record`` on the layout, with the committed
views of the layout in ``handoff/`` (written by ``make handoff`` in this
run) and with the pending row of the clock-pin slew still in place, gave::

    FAIL  clocks       16 of 17 items passed, 1434 s
            fail pending/*: nothing fails under the pending row zrop:clocks: remove the row
    SIGNOFF FAIL zrop (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed, rebuilt (7 of 7) among them, and the run wrote
``runs/signoff.csv``. The lock check had no copy of the specification's
lock beside this checkout. The figures that moved against run 022 are
below.

=============================  ================  ================
Item                           Run 022           Run 024
=============================  ================  ================
Clock-pin slew at TT           71.8 ps, 7 pins   57.4 ps, 0 pins
Setup, func at SS              +7.9 ps           +7.7 ps
Hold, worst (shift at FF)      +10.0 ps          +7.2 ps
Hold, func at FF               +10.0 ps          +7.6 ps
Port-register skew, clk, SS    26.4 ps           33.5 ps
Cell area                      12,909.6 um2      12,916.8 um2
Placed cells                   95,471            95,507
=============================  ================  ================

The worst hold is now an input path, ``scan_in[0]`` to the scan input of
``u_reg_port/reg_rdata[18]`` in ``shift`` at FF, and the worst in ``func``
at FF runs from ``scan_in[11]``. The ECO times ``func`` with the crossing
hold checks of ``shift``, but not the scan inputs' own budgets in
``shift``, and the nets that it opened for their split points were
routed again.

5 Own checks
============

The own checks on the same database and netlist passed but for
``check-clock`` at SS::

    FAIL  clock_skew             SS 82.1 ps, earliest 227.8 ps at u_tile_buffer/g_slot_line[52].line_q[5]$_DFF_P_/CLK, limit 80 ps
    PASS  clock_slew             TT 57.4 ps at u_tile_buffer/row_q[125]$_DFF_P_/CLK, limit 60 ps at TT

The latest sinks, at 309.8 ps against 303.8 ps in run 022, hang on
``clkbuf_leaf_60`` below the tap ``clk_tree_2_0_1``, a BUFx8 that the trim
had sized down and that now also drives the ICGx8DC copy of
``u_mem_port/g_entry[6].u_entry_gate/u_icg`` (5.7 fF of clock pin and its
wire). Insertion was 309.8, 234.6 and 192.9 ps and skew 82.1, 64.1 and
54.1 ps at SS, TT and FF.

6 Repeatability
===============

A clean checkout of commit 8f35a47, whose flow up to detailed routing
equals that of commit fc873ff, was run to ``6_1_route.odb`` beside this
run. Its floorplan, tree, stitched, globally routed and detailed routed
databases are byte for byte those of run 022, and only the placement and
repair databases differ in bytes while the stages after them do not. A
run of the same flow from a clean checkout therefore starts its ECO from
the database that run 024 started from.

7 Decision
==========

The clock step is kept, and the skew it costs is repaired in the timing
step, which sizes up the tap of the latest sink (run 025). The leaves that
stay over 50 ps are a known weakness. A second split of a half that stays
over the bar, or letting the legalizer move a few neighbours of a split
driver, would lower them.
