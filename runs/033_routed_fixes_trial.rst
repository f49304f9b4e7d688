.. ============================================================================
.. 033_routed_fixes_trial.rst  Routed fixes on run 030's ECO database, trial
.. ============================================================================

===============================================================
Run 033: routed fixes for the slew and V1 misses, on run 030
===============================================================

Run 033 tries the routed-fix stage (``flow/route_fix.tcl``, stage
``6_4_fix``) on run 030's timing-ECO database (``6_3_eco.odb``), to clear
the grade's two layout misses of run 030: five scan-enable pins over the
slew limit at FF, and one V1.S.2 marker. The stage was run by hand with
the grade's settings (7 threads, then 6 for a repeat of the final script
text), the database was written to GDS by the flow's final stage, and
sign-off judged it with ``signoff run signoff/zrop_1100.toml --only
drc,electrical,slack`` in a folder of its own.

1 Causes
========

* Slew. The net of the five pins (``net7985``, 59 scan-enable pins of the
  replay buffer's clock gates) is driven by ``wire7986``, a BUFx24 that the
  ECO's electrical repair put at (129.1, 107.2) um. The five over the limit
  lie together at x = 188.8 to 189.9 um, 60 um from the driver. The repair
  judges a net by its own wire estimate, which left this one within the
  limit; on the extracted wire it reads 2.3 to 2.9 ps over at FF. Run 032
  showed that a second round of the same repair does not change it.
* V1. A scan of every V1 cut of the cells (pin shapes and obstructions) and
  of the routed wires finds one router cut diagonal to another cut at under
  23 nm corner to corner: the router's VIA12 on the M1 of the CLK pin of
  ``u_replay_buffer/g_entry[0].u_gate/u_icg_copy8_split`` (ICGx8DC), 10 nm
  and 18 nm from one of the CLK pin's own V1 cuts, 20.6 nm corner to
  corner, where sign-off's marker was. The kit's technology LEF gives V1
  only ``SPACING 0.018`` (edge to edge), so the router keeps 18 nm and
  cannot see the deck's 23 nm corner rule. The same scan of run 031's
  1.0 GHz layout (release 1.2's) finds no such pair, and on run 030 it finds
  exactly the one that sign-off's sampled DRC reported, so the scan was
  seen to find a known bad case.

2 The stage
===========

The stage extracts the database with OpenRCX, lists the load pins over the
slew limit (``report_check_types``, every line parsed or the stage stops)
and the close V1 pairs, and, where it finds either:

* gives each over-limit net's far pins (those at least as near to the
  over-limit pins' centroid as to the driver) a BUFx4f at their centroid
  (``insert_buffer -load_pins``), legalized with every other cell locked;
* opens the net of each close router cut and puts a V1 obstruction over
  the other cut, 5 nm wider on each side, so that the router's 18 nm from
  the obstruction is at least 23 nm from the cut;
* routes the opened nets with the timing ECO's route phase, removes the
  obstructions, extracts again and counts both faults.

It takes its session set-up and the ECO's procedures for parasitics, wire
signatures and split nets from ``flow/eco.tcl`` by evaluating that
script's set-up commands and named procedures, so the ECO's text is not
repeated. It runs where a grade sets ``ROUTED_FIX = 1``: the 1.1 GHz grade
does, the 1.0 GHz grade does not, and every stage hash of the 1.0 GHz build
of run 031 was recomputed at the new commit and found equal, so that grade
keeps release 1.2's layout.

3 Result
========

===============================  ==================  ==================
Item                             Run 030             Run 033
===============================  ==================  ==================
Load pins over the slew limit    5 (flow), 5 at FF   0 (flow), 0
V1 pairs under 23 nm (flow)      1                   0
Setup, func at SS                +1.3 ps             +1.3 ps
Hold, FF                         +8.4 ps             +8.4 ps
Cells added                      .                   1 BUFx4f
Nets routed again                .                   53 opened, 9 wires
                                                     changed, 1 new
Detailed route                   .                   0 violations, 939 s
Sign-off drc                     1 V1.S.2 marker     clean
Sign-off electrical              5 pins over at FF   pass
Sign-off slack                   pass                pass (36 of 36)
===============================  ==================  ==================

The buffer took 14 of the 59 scan-enable pins, at (173.28, 127.48) um. Of
the 53 nets opened, 50 were opened only because their kept wire ended on
a gcell line inside a pin, as in the ECO; they routed back unchanged.
Sign-off's drc and electrical checks then failed only on their pending
rows, which named misses that were gone; the rows were removed. The DRC
deck ran on its 124 sampled windows of 616.

The stage went into the flow as ``make fix`` of the 1.1 GHz grade; run
034 builds the grade with it from a clean checkout.
