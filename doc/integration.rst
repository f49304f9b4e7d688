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

Every figure in these notes was measured on the routed layout of run 027,
the release run of 1.2 (``make signoff`` from a clean checkout, which also
builds the views and runs the project's own checks). That layout is byte
for byte the one of run 026, the release run of 1.1, so a figure that
names run 026 holds for both. The layout passed its sign-off checks, and
the known weaknesses that remain are listed in section 12.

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
Instances               95,513 without taps and fillers, 786,457 with them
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
agree pin for pin (section 10). The floorplan check of run 026
(check-floorplan) found every group on its edge and within its range.

.. include:: ../flow/pin_order.txt
   :literal:

4 Clocks
========

``clk`` enters on the bottom edge at x = 133.404 um. A port buffer drives the
trunk to the root at (152.5, 90.6) um, and a three-level H-tree on M6 and M7
reaches 576 leaf drivers: 416 clock gates and their copies, 147 buffers for
the ungated flops and 13 SRAM buffers, each SRAM buffer within 5 um of its
pin. Twelve leaf drivers, 9 gates and 3 buffers, whose routed clock pins saw
over 50 ps at TT were split in two by location after routing, so 24 of the
576 are halves. ``reg_clk`` enters on the left edge at y = 105.564 um. Its
port buffer feeds a chain of 11 delay buffers and then a short tree, so
that its registers are clocked with the mean arrival of ``clk``. The chain
is needed in ``shift``, where both pins are driven by one tester clock at
100 MHz, in phase, and the scan chain that begins on the ``reg_clk`` flops
goes on to flops of ``clk``.

The top balances its clocks to the mean arrival at the block's port
registers. The latencies below are those of run 026 with the sign-off
derates and parasitics, measured from the clock pin as the mean of early and
late arrival. Sign-off drives the pin through a BUFx4. The model's clock
tree paths give the earliest and latest register at a 10 ps edge, with the
block's derates (0.95 early, 1.05 late).

=======  ======  ======================  ====================  =========================
Clock    Corner  Mean, port registers,   Mean, all registers,  Model clock tree path,
                 BUFx4 (ps)              ideal edge (ps)       min to max (ps)
=======  ======  ======================  ====================  =========================
clk      SS      248.4                   238.9                 187.6 to 291.1
clk      TT      187.4                   181.3                 142.6 to 221.8
clk      FF      153.7                   149.3                 117.3 to 185.0
reg_clk  SS      259.9                   250.2                 233.6 to 272.0
reg_clk  TT      190.2                   184.2                 172.5 to 201.1
reg_clk  FF      149.9                   145.3                 136.7 to 159.2
=======  ======  ======================  ====================  =========================

Insertion, skew and port skew meet their limits at every corner, and the
clock-pin slew meets its limit at TT.

The project's own checks on the same layout gave the clock and yield
figures below, on OpenRCX parasitics of the routed database.

==============================  ===========================================
Check                           Run 026
==============================  ===========================================
Insertion, SS / TT / FF         298.9 / 225.9 / 187.5 ps (limit 350 ps)
Skew over all sinks             71.3 / 55.5 / 48.8 ps (limit 80 ps)
Port-register skew, ``clk``     26.4 / 19.8 / 17.4 ps (limit 50 ps)
Clock-pin slew at TT            57.4 ps (limit 60 ps)
Non-leaf clock wire on M6, M7   92.2% of 2,309 um (at least 90%)
Clock trunks                    41 of 41 at double spacing
Padding                         every one of 18,005 padded cells keeps its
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

The reference pins of run 027's hand-off SDC are listed below.

=======  ===========  ======================================================
Mode     Clock        Reference pin
=======  ===========  ======================================================
both     ``clk``      ``u_plane_fitter/written[20]$_SDFF_PP0_/CLK``
both     ``reg_clk``  ``u_reg_port/reg_rdata[24]$_DFFE_PP_/CLK``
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
below at the power of the sign-off workload, 83.7 mW in all, with about
4.9 mW in each SRAM (an estimate, since the fakeram views are typical only).
The limit of 3% is the block's drop from the bumps, and what remains of it is
the share left to the top. The worst point of both nets lies at the tag
macro, ``u_header_cache/u_tags/u_ram``, near (101.2, 107.0) um.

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
wire on a reserved track keeps the layer's spacing. In run 026 the yield
check (check-yield) found none of the 13,248 M7 shapes on a reserved track
and every other yield rule met: each padded cell has its empty site, and
all 41 clock trunks keep twice the minimum spacing on M6 and M7.

9 Scan
======

The block has full scan in 16 chains of 901 to 902 flops each (14,429 flops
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
shift simulation of run 026 (scan-shift) passed a pattern through all 16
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
and stay built by ``make views``. Their sha256 sums in run 027 are listed below.

==================  ================================================================
File                sha256
==================  ================================================================
``zrop.gds``        8c6c67213cd3eb5ac590c564a40bb6dbaf2dbb4ed818459941960a050e9a474f
``zrop.v``          5d106e53fd55c06e4c558599ba6224aab47a1b0ed629eab8cfc7f7f0202d7909
``zrop_pg.v``       70d01ccaa1831d61f9c779017e3ed9497b3767cec59c118165fd1b2f4af44d99
``zrop_SS.spef``    f2e0c943133e0a11a4ae801be2e8821a51ee2c6ca6ef186756ec92fad06556d2
``zrop_TT.spef``    f2e0c943133e0a11a4ae801be2e8821a51ee2c6ca6ef186756ec92fad06556d2
``zrop_FF.spef``    f2e0c943133e0a11a4ae801be2e8821a51ee2c6ca6ef186756ec92fad06556d2
==================  ================================================================

The GDS and the SPEF files carry the time they were written, in the
GDS library and cell headers and in the SPEF ``*DATE`` line, so a rebuild
of the same layout gives other sums. Against run 026, whose layout run 027
repeats, the GDS differed only in those header dates, the SPEF only in its
``*DATE`` line, and the netlists not at all. The three SPEF files are one
extraction, as described below, so their sums are equal.

The GDS is the final stream, with the kit's layer map and every cell kept as
an instance. OpenROAD has no GDS reader, so it is read back by KLayout, which
merges it at the chip. The netlist without supply pins leaves out taps and
fillers, and the one with supply pins, which is the one for LVS, keeps them.
The parasitics are extracted with the sign-off rules (the kit's single rule
set and sign-off's cut resistances), so the three files are the same, and
SS matches sign-off's extraction of run 026 net for net (97,915 nets, each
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
SDC in OpenSTA times every register of the block. Its figures differ from
sign-off's by at most 2.8 ps of hold slack, since one reference register
serves all three corners where sign-off takes the nearest one at each.

The abstract is a CLASS BLOCK macro of the box's size. Its signal pins are
drawn from the pin order and checked against the database, and its
obstructions cover the L on M1 to M9 except the reserved M7 openings.

The read-back of run 027 gave the following results.

==================  ==========================================================
View                Result
==================  ==========================================================
GDS                 one top cell, 786,457 instances equal to the DEF's
                    components, every cell but the fakeram macros drawn,
                    metal, via and pin layers of the kit's map present
Netlist             both link, 95,513 and 786,457 instances, 1,274 ports
Parasitics          every driver with a load annotated
Constraints         both modes leave no register unclocked and no endpoint
                    unconstrained. ``func`` gives setup +8.0 ps and hold
                    +32.1 ps at SS, where sign-off gave +8.0 ps and
                    +32.1 ps, and ``shift`` setup +655.6 ps and hold
                    +17.7 ps, where sign-off gave +655.2 ps and +14.9 ps
Timing model        every port present in each of the six models, VDD and
                    VSS as supply pins only, and the model check passed at
                    each corner (section 11)
LEF abstract        size, every pin and both supplies equal to the layout,
                    the L covered on each layer, all 1,092 reserved tracks
                    open, placed as an instance
Pin order           the routed block's pins equal the committed pin order,
                    and the pins drawn from it on the floorplan database of
                    run 027 equal that database's 1,274 pins in layer,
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
paths behind it, up to 43 ps at SS. Every corner loaded in one session
with ``-min`` and ``-max`` per corner stopped OpenSTA 3.1.0 with a crash, so
the corners are timed in sessions of their own.

11.2 Arcs and conditions
------------------------

Each input has a setup and a hold arc against the clock whose registers
capture it: the ``reg_*`` ports on ``reg_clk``, the others on ``clk``.
``scan_en`` is characterised free, so one model serves ``func`` and
``shift``, and has arcs to both clocks. ``scan_in[0]`` relates to
``reg_clk`` only, because chain 0 starts with the ``reg_clk`` flops.
``rst_n`` and ``reg_rst_n`` reach synchronizer inputs and carry setup and
hold arcs, and the top keeps the block's bound of 1000 ps without a hold
check for them (section 6). ``reg_addr[1:0]`` and ``reg_wdata[31:4]`` have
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
compared. The table below sums up run 027 by interface at the first point,
with the model and then the routed block for the worst bit of each group.
The worst bit is the longest setup, hold or latest clock-to-output, or the
earliest change.

================  ===========  =======  =====  ======================  =================  =================  =================
Interface         Clock        Figure   Bits   Worst bit at SS         SS (ps)            TT (ps)            FF (ps)
================  ===========  =======  =====  ======================  =================  =================  =================
mask output       ``clk``      setup    1      ``mask_ready``          240.02 / 240.01    167.28 / 167.27    128.71 / 128.71
mask output       ``clk``      hold     1      ``mask_ready``          120.44 / 120.43    104.07 / 104.07    93.84 / 93.84
mask output       ``clk``      late     41     ``mask_valid``          804.66 / 804.65    623.24 / 623.23    517.75 / 517.74
mask output       ``clk``      early    41     ``mask_data[4]``        392.78 / 392.79    285.17 / 285.17    223.85 / 223.86
memory request    ``clk``      setup    1      ``mem_req_credit``      -43.11 / -43.12    -54.93 / -54.94    -54.89 / -54.90
memory request    ``clk``      hold     1      ``mem_req_credit``      141.20 / 141.20    123.66 / 123.65    113.30 / 113.30
memory request    ``clk``      late     282    ``mem_req_valid``       615.54 / 615.53    453.83 / 453.82    362.58 / 362.57
memory request    ``clk``      early    282    ``mem_req_data[24]``    363.70 / 363.71    264.47 / 264.48    208.03 / 208.04
memory response   ``clk``      setup    258    ``mem_rsp_data[71]``    10.99 / 10.98      -12.69 / -12.70    -25.15 / -25.15
memory response   ``clk``      hold     258    ``mem_rsp_data[232]``   151.52 / 151.52    126.45 / 126.44    113.99 / 113.98
memory response   ``clk``      late     1      ``mem_rsp_credit``      601.48 / 601.47    445.86 / 445.85    358.91 / 358.91
memory response   ``clk``      early    1      ``mem_rsp_credit``      361.52 / 361.53    264.05 / 264.06    208.35 / 208.36
quad input        ``clk``      setup    577    ``quad_valid``          198.58 / 198.58    139.74 / 139.73    108.46 / 108.46
quad input        ``clk``      hold     577    ``quad_data[564]``      146.65 / 146.65    126.20 / 126.20    114.31 / 114.31
quad input        ``clk``      late     1      ``quad_ready``          708.56 / 708.55    553.34 / 553.34    466.56 / 466.56
quad input        ``clk``      early    1      ``quad_ready``          432.02 / 432.02    315.46 / 315.46    249.85 / 249.86
register port     ``reg_clk``  setup    12     ``reg_req``             -21.23 / -21.24    -29.08 / -29.09    -27.88 / -27.89
register port     ``reg_clk``  hold     12     ``reg_req``             191.75 / 191.75    146.62 / 146.61    117.78 / 117.77
register port     ``reg_clk``  late     33     ``reg_ack``             495.21 / 495.21    349.18 / 349.17    265.86 / 265.85
register port     ``reg_clk``  early    33     ``reg_rdata[28]``       369.46 / 369.46    264.91 / 264.91    203.94 / 203.94
resets            ``reg_clk``  setup    1      ``reg_rst_n``           -173.21 / -173.21  -132.95 / -132.96  -106.46 / -106.47
resets            ``reg_clk``  hold     1      ``reg_rst_n``           249.51 / 249.51    186.58 / 186.57    148.76 / 148.76
resets            ``clk``      setup    1      ``rst_n``               -145.27 / -145.28  -115.20 / -115.20  -98.53 / -98.54
resets            ``clk``      hold     1      ``rst_n``               218.12 / 218.11    169.15 / 169.14    138.86 / 138.86
scan              ``clk``      setup    16     ``scan_en``             2100.02 / 2100.01  1680.56 / 1680.55  1429.37 / 1429.37
scan              ``clk``      hold     16     ``scan_en``             236.31 / 236.31    181.30 / 181.29    152.81 / 152.80
scan              ``reg_clk``  setup    2      ``scan_en``             136.10 / 136.09    103.87 / 103.86    87.89 / 87.88
scan              ``reg_clk``  hold     2      ``scan_in[0]``          202.41 / 202.40    154.53 / 154.52    126.41 / 126.40
scan              ``clk``      late     16     ``scan_out[2]``         678.59 / 678.58    498.32 / 498.32    394.85 / 394.84
scan              ``clk``      early    16     ``scan_out[10]``        420.06 / 420.06    307.20 / 307.21    242.80 / 242.81
================  ===========  =======  =====  ======================  =================  =================  =================

Over all 1,272 bits, both points and all three corners the model lies 0.00
to 0.01 ps on the pessimistic side of the block. The model of release 1.1
fails the same check at SS (run 027): its setup times were up to 33.6 ps
and its hold times up to 27.4 ps short, and its earliest clock-to-output up
to 253.4 ps late. The top needs no added margin at the block's pins.

12 Open misses
==============

No miss remains open. The sign-off checks of run 027's layout passed, the
clocks among them, and no row is pending. The goals are met: 1,999 test
cycles per 1,000 quads against at most 2,000, and a refit loop of 35
cycles against at most 40. The known weaknesses are listed below with
their figures.

================================  =====================================================
Item                              Figure (run 027)
================================  =====================================================
Split clock leaves over 50 ps     57.4 and 51.7 ps at TT (limit 60 ps) on the
                                  copies split from
                                  ``u_tile_buffer/u_row_gate/u_icg_copy11`` and
                                  ``clkbuf_leaf_28``, 16 flops each, because no
                                  free site lies near their sinks
Hold at FF                        6.3 ps in ``shift`` from ``scan_in[0]``, against
                                  10.1 ps in the ECO's own timing
Model between table points        interpolated, not compared by the model check
Hand-off ``shift`` SDC            hold on port paths up to 2.8 ps above sign-off's
                                  (section 10)
================================  =====================================================

13 The 1.1 GHz grade
====================

The block also comes as the 1.1 GHz grade, ``zrop_1100``, built by the
same flow with the core clock at 909 ps (ZROP specification, section 13).
It keeps the outline, the notch, the pin order, the LEF abstract, the power
grid and its straps, the macros, the clocks' entry points, the resets and
the 16 scan chains, so the chip floorplan takes either grade unchanged. The
grade is not signed off: the item listed in section 13.3 stands open.

13.1 What differs at the boundary
---------------------------------

The differences are given below, measured on the layout of run 034, the
grade's release run.

=============================  ======================  ======================
Item                           1.0 GHz, run 031        1.1 GHz, run 034
=============================  ======================  ======================
``clk`` period                 1000 ps                 909 ps
Quad and scan port budget      450 ps                  410 ps
Pass-mask port budget          400 ps                  364 ps
Memory port budget             550 ps                  500 ps
Register port budget           1600 ps on 4 ns         1600 ps on 4 ns
Reset and crossing bound       1000 ps                 909 ps
Mean ``clk`` arrival, SS       248.4 ps                249.1 ps
Mean ``reg_clk`` arrival, SS   259.3 ps                258.8 ps
SLVT cells                     0                       193 (0.2%)
Power, sign-off workload       83.7 mW                 89.4 mW
Static drop on VDD             1.51%                   1.60%
Hand-off views                 ``handoff/``            ``handoff/zrop_1100/``
=============================  ======================  ======================

The port budgets are the same shares of the core period as at 1.0 GHz,
rounded up to a whole picosecond. The arrivals are the own clock check's
means over the port registers. The LEF abstract and the pin order files of
the two grades are equal, while the timing models and the hand-off SDC
differ in every delay, and the SDC in its reference pins. The grade's
layout also holds one buffer more than the 1.0 GHz one, a BUFx4f on the
scan-enable net of the replay buffer's clock gates, added by its routed
fixes. Against run 030, whose views the grade first committed, the LEF
abstract, the pin order and the constraints of run 034 are equal, and the
timing models move by hundredths of a picosecond, and by up to 1 ps on
``scan_in[9]``.

13.2 Reading the views
----------------------

The grade's views are read as in sections 10 and 11, from
``build/zrop_1100/views`` and ``handoff/zrop_1100``. Its models were checked
against the routed block on every signal port bit at SS, TT and FF and lie
0.00 to 0.01 ps on the pessimistic side. The top must not mix the views of
the two grades, since their clock arrivals and arcs differ.

13.3 Open misses
----------------

The grade's open item is listed below, from run 034's sign-off. Run 030's
slew miss at FF and its DRC marker were cleared by the routed fixes of the
grade's flow (runs 033 and 034).

=======================  ======================================================
Check                    Miss
=======================  ======================================================
Mutants and gatesim      The locked testbench's ``test=functions`` stops in its
                         own stimulus at 0.909 ns, before any output is
                         compared. The block is not at fault, but the checks
                         cannot pass until the testbench changes.
=======================  ======================================================

