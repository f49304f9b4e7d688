.. ============================================================================
.. 026_release_run.rst  Release run of 1.1
.. ============================================================================

========================
Run 026: release run 1.1
========================

Run 026 is ``make signoff`` from a clean checkout of commit d39e73f with an
empty build folder, 8 threads, started at 08:56 UTC. The checkout stood
beside the specification's lock, so that sign-off's lock check had it to
compare. During detailed routing the checkout moved on to commit 0613d1b,
which changes only ``handoff/`` and ``runs/signoff.csv``, files that no flow
stage reads. A clean checkout of that commit therefore runs the same flow.
``make signoff`` built the hand-off views, ran the whole sign-off and then
the own checks. The machine also ran a CI check of commit 0613d1b during
the run, so stage times include that sharing.

1 Flow
======

The stage times and figures are below. Setup is at SS and hold at SS and
FF, on OpenRCX parasitics once routed.

=========================  ===============================  ========
Stage                      Figure                           Time (s)
=========================  ===============================  ========
Synthesis to scan          as run 022                       76
Placement                  setup +5.1 ps                    282
Tree, stitch and repair    setup +2.3 ps                    533
Global route and repair    overflow 0                       493
Detailed route             0 violations                     2,809
Clock step of the ECO      12 leaves split, 143 nets        1,402
                           opened, route in 1 attempt
Timing step of the ECO     2 taps sized, skew at SS 82.2    1,588
                           to 71.3 ps, 83 hold buffers,
                           route in 1 attempt
Final database and GDS                                      54
=========================  ===============================  ========

The flow took 121 minutes.

The routed database before the ECO is byte for byte that of run 022, and
the clock step's database that of run 024. The databases of the timing step and the final DEF and netlist are byte for
byte those of run 025. The GDS differs from run 025's only in the dates of
its library and cell header records, and the SPEF views only in their
``*DATE`` line.

2 Whole sign-off
================

The views were built and read back first, all passing
(``runs/026_views.txt``). The whole sign-off then gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  clocks       16 of 16 items passed, 3015 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, with ``signoff/pending`` empty. The lock check compared
the project with the specification's lock, the rebuilt check found every
committed view equal to the one just built, and the record check found the
figures of run 025 in ``runs/signoff.csv`` within its bars. The main
figures are those of run 025: setup +8.0 ps at SS, hold +6.3 ps (``shift``
at FF), clock-pin slew 57.4 ps at TT on 0 of 14,430 pins over, port-register
skew 26.4 ps, IR drop 1.51% and 1.21%, 95,500 placed cells.

3 Release bars and record
=========================

``signoff run signoff/zrop.toml --release`` on the same layout, started
once the views were built and run beside the sign-off of ``make
signoff``, gave ``SIGNOFF PASS zrop: 30 passed; not applicable: frozen,
antenna, levels, faults``. A ``signoff run --record`` was started beside
them in a second checkout of commit 0613d1b on the same build folder. The
system stopped it for memory while three sign-off runs shared the machine,
and a second start with four cores, set to be the first process that the
system would stop, was stopped for memory as well. No ``--record`` run
finished on this layout. ``runs/signoff.csv`` holds the figures that
``--record`` wrote on run 025's layout, which is byte for byte this one,
and the record check of this run found them within its bars.

4 Own checks and views
======================

``make signoff`` then ran the own checks on the same database and netlist,
and every one passed (``runs/026_own_checks.txt``)::

    PASS  clock_skew             SS 71.3 ps, earliest 227.7 ps at u_tile_buffer/g_slot_line[52].line_q[5]$_DFF_P_/CLK, limit 80 ps
    PASS  clock_slew             TT 57.4 ps at u_tile_buffer/row_q[125]$_DFF_P_/CLK, limit 60 ps at TT
    SCAN SHIFT PASS: 16 chains of 901 to 902 flops, 14429 flops
    RESET-X PASS after 16 clk cycles of reset

Insertion was 298.9, 225.9 and 187.5 ps and skew 71.3, 55.5 and 48.8 ps at
SS, TT and FF, port-register skew 26.4 ps at SS, trunk wire 92.2% on M6 and
M7 with all 41 trunks at double spacing, and the SLVT share 0%. The
floorplan check's note ``scan_chains`` reads the stitched scan inputs as
tied low, a known weakness of the check. The whole ``make signoff`` took
193 minutes: 121 of flow, 8 of views, 58 of sign-off beside the release
run, and 10 of own checks.

5 Release
=========

Commit 0613d1b is release 1.1 (tag v1.1). The hand-off views of this run
equal those in ``handoff/``, and the sums of the GDS, netlists and SPEF
files are given in the integration notes.
