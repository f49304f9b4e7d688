.. ============================================================================
.. 010_frozen_rtl_route.rst  Timing RTL and stacked-macro gaps, routed
.. ============================================================================

==========================================
Run 010: timing RTL and stacked-macro gaps
==========================================

The timing changes of commit 1ad1e20 (carry-save lane sums, the replay read
registered in E1, local copies of wide selects and grants) and a gap of
1.92 um between stacked macros (commit e70a25f) were run from synthesis to
detailed routing on the outline of 280.0 x 215.4 um, with 8 threads.

Cause and fix
=============

Run 009 ended with 7 M4 spacing violations, one at the lowest pin of each
macro that abutted the macro below it. With the gap the router ended at 0
violations after 1 h 12 min (1,170,479 vias, 17.5 GB peak).

The RTL changes took the placement's worst setup path from -32.4 ps to
-6.1 ps and the tree-and-repair stage from -55.3 ps to -4.2 ps, in 307 s
of repair instead of 1,163 s. The scan netlist placed here holds 12,058 um2
of cells and taps, from which the frozen outline was derived (run 011).

Figures
=======

The stages gave the figures below, at SS for setup and at SS and FF for
hold, in ps.

==================  =========  ========  ============  ========  ======
Stage               WNS        TNS (ns)  Hold          Overflow  DRC
==================  =========  ========  ============  ========  ======
Placement           -6.1       -0.031    20.0          .         .
Tree                -72.1      .         -61.3, -106.4 .         .
Tree and repair     -4.2       -0.004    32.5, 5.5     .         .
Global route        -125.2     -6.65     -46.1, -71.3  1,787     .
Detailed route      .          .         .             .         0
==================  =========  ========  ============  ========  ======

Repair added 8,740 hold buffers. The worst hold paths on global-route
parasitics are input ports into I0 and the scan inputs (-71.4 ps at FF from
``scan_in[9]``), and the worst setup path is the FIFO's bank select into
the spare and F data registers (-125.2 ps from
``u_quad_fifo/inflight_bank``)::

    Startpoint: u_quad_fifo/inflight_bank$_DFF_P_
    Endpoint: u_quad_fifo/spare_data[77]$_DFFE_PN_      -125.16   slack (VIOLATED)
    Startpoint: scan_in[9] (input port clocked by clk)
    Endpoint: u_input/g_convert[15].u_convert/aligned_q[5]$_SDFF_PP0_   -71.35   slack (VIOLATED)

The routed database of this run was not extracted, repaired or streamed,
since the outline changed at freeze and run 011 carries on from there.
