.. ============================================================================
.. 011_frozen_outline_signoff.rst  Frozen outline to GDS, first whole sign-off
.. ============================================================================

=================================================
Run 011: frozen outline, GDS and whole sign-off
=================================================

The frozen RTL (commit 1ad1e20) was run on the frozen outline of 279.7 x
215.1 um (commit eeb2a73) from synthesis to the GDS with 7 threads and the
ECO stage off, and the whole sign-off run was made on that layout with the
configuration of commit 186907c.

Flow
====

The stages gave the figures below, at SS for setup and at SS and FF for
hold, in ps. The routed figures are from OpenRCX extraction in the ECO
stage.

==================  =========  ========  ============  ========  ======
Stage               WNS        TNS (ns)  Hold          Overflow  DRC
==================  =========  ========  ============  ========  ======
Placement           -6.9       -0.007    20.1          .         .
Tree                -97.3      .         -59.4, -110.0 .         .
Tree and repair     -3.6       -0.004    19.1, 7.1     .         .
Global route        -222.5     -14.19    5.2, -36.6    2,288     .
Detailed route      -263.0     .         -2.3, -31.1   .         0
==================  =========  ========  ============  ========  ======

Repair added 9,009 hold buffers, for 27,558 um2 of cells and macros.
Detailed routing took 52 minutes and ended with no violation (1,172,912
vias, 17.4 GB peak). Filler took 639,352 cells.

The ECO stage was then run with repair on a copy of the routed database.
Repair on the extracted wires resized 151 cells and added 1,456 hold
buffers, and 2,062 nets were opened again. The incremental global route
then gave every net a guide, and the detailed route began track assignment
over all of them and reached 1,540,044 violations at 30% of its first
iteration, so it was stopped after 31 minutes. The ECO stage has no result
yet, and the GDS is the unrepaired route.

Whole sign-off
==============

The verdict is SIGNOFF FAIL, with 20 checks passed and routing, drc, lvs,
slack, clocks and electrical failed, in 53 minutes on 8 cores. Bench,
coverage, mutants, structure, crossings, equivalence, gate simulation,
placement, grid, power, IR drop, constraints and exceptions pass, and the
two goal rows stay open. The figures were written to runs/signoff.csv by
``signoff run --record``. The failures are these::

    fail setup/func/SS: -0.263 ns, u_quad_fifo/inflight_bank$_DFF_P_/QN to u_quad_fifo/f_data[49]$_DFFE_PP_/D; 609 of 30923 endpoints miss
    fail hold/func/FF: -0.031061 ns, u_tile_buffer/g_slot_line[45].line_q[5]$_DFF_P_/QN to u_tile_buffer/g_slot_line[54].line_q[3]$_DFF_P_/SI; 242 of 30916 endpoints miss
    fail hold/shift/SS: -0.29538 ns, u_reg_port/u_reset_sync/stage2_q$_DFF_P_/QN to u_settings/u_reset_sync/stage1_q$_DFF_P_/D; 15 of 30908 endpoints miss
    fail slew/func/SS: 956 pins over; worst u_quad_fifo/_17290_/B 1.178 ns (at most 0.32)
    fail capacitance/func/SS: 3 pins over; worst u_mem_port/_17094_/Y 26.33 fF (at most 23.04)
    fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 218.316 9.297 um, ...
    fail rule/V6.S.1-2-3: 19513 of 'Min. spacing between V6 : 45nm'
    fail rule/V1.M2.EN.2: 40055 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M6.W.2: 1227 of 'Max. vertical width of M6 : 640nm'

The setup and slew misses are the unrepaired route: the FIFO's read-data
multiplexers behind the bank select and the ``scan_en`` tree to the input
stage's gate copies have slews of 0.5 to 1.2 ns on routed wires, which the
repair on placement parasitics did not see. Hold in ``shift`` misses on
the reset copy's crossing from ``reg_clk`` to ``clk``, which the flow does
not repair, since it repairs only in ``func``. The V6 spacing and the M6
width are the power grid's via arrays and straps (a wider ``-cut_pitch``
on the M6 to M7 connection and narrower M6 straps). The V1 enclosure, the
M2, M3 and M4 spacing rules and the 19 missing M2 shapes in the GDS were
not traced to a cause in this run. The DRC deck ran on 124 of the die's
616 windows.

The routing check reads the routed database's own rule check, which
finds corner spacing on M2 to M7 (1,143 on M2, 8,613 on M3, 4,040 on M4,
many against the VDD and VSS rails) and end-of-line rules on M2 to M4 that
the detailed router did not report. The clock checks fail on port skew (65 ps against 50 ps at SS on two I0
registers, ``u_input/i0_data[453]``) and on clock-pin slew at TT (99 ps
against 60 ps on 49 pins). Static IR drop passes at 0.63% on VDD and 0.78%
on VSS with the bump feed points of the frozen outline.

The project's own checks on the same database: padding and reserved
tracks pass, SLVT is 0% (LVT 74.8%, RVT 25.2% of 101,768 cells), the
floorplan check passes at 52.0%, the scan shift simulation passes on 16
chains of 901 to 902 flops (14,429 flops), the four-state reset
simulation passes, and the clock script fails at every corner.

======  =========  =====  ==================
Corner  Insertion  Skew   Trunk wire on M6-7
======  =========  =====  ==================
SS      492.8      157.8  85.8%
TT      388.5      142.9  85.8%
FF      330.9      134.3  85.8%
======  =========  =====  ==================

Open
====

A routed ECO that reroutes only the changed nets, the power grid's rule
fixes, the shift-mode hold repair, the GDS stream's missing shapes, and the
clock tree of run 012.
