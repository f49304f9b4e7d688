.. ============================================================================
.. 027_release_run.rst  Release run of 1.2
.. ============================================================================

========================
Run 027: release run 1.2
========================

Release 1.2 keeps the RTL, the outline and the flow of release 1.1 and
corrects two hand-off views: the timing model, which was optimistic at the
block's pins, and the ``shift`` constraints, under which OpenSTA left most
registers untimed. Both were first measured on the layout of release 1.1
(run 026), and the release run then rebuilt the layout from a clean
checkout.

1 Shift constraints
===================

In ``shift`` the SDC held ``scan_en`` at 1 at the port, and so at the test
enable of every clock gate. The kit's gates have an unconditional rising
arc from CLK to GCLK and conditional falling arcs, one of them under
``(ENA) + (!ENA * SE)``. When case analysis makes that condition true,
OpenSTA takes the unconditional arc for a default arc and disables it, so no
rising edge passes the gate. Sign-off reads a copy of the kit's sequential
Liberty without that condition (its own script and library in the timing
folder of its run), so it timed those registers. The read-back of release
1.1's hand-off SDC, with the read-back now judging unconstrained endpoints,
failed::

    PASS  SDC of shift leaves 0 registers unclocked
    FAIL  SDC of shift leaves 10460 instances with unconstrained endpoints {scan_out[0]} {scan_out[10]} {scan_out[11]}
    timing of shift at SS: setup WNS 655.6 ps, hold WNS 19.0 ps
    OpenSTA read-back: 1 checks failed

``shift.sdc`` now holds ``scan_en`` at 1 on its loads other than the clock
gates, found through the enable's buffer tree: 14,429 scan flop SE pins and
the 13 macro write gates. The gates' SE pins stay free and get a gating
check against the port's input delay (4000 ps maximum, 0 minimum against
``clk``), with 196 ps of hold slack at FF. On the release 1.1 layout the
hand-off SDC then left no register unclocked and no endpoint unconstrained,
and its figures came within 2.8 ps of sign-off's. They differ because the
hand-off SDC names one reference register for all corners, where sign-off
takes the one nearest the mean at each.

=======  ================  ===================  ===================
Corner   Figure            Hand-off SDC (ps)    Sign-off, run 026
=======  ================  ===================  ===================
SS       setup, hold       +655.6, +17.7        +655.2, +14.9
TT       setup, hold       +753.7, +9.8         +753.1, +7.7
FF       setup, hold       +803.3, +6.5         +803.0, +6.3
=======  ================  ===================  ===================

``signoff run --only corners,parasitics,slack,electrical,sdc,constrained,
exceptions,crossings`` on the release 1.1 layout with the new
``shift.sdc`` passed all eight checks. The timed endpoints rose from 62,633
to 63,049, the 416 gate enables.

The flow's own timing leaves ``scan_en`` free rather than holding it, so the
gates pass the clock there. On the release 1.1 layout, with the flow's
constraints, every register was clocked and the only unconstrained
endpoints were the 14,845 scan enable pins (flops and gates). The worst
``shift`` hold path, ``scan_in[0]`` to ``u_reg_port/reg_rdata[18]`` SI, is
timed by the flow (4.7 ps at FF in its two-corner session) as by sign-off
(6.3 ps), so the flow needed no change. The ECO's hold repair reported every
endpoint at 10.1 ps or more on its own parasitics. The path still reads
6.3 ps after the ECO's reroute and sign-off's extraction, and that gap was
not traced further.

2 Timing model
==============

The model of release 1.1 was written by ``write_timing_model`` from the
routed block. The new model check compares all 1,272 signal port bits at
each corner. On release 1.1's model at SS, read without an instance
derate as the integration notes of 1.1 told the top, it failed::

    FAIL  SS 867 port bits with setup optimistic at 10/10/5: scan_in[9] scan_in[8] scan_in[7] ...
    FAIL  SS 865 port bits with hold optimistic at 10/10/5: scan_in[9] scan_in[8] scan_in[7] ...
    FAIL  SS 1 port bits with setup on clk in the block only at 10/10/5: scan_en
    FAIL  SS 2 port bits with hold on clk in the block only at 10/10/5: scan_en rst_n
    FAIL  SS 374 port bits with early optimistic at 10/10/5: scan_out[0] scan_out[14] scan_out[8] ...
    FAIL  SS 1 port bits with late optimistic at 40/40/20: quad_ready
    FAIL  SS 4960 figures in 2 conditions within 0 to 20 ps of the block, margins -253.42 to 16.48 ps

Setup times were up to 33.6 ps short at the ``clk`` ports and 21.2 ps at
the register port, hold times up to 27.4 ps and 18.8 ps short, and the
earliest clock-to-output up to 253.4 ps late. The old model also had no
hold arcs on the resets and no arcs on ``scan_en``.

The new generator times the routed netlist with its parasitics in
OpenSTA, one corner a session, and writes a late and an early model per
corner, both with the block's derates inside. Tables run over the clock
ramp (5 to 80 ps) and the data ramp or the output load. Two findings on
OpenSTA 3.1.0 shaped it: two parallel ``rising_edge`` arcs in one library
got the first arc's tables on both graph edges, so the early arcs need a
library of their own, read with ``-min``; and changing ``set_load`` on
annotated outputs left driver delays 0.2 to 4 ps stale, so every table
point is timed on a block read afresh. Each corner took about 6 minutes
and 1.2 GB. On the release 1.1 layout the new models passed the check at
SS, TT and FF with every figure 0.00 to 0.01 ps on the pessimistic side.
Read without the instance derate of 1.0, they failed it by 24 to 43 ps of
pessimism at SS, as the check should.

3 Floorplan check
=================

The floorplan check now traces every chain back from ``scan_out`` on a
stitched database. On the final database of release 1.1::

    PASS  scan_chains            16 chains, 0 broken, 901 to 902 flops, 14429 of 14429 scan flops on exactly one chain

The bad case moves the SI of the flop halfway along chain 3 to a flop of
chain 5, so that the lengths still look right::

    FAIL  scan_chains            16 chains, 1 broken, 901 to 902 flops, 13527 of 14429 scan flops on exactly one chain, first: scan_out[3] traced back to scan_in[5]

``make signoff`` now runs the check on the final database, where its
routing-layer rule also reads the routed wires (97,915 nets, none above
M7). Before, that rule read only special wires, and so no signal wire on
the final database.

4 Release run
=============

Run 027 is ``make signoff`` from a clean checkout of commit e7cdca7 with
an empty build folder, 8 threads, started at 12:48 UTC beside the
specification's lock, so that sign-off's lock check had it to compare.
Commit e7cdca7 carries the flow of release 1.1. During the timing step of
the ECO the checkout moved on to commit 08ff018, which adds the new
``shift`` constraints, the model generator and check, the floorplan
check's chain trace and the committed views of sections 1 and 2. None of
these is read by a flow stage, so a clean checkout of 08ff018 runs the
same flow, and ``make signoff`` then built the views and ran sign-off and
the own checks with that commit's scripts.

=========================  =========================================  ========
Stage                      Figure                                     Time (s)
=========================  =========================================  ========
Synthesis to scan          as run 026                                 93
Placement                  as run 026                                 198
Tree, stitch and repair                                               564
Global route and repair    overflow 0                                 534
Detailed route             0 violations, setup +7.9 ps                2,241
Clock step of the ECO      12 leaves split, 143 nets opened, route    1,256
                           in 1 attempt
Timing step of the ECO     2 taps sized, skew at SS 71.3 ps, 83 hold  1,418
                           buffers, route in 1 attempt
Final database and GDS                                                43
Views and read-back        every view read back, model check passed   677
=========================  =========================================  ========

The flow took 106 minutes. The databases of every stage from detailed
routing on, the final DEF and the netlists are byte for byte those of run
026, so the layout, the netlists and the parasitics are those of release
1.1. The GDS differs from run 026's only in the dates of its library
record and its 132 structure headers (18,959,225 records compared), and the
SPEF views only in their ``*DATE`` line. The hand-off LEF, pin order and
``func`` SDC are unchanged, and the ``shift`` SDC and the six models are the
new ones of sections 1 and 2, equal to those committed in ``handoff/``.

5 Sign-off
==========

The whole sign-off of ``make signoff`` started at 14:45 and took 46
minutes, with ``signoff run --release`` on the same layout beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 5 s
    PASS  clocks       16 of 16 items passed, 2381 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed with ``signoff/pending`` empty. The lock check compared
the project with the specification's lock, and the rebuilt check found
the ten committed views (the LEF, six models, two SDC files and the pin
order) equal to those just built. The record check compared with
``runs/signoff.csv`` as it stood, run 025's figures, which hold for this
layout too; only the timed endpoints moved, from 62,633 to 63,049, the 416
clock gate enables that ``shift`` now times. ``--release`` ended at 15:32
in ``SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels,
faults``.

The main figures are those of release 1.1: setup +8.0 ps at SS, hold +6.3
ps (``shift`` at FF), clock-pin slew 57.4 ps at TT, IR drop 1.51% and
1.21%, 95,500 placed cells.

6 Own checks and record
=======================

``make signoff`` then ran the own checks on the final database and netlist,
and every one passed (``runs/027_own_checks.txt``). Against run 026 two
lines changed, both from the floorplan check now reading the final
database::

    PASS  routing_layers         flow range M2-M7, 97915 routed nets, 0 signal shapes above M7
    PASS  scan_chains            16 chains, 0 broken, 901 to 902 flops, 14429 of 14429 scan flops on exactly one chain

The whole ``make signoff`` took 171 minutes: 106 of flow, 11 of views, 46
of sign-off and 8 of own checks. Once it and ``--release`` had ended,
``signoff run --record`` ran alone on the same layout, with no other
sign-off run on the machine. It started at 15:40, took 28 minutes and
gave::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` now holds this run's figures. Against run 025's, only
the timed endpoints changed (62,633 to 63,049).

7 Release
=========

Commit 08ff018 is release 1.2 (tag v1.2): its flow built the layout, and
its scripts built, read back and checked the views, which equal those it
commits in ``handoff/``. Not checked in this run: the GDS and SPEF sums are
not comparable between rebuilds because of their dates, so they were
compared record by record and line by line instead, as stated in section
4.
