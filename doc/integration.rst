.. ============================================================================
.. integration.rst  ZROP integration datasheet
.. ============================================================================

=======================
ZROP integration notes
=======================

1 Block
=======

ZROP is a flat hard block, ``zrop``, placed 16 times on the chip, once in each
render backend. Its outline is an L whose notch in the upper right holds the
color backend's blend block. The port-level behaviour is given in ZROP
interface, and the design in ZROP specification.

Every figure in these notes was measured on the routed layout of run 036,
built by the flow of commit fd1b580 from a clean checkout with an empty
build folder, and the figures of the 1.1 GHz grade in section 13 on the
layout of run 037, built the same way beside it. Run 036 is the first
layout of the RTL in which ``reg_rst_n`` also has its own synchronizer on
``clk`` (section 5). Its views were built and read back and the project's
own checks were run on it. The layout passed sign-off, and the known
weaknesses that remain are listed in section 12.

The main data of the block are given below.

======================  ====================================================
Item                    Value
======================  ====================================================
Bounding box            279.700 x 215.100 um, origin at the lower left
Area of the L           49,335 um2
Signal layers           M1 to M7, one M7 track in four left free for chip
                        routing over the block
Supply layers           VDD and VSS straps on M8 and M9
Clocks                  ``clk`` 1.0 GHz, ``reg_clk`` 250 MHz, asynchronous
Modes                   ``func`` and ``shift``
Macros                  13 fakeram macros, all inside the L
Instances               94,759 without taps and fillers, 787,580 with them
======================  ====================================================

2 Outline and notch
===================

The notch corner is snapped to the site and row grid. The notch is
125.854 x 86.040 um and is free on every layer, including the obstructions
of the abstract, because the blend block is placed there. The L is given by
its corners, counterclockwise from the origin, in the table below.

======  ===========  ===========
Corner  x (um)       y (um)
======  ===========  ===========
1       0.000        0.000
2       279.700      0.000
3       279.700      129.060
4       153.846      129.060
5       153.846      215.100
6       0.000        215.100
======  ===========  ===========

The upper edge of the box and its right edge carry no pins, since they face
the blend block and the neighbouring blocks.

3 Pins
======

All 1,274 signal pins lie on four edges: the left and bottom edges of the
box, and the notch's vertical inner edge (x = 153.846 um) and horizontal
inner edge (y = 129.060 um). Pins on the left edge and on the vertical inner
edge are M4, 0.084 x 0.024 um on the left edge and 0.240 x 0.024 um on the
notch. Pins on the bottom edge and the horizontal inner edge are M5, upright,
with the same sizes. Scan, register-port and clock pins stand 0.096 um apart.
The quad and memory pins are spread over their ranges on the track grid,
0.144 or 0.192 um apart for the quad pins and 0.096 or 0.144 um for the
memory pins. The notch pins stand 0.480 um apart, except the first two on the
vertical inner edge, which stand 0.432 um apart.

The pins are grouped by interface as follows. Each edge is counted upward
(left, notch vertical) or rightward (bottom, notch horizontal) from index 0,
and the range gives the first and last pin centre along the edge.

=================  ===========================  =====  =====  ===========  ================
Edge               Interface                    Layer  Pins   Indices      Range (um)
=================  ===========================  =====  =====  ===========  ================
Left               Scan (``scan_*``)            M4     33     0 to 32      48.924 to 51.996
Left               Register port (``reg_*``)    M4     77     33 to 109    100.668 to 107.964
Left               Quad input (``quad_*``)      M4     578    110 to 687   112.092 to 211.932
Bottom             ``clk``, ``rst_n``           M5     2      0 to 1       133.404, 133.500
Bottom             Memory requests              M5     283    2 to 284     212.268 to 246.348
Bottom             Memory responses             M5     259    285 to 543   246.492 to 277.644
Notch vertical     Pass masks                   M4     21     0 to 20      135.084 to 144.636
Notch horizontal   Pass masks                   M5     21     0 to 20      159.852 to 169.452
=================  ===========================  =====  =====  ===========  ================

The register port's group includes ``reg_clk`` and ``reg_rst_n``, and the scan
group ``scan_en``. The full list follows. It is the pin order file, which is
generated from the floorplan database and from which both the floorplan and
the LEF abstract draw their pins, so the list, the layout and the abstract
agree pin for pin (section 10). The floorplan check of run 036
(check-floorplan) found every group on its edge and within its range.

.. include:: ../flow/pin_order.txt
   :literal:

4 Clocks
========

``clk`` enters on the bottom edge at x = 133.404 um. A port buffer drives the
trunk to the root at (154.8, 89.4) um, and a three-level H-tree on M6 and M7
reaches 571 leaf drivers: 412 clock gates and their copies, 146 buffers for
the ungated flops and 13 SRAM buffers, each SRAM buffer within 5 um of its
pin. Twelve leaf drivers, 11 gates and 1 buffer, whose routed clock pins saw
over 50 ps at TT were split in two by location after routing, so 24 of the
571 are halves. ``reg_clk`` enters on the left edge at y = 105.564 um. Its
port buffer feeds a chain of 11 delay buffers and then a short tree, so
that its registers are clocked with the mean arrival of ``clk``. The chain
is needed in ``shift``, where both pins are driven by one tester clock at
100 MHz, in phase, and the scan chain that begins on the ``reg_clk`` flops
goes on to flops of ``clk``.

The top balances its clocks to the mean arrival at the block's port
registers. The latencies below are those of run 036's sign-off timing,
with its derates and parasitics, measured from the clock pin as the mean
of early and late arrival. Sign-off drives the pin through a BUFx4. The
port registers are the 1,853 registers of ``clk`` and the 46 of
``reg_clk`` that capture from an input or launch to an output. The
model's clock tree paths give the earliest and latest register at a 10 ps
rising edge, with the block's derates (0.95 early, 1.05 late). The mean
over all registers at an ideal edge was not measured again on run 036,
since it needs a timing session of its own.

=======  ======  ======================  ====================  =========================
Clock    Corner  Mean, port registers,   Mean, all registers,  Model clock tree path,
                 BUFx4 (ps)              BUFx4 (ps)            min to max (ps)
=======  ======  ======================  ====================  =========================
clk      SS      252.8                   246.5                 185.0 to 292.1
clk      TT      191.9                   186.4                 140.9 to 223.0
clk      FF      158.3                   153.4                 116.0 to 185.3
reg_clk  SS      257.8                   258.3                 231.8 to 270.8
reg_clk  TT      188.9                   189.1                 171.1 to 200.3
reg_clk  FF      149.0                   149.0                 135.6 to 158.8
=======  ======  ======================  ====================  =========================

Insertion, skew and port skew meet their limits at every corner, and the
clock-pin slew meets its limit at TT.

The project's own checks on the same layout gave the clock and yield
figures below, on OpenRCX parasitics of the routed database. Their means,
from which skew is counted, are taken over all registers of a clock.

==============================  ===========================================
Check                           Run 036
==============================  ===========================================
Insertion, SS / TT / FF         299.9 / 227.0 / 187.8 ps (limit 350 ps)
Skew over all sinks             74.5 / 58.3 / 50.3 ps (limit 80 ps)
Port-register skew, ``clk``     25.5 / 21.2 / 19.0 ps (limit 50 ps)
Clock-pin slew at TT            49.9 ps (limit 60 ps)
Non-leaf clock wire on M6, M7   94.4% of 2,318 um (at least 90%)
Clock trunks                    41 of 41 at double spacing
Padding                         every one of 18,009 padded cells keeps its
                                empty site
Reserved M7 tracks              no shape on any of the 1,092
SLVT share                      0.0% (at most 25%)
Starting utilization            52.1% over the L (target 52%)
==============================  ===========================================

5 Resets
========

Both resets are asynchronous, active low, and synchronized by two stages in
each domain that they reset: ``rst_n`` on ``clk``, ``reg_rst_n`` on
``reg_clk`` and, for the core side of the register handshake, on ``clk``.
Each must be held low for at least 4 cycles of its own clock, counted as two
synchronizer stages, one active cycle and one cycle of margin. Both must be
applied at power-up, because the core reset does not initialize the register
handshake. Applied together, in either order and with any overlap, they
leave no register access to be carried out, and the first access requested
after them is the first carried out.

==============  ===========  ==============  =========================================
Reset           Clock        Minimum low     Note
==============  ===========  ==============  =========================================
``rst_n``       ``clk``      4 ns            Shared with the depth cache on the
                                             memory port
``reg_rst_n``   ``reg_clk``  16 ns           Also synchronized on ``clk``, where
                                             it must last one ``reg_clk`` cycle
                                             longer than the ``reg_clk`` side
                                             needs to clear
==============  ===========  ==============  =========================================

After a core reset both ends of the memory port's credit link start from
zero credits, and each sends its first credit no earlier than 16 cycles
after leaving reset, so the two ends may leave reset up to 15 cycles apart.

6 Port budgets
==============

The budgets of the ``func`` mode are given below. They count from the mean
clock arrival at the block's registers, which lies close to the port
registers' mean (section 4). In the hand-off SDC each delay names the register
nearest that mean at every corner as its reference pin. Each input is driven
by a BUFx4 and each output loads 5 fF, and the minimum delay of every port
is 0 ps.

=====================  ==========================================  ===========  ===============
Interface              Ports                                       Clock        Budget (ps)
=====================  ==========================================  ===========  ===============
Quad input             ``quad_valid``, ``quad_data`` in,           ``clk``      450
                       ``quad_ready`` out
Pass masks             ``mask_ready`` in, ``mask_valid``,          ``clk``      400
                       ``mask_data`` out
Memory port            ``mem_req_*``, ``mem_rsp_*``                ``clk``      550
Scan                   ``scan_in`` in, ``scan_out`` out            ``clk``      450
Register port          ``reg_req``, ``reg_write``, ``reg_addr``,   ``reg_clk``  1600
                       ``reg_wdata`` in, ``reg_ack``,
                       ``reg_rdata`` out
Resets                 ``rst_n``, ``reg_rst_n``                    none         1000 maximum,
                                                                                no hold check
=====================  ==========================================  ===========  ===============

The crossings between ``reg_clk`` and ``clk`` inside the block are bounded to
1000 ps with no hold check. In ``shift`` every port has 4000 ps against a
10 ns clock on both pins, and ``scan_en`` has 4000 ps against ``clk``.

The reference pins of run 036's hand-off SDC are listed below.

=======  ===========  ======================================================
Mode     Clock        Reference pin
=======  ===========  ======================================================
both     ``clk``      ``u_replay_buffer/g_entry[0].entry[387]$_DFF_P_/CLK``
both     ``reg_clk``  ``u_reg_port/request_address[3]$_DFFE_PP_/CLK``
=======  ===========  ======================================================

7 Power
=======

The block is fed only through its M8 and M9 straps, which are the supply
pins of the abstract exactly as the grid draws them.

=====  ======  ====================================================
Net    Layer   Straps
=====  ======  ====================================================
VDD    M8      40 horizontal, 1.20 um wide, a pair with VSS every 5.40 um
VSS    M8      40 horizontal
VDD    M9      54 upright, 1.60 um wide, a pair with VSS every 5.12 um
VSS    M9      55 upright
=====  ======  ====================================================

The M9 straps reach 0.009 um below the bottom edge of the box, as drawn in
the layout.

The chip is taken to feed the block from bumps at a 50 um pitch for each
rail with 16 um pads, 21 for VDD and 16 for VSS over the L. Each feed is the
length of M9 strap under a pad, not a point. The static drop at TT is given
below at the power of the sign-off workload in run 036, 83.8 mW in all,
with about 4.9 mW in each SRAM (an estimate, since the fakeram views are
typical only). The limit of 3% is the block's drop from the bumps, and what
remains of it is the share left to the top. The worst point of both nets
lies at the tag macro, ``u_header_cache/u_tags/u_ram``, at (101.2, 107.1) um
on VDD and (101.2, 106.7) um on VSS.

=====  ================  ===========  ================
Net    Drop              Limit        Left to the top
=====  ================  ===========  ================
VDD    1.51% (10.6 mV)   3% (21 mV)   1.49% (10.4 mV)
VSS    1.21% (8.5 mV)    3% (21 mV)   1.79% (12.5 mV)
=====  ================  ===========  ================

8 Reserved M7 tracks
====================

M7 has upright tracks at a 0.064 um pitch. Every fourth track is kept free
of block wiring for chip routing over the block: the track centres lie at
x = 0.208 + 0.256 k um, 1,092 across the box. Over the L the abstract's M7
obstruction is open 0.048 um either side of each such centre, as far as the
edges of the block's wires on the neighbouring tracks, so a 0.032 um top
wire on a reserved track keeps the layer's spacing. In run 036 the yield
check (check-yield) found none of the 12,328 M7 shapes on a reserved track
and every other yield rule met: each padded cell has its empty site, and
all 41 clock trunks keep twice the minimum spacing on M6 and M7.

9 Scan
======

The block has full scan in 16 chains of 901 to 902 flops each (14,430 flops
in all), stitched by placement. The flops of ``reg_clk`` are at the head of
chain 0, behind a lockup latch that holds their last bit for the ``clk``
flops. No chain ends on the first stage of a synchronizer.

==============  =========  ===============================================
Port            Direction  Use
==============  =========  ===============================================
``scan_en``     in         1 in shift, held at 0 in ``func``
``scan_in``     in         16 bits, one a chain
``scan_out``    out        16 bits, one a chain
==============  =========  ===============================================

While ``scan_en`` is 1 every clock gate is open and no macro is written. The
shift simulation of run 036 (scan-shift) passed a pattern through all 16
chains.

10 Hand-off views
=================

``make views`` writes every view from the final database and reads each back
with the tool that takes it at the chip. A view that does not load, or that
differs from the layout, fails the target. The views are written to the
build folder's ``views`` directory, as listed below.

==================  =========================  ================  ==========================
View                File                       Corners, modes    Read back by
==================  =========================  ================  ==========================
GDS                 ``zrop.gds``               none              KLayout
Netlist             ``zrop.v``, ``zrop_pg.v``  none              OpenSTA
Parasitics          ``zrop_SS.spef`` and       SS, TT, FF        OpenSTA
                    TT, FF
Timing model        ``zrop_SS.lib``,           SS, TT, FF        OpenSTA
                    ``zrop_SS_early.lib``
                    and TT, FF
Constraints         ``zrop_func.sdc``,         ``func``,         OpenSTA
                    ``zrop_shift.sdc``         ``shift``
LEF abstract        ``zrop.lef``               none              OpenROAD
Pin order           ``zrop_pins.txt``          none              compared with the
                                                                 committed pin order
==================  =========================  ================  ==========================

The small views are also committed in the folder ``handoff/`` (ZROP small
hand-off views). These are the LEF abstract, the late and early Liberty
models at SS, TT and FF, the SDC of ``func`` and of ``shift`` and the pin
order. Sign-off's rebuilt check compares each committed file with the one
just built. The LEF, SDC and pin order files must match word by word, and
a Liberty figure may differ from the built one by 1%, or by 0.5 ps in a
timing table. The GDS, the netlists and the SPEF files are not committed
and stay built by ``make views``. Their sha256 sums in run 036 are listed below.

==================  ================================================================
File                sha256
==================  ================================================================
``zrop.gds``        8c0f97cf1be42adb07f6b039f20957ce6632570db538197c6135a7f68adaef5a
``zrop.v``          c92be649996a24009844c7013e12287fb368a53ebea19e2576c23e0c5cb08e28
``zrop_pg.v``       287bd3a25976f92dd7fd2eb4579bfe1e6be565932041ad644cae9ba19f1ea710
``zrop_SS.spef``    c8b181371d251e82859e289934a1b03aa19e55ee61fae66a99e771e5920a4ea8
``zrop_TT.spef``    c8b181371d251e82859e289934a1b03aa19e55ee61fae66a99e771e5920a4ea8
``zrop_FF.spef``    c8b181371d251e82859e289934a1b03aa19e55ee61fae66a99e771e5920a4ea8
==================  ================================================================

The GDS and the SPEF files carry the time they were written, in the
GDS library and cell headers and in the SPEF ``*DATE`` line, so a rebuild
of the same layout gives other sums. The three SPEF files are one
extraction, as described below, so their sums are equal.

The GDS is the final stream, with the kit's layer map and every cell kept as
an instance. OpenROAD has no GDS reader, so it is read back by KLayout, which
merges it at the chip. The netlist without supply pins leaves out taps and
fillers, and the one with supply pins, which is the one for LVS, keeps them.
The parasitics are extracted with the sign-off rules (the kit's single rule
set and sign-off's cut resistances), so the three files are the same, and
SS matches sign-off's extraction of run 036 net for net (97,161 nets, each
with the same total capacitance).

Each timing model is written in its own session with one corner loaded,
from the routed block's own paths, as described in section 11. The
hand-off SDC is written with all three corners loaded, so that its
reference registers serve every corner. Its times are in ps and its loads
in fF, as in the kit's Liberty, and the top must prefix the reference pins
with the block's instance name.

In ``shift`` the hand-off SDC holds ``scan_en`` at 1 on the pins of the
scan flops and of the macro write gates, each listed, and not at the port.
The kit's clock gates pass no rising clock edge in OpenSTA while their test
enable is held at 1, because a held enable disables the gate's
unconditional rising arc. The test enable of each gate is therefore left
free and is timed against the port's input delay, so a top reading this
SDC in OpenSTA times every register of the block. At SS its figures differ
from sign-off's by at most 0.8 ps of hold slack in run 036, since one
reference register serves all three corners where sign-off takes the
nearest one at each.

The abstract is a CLASS BLOCK macro of the box's size. Its signal pins are
drawn from the pin order and checked against the database, and its
obstructions cover the L on M1 to M9 except the reserved M7 openings.

The read-back of run 036 gave the following results.

==================  ==========================================================
View                Result
==================  ==========================================================
GDS                 one top cell, 787,580 instances equal to the DEF's
                    components, every cell but the fakeram macros drawn,
                    metal, via and pin layers of the kit's map present
Netlist             both link, 94,759 and 787,580 instances, 1,274 ports
Parasitics          every driver with a load annotated
Constraints         both modes leave no register unclocked and no endpoint
                    unconstrained. ``func`` gives setup +5.8 ps and hold
                    +26.8 ps at SS, where sign-off gave +5.8 ps and
                    +27.6 ps, and ``shift`` setup +646.9 ps and hold
                    +26.8 ps, where sign-off gave +646.6 ps and +27.6 ps
Timing model        every port present in each of the six models, VDD and
                    VSS as supply pins only, and the model check passed at
                    each corner (section 11)
LEF abstract        size, every pin and both supplies equal to the layout,
                    the L covered on each layer, all 1,092 reserved tracks
                    open, placed as an instance
Pin order           the routed block's pins equal the committed pin order,
                    and the pins drawn from it on the floorplan database of
                    run 036 equal that database's 1,274 pins in layer,
                    shape and status
==================  ==========================================================

11 Timing model against the routed block
========================================

11.1 Reading the model
----------------------

Each corner has a late model, ``zrop_SS.lib``, and an early model,
``zrop_SS_early.lib`` (likewise TT and FF). Both are written from the
routed netlist and its parasitics with the block's sign-off derates already
in every figure: 0.95 early and 1.05 late on cells and nets, and 0.90 and
1.10 on the fakeram macros. The two files carry the same setup and hold
arcs and differ in their clock-to-output arcs, which give the latest change
of each output in the late model and the earliest in the early one. Two
files are needed because OpenSTA gives parallel arcs of one library the
same delay. A top reads them one corner a session, after the kit's cells,
and sets a derate of 1.0 on the block's instance so that its own derates
are not applied a second time.

::

    read_liberty <kit cell libraries of the corner>
    read_liberty <fakeram libraries>
    read_liberty -max zrop_SS.lib
    read_liberty -min zrop_SS_early.lib
    read_verilog top.v
    link_design top
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late  1.05 -cell_delay -net_delay
    set_timing_derate -early 1.0 -cell_delay -cell_check [get_cells u_zrop]
    set_timing_derate -late  1.0 -cell_delay -cell_check [get_cells u_zrop]

Without the instance derate the model is pessimistic by about 5% of the
paths behind it. The largest such excess was not measured again on run
036, since it needs a timing session of its own. Every corner loaded in
one session with ``-min`` and ``-max`` per corner stopped OpenSTA 3.1.0
with a crash, so the corners are timed in sessions of their own.

11.2 Arcs and conditions
------------------------

Each input has a setup and a hold arc against the clock whose registers
capture it: the ``reg_*`` ports on ``reg_clk``, the others on ``clk``.
``scan_en`` is characterised free, so one model serves ``func`` and
``shift``, and has arcs to both clocks. ``scan_in[0]`` relates to
``reg_clk`` only, because chain 0 starts with the ``reg_clk`` flops.
``rst_n`` and ``reg_rst_n`` reach synchronizer inputs and carry setup and
hold arcs, ``reg_rst_n`` to both clocks since it is synchronized on each,
and the top keeps the block's bound of 1000 ps without a hold check for
them (section 6). ``reg_addr[1:0]`` and ``reg_wdata[31:4]`` have
no load inside the block and no arcs.

Constraint arcs are tables over the clock pin's ramp and the data pin's
ramp, 5 to 80 ps each, and clock-to-output arcs are tables over the clock
pin's ramp and the output load, 1 to 40 fF. Every figure is rounded
towards the pessimistic side to 0.01 ps. Input pins carry their pin and
port wire capacitance. The clock tree path arcs give the earliest and
latest register clock pin at a 10 ps clock ramp. OpenSTA uses them in its
latency reports only, not in path timing, so no latency is counted twice.

11.3 Model against the block
----------------------------

The model check (``make views``) times every signal port bit at each
corner twice, on a wrapper around the model read as above and on the
routed netlist with its parasitics, with the same clocks, loads and
derates, ideal drivers and no external delay. It compares setup and hold
times and the latest and earliest clock-to-output at two points of the
tables (clock ramp, data ramp and load of 10 ps, 10 ps and 5 fF, and of
40 ps, 40 ps and 20 fF) and fails on any optimistic figure or on pessimism
over 20 ps. Figures between table points are interpolated and are not
compared. The table below sums up run 036 by interface at the first point,
with the model and then the routed block for the worst bit of each group
at each corner. The worst bit is the longest setup, hold or latest
clock-to-output, or the earliest change. The bit named is the worst at SS,
and at TT or FF another bit of the same group may be the worst.

================  ===========  =======  =====  ======================  =================  =================  =================
Interface         Clock        Figure   Bits   Worst bit at SS         SS (ps)            TT (ps)            FF (ps)
================  ===========  =======  =====  ======================  =================  =================  =================
mask output       ``clk``      setup    1      ``mask_ready``          277.72 / 277.71    200.67 / 200.66    160.52 / 160.51
mask output       ``clk``      hold     1      ``mask_ready``          126.68 / 126.67    105.46 / 105.45    94.59 / 94.58
mask output       ``clk``      late     41     ``mask_valid``          807.53 / 807.52    616.81 / 616.80    509.29 / 509.29
mask output       ``clk``      early    41     ``mask_data[16]``       378.15 / 378.15    276.91 / 276.92    218.90 / 218.91
memory request    ``clk``      setup    1      ``mem_req_credit``      -80.72 / -80.73    -72.12 / -72.13    -67.22 / -67.22
memory request    ``clk``      hold     1      ``mem_req_credit``      162.90 / 162.89    135.03 / 135.02    118.11 / 118.10
memory request    ``clk``      late     282    ``mem_req_op[0]``       602.37 / 602.37    428.34 / 428.33    345.26 / 345.25
memory request    ``clk``      early    282    ``mem_req_data[16]``    364.37 / 364.37    265.04 / 265.05    209.02 / 209.02
memory response   ``clk``      setup    258    ``mem_rsp_data[39]``    -25.51 / -25.52    -37.24 / -37.25    -43.23 / -43.24
memory response   ``clk``      hold     258    ``mem_rsp_data[216]``   182.15 / 182.15    143.05 / 143.04    122.61 / 122.60
memory response   ``clk``      late     1      ``mem_rsp_credit``      616.17 / 616.16    457.91 / 457.90    372.17 / 372.16
memory response   ``clk``      early    1      ``mem_rsp_credit``      387.43 / 387.44    280.27 / 280.28    218.28 / 218.29
quad input        ``clk``      setup    577    ``quad_valid``          211.20 / 211.19    148.90 / 148.89    115.63 / 115.62
quad input        ``clk``      hold     577    ``quad_data[330]``      164.84 / 164.84    137.60 / 137.60    123.26 / 123.25
quad input        ``clk``      late     1      ``quad_ready``          742.46 / 742.46    581.55 / 581.54    490.32 / 490.31
quad input        ``clk``      early    1      ``quad_ready``          434.96 / 434.96    323.43 / 323.43    260.42 / 260.43
register port     ``reg_clk``  setup    12     ``reg_req``             -12.54 / -12.55    -23.40 / -23.41    -23.79 / -23.80
register port     ``reg_clk``  hold     12     ``reg_req``             187.80 / 187.79    144.42 / 144.42    116.60 / 116.59
register port     ``reg_clk``  late     33     ``reg_ack``             472.27 / 472.26    334.87 / 334.86    255.72 / 255.72
register port     ``reg_clk``  early    33     ``reg_rdata[20]``       367.44 / 367.44    262.68 / 262.69    201.62 / 201.63
resets            ``reg_clk``  setup    1      ``reg_rst_n``           -162.78 / -162.78  -126.61 / -126.62  -101.23 / -101.24
resets            ``reg_clk``  hold     1      ``reg_rst_n``           240.42 / 240.42    179.60 / 179.59    143.41 / 143.41
resets            ``clk``      setup    2      ``rst_n``               -142.29 / -142.30  -113.63 / -113.63  -97.81 / -97.82
resets            ``clk``      hold     2      ``reg_rst_n``           248.35 / 248.35    189.17 / 189.17    156.75 / 156.74
scan              ``clk``      setup    16     ``scan_en``             2971.23 / 2971.22  2385.09 / 2385.09  2036.75 / 2036.74
scan              ``clk``      hold     16     ``scan_in[5]``          216.33 / 216.33    155.71 / 155.71    124.23 / 124.23
scan              ``reg_clk``  setup    2      ``scan_en``             69.13 / 69.12      58.57 / 58.56      52.48 / 52.47
scan              ``reg_clk``  hold     2      ``scan_en``             172.52 / 172.51    130.51 / 130.50    108.28 / 108.28
scan              ``clk``      late     16     ``scan_out[1]``         649.58 / 649.57    486.42 / 486.42    389.79 / 389.78
scan              ``clk``      early    16     ``scan_out[13]``        436.77 / 436.78    316.00 / 316.00    247.14 / 247.15
================  ===========  =======  =====  ======================  =================  =================  =================

Over all 1,272 bits, both points and all three corners the model lies 0.00
to 0.01 ps on the pessimistic side of the block. The top needs no added
margin at the block's pins.

12 Open misses
==============

No miss remains open. The sign-off checks of run 036's layout passed, the
clocks among them, and no row is pending. The goals are met: 1,999 test
cycles per 1,000 quads against at most 2,000, and a refit loop of 35
cycles against at most 40. The known weaknesses are listed below with
their figures.

================================  =====================================================
Item                              Figure (run 036)
================================  =====================================================
Hold at FF                        7.0 ps in ``func`` and ``shift`` from
                                  ``quad_data[330]``, against 10.0 ps in the ECO's
                                  own timing
Model between table points        interpolated, not compared by the model check
================================  =====================================================

13 The 1.1 GHz grade
====================

The block also comes as the 1.1 GHz grade, ``zrop_1100``, built by the
same flow with the core clock at 909 ps (ZROP specification, section 13).
It keeps the outline, the notch, the pin order, the LEF abstract, the power
grid and its straps, the macros, the clocks' entry points, the resets and
the 16 scan chains, so the chip floorplan takes either grade unchanged. The
grade's layout of run 037 passed sign-off, and no miss remains open
(section 13.3).

13.1 What differs at the boundary
---------------------------------

The differences are given below, measured on the layouts of run 036 and
run 037.

=============================  ======================  ======================
Item                           1.0 GHz, run 036        1.1 GHz, run 037
=============================  ======================  ======================
``clk`` period                 1000 ps                 909 ps
Quad and scan port budget      450 ps                  410 ps
Pass-mask port budget          400 ps                  364 ps
Memory port budget             550 ps                  500 ps
Register port budget           1600 ps on 4 ns         1600 ps on 4 ns
Reset and crossing bound       1000 ps                 909 ps
Mean ``clk`` arrival, SS       246.5 ps                244.6 ps
Mean ``reg_clk`` arrival, SS   257.8 ps                257.8 ps
SLVT cells                     0                       270 (0.3%)
Power, sign-off workload       83.8 mW                 89.3 mW
Static drop on VDD             1.51%                   1.60%
Hand-off views                 ``handoff/``            ``handoff/zrop_1100/``
=============================  ======================  ======================

The port budgets are the same shares of the core period as at 1.0 GHz,
rounded up to a whole picosecond. The arrivals are the own clock check's
means over all registers of each clock. The LEF abstract and the pin order
files of the two grades are equal. The timing models differ, since each is
written from its own layout, and the hand-off SDC differs in the budgets
of the ``clk`` ports and in its reference pins. The two layouts were
placed and routed separately, so their cells differ, 94,766 instances
without taps and fillers in run 037 against 94,759 in run 036. The
grade's routed fixes found no load pin over the slew limit and no V1 cut
under the corner spacing on run 037, so its database passed through them
unchanged.

13.2 Reading the views
----------------------

The grade's views are read as in sections 10 and 11, from
``build/zrop_1100/views`` and ``handoff/zrop_1100``. Their read-back on
run 037 passed every item of section 10. The hand-off SDC gives setup
+3.2 ps and hold +27.9 ps at SS in ``func``, where sign-off gave +3.2 ps
and +27.2 ps, and setup +647.6 ps and hold +27.9 ps in ``shift``, where
sign-off gave +647.3 ps and +27.2 ps. The models were checked against the
routed block on every signal port bit at SS, TT and FF and lie 0.00 to
0.01 ps on the pessimistic side. The top must not mix the views of the two
grades, since their clock arrivals and arcs differ.

13.3 Open misses
----------------

No miss of the grade remains open. The sign-off of run 037's layout passed
every check that applies, the bench, gate simulation and mutants among
them. The locked testbench's ``test=functions`` passes at 0.909 ns, and no
row is pending. The known weaknesses of the grade are listed below with
their figures.

=============================  ======================================================
Item                           Figure (run 037)
=============================  ======================================================
Clock-pin slew at TT           50.2 ps (limit 60 ps) on the leaf of
                               ``u_mem_port/g_entry[6].u_entry_gate/u_icg_copy5``,
                               the one leaf over 50 ps after the split of 7 leaves
Hold at FF                     8.1 ps in ``func`` and ``shift`` from
                               ``mem_rsp_data[220]``, against 10.0 ps in the ECO's
                               own timing
Hand-off SDC                   hold at SS up to 0.7 ps above sign-off's
                               (section 13.2)
=============================  ======================================================
