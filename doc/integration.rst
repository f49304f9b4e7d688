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

Every figure in these notes was measured on the routed layout of run 026,
the release run of 1.1 (``make signoff`` from a clean checkout of commit
d39e73f, which also builds the views and runs the project's own checks).
The layout passed its sign-off checks, and the known weaknesses that
remain are listed in section 12.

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
100 MHz, in phase, and the reset copy crosses from ``reg_clk`` to ``clk``.

The top balances its clocks to the mean arrival at the block's port
registers. The latencies below are those of run 026 with the sign-off
derates and parasitics, measured from the clock pin as the mean of early and
late arrival. Sign-off drives the pin through a BUFx4. The timing model and
the views check take an ideal edge (0 ps transition) at the pin, and the
model's clock tree paths give the earliest and latest register.

=======  ======  ======================  ====================  =========================
Clock    Corner  Mean, port registers,   Mean, all registers,  Model clock tree path,
                 BUFx4 (ps)              ideal edge (ps)       min to max (ps)
=======  ======  ======================  ====================  =========================
clk      SS      248.4                   238.9                 194.7 to 274.4
clk      TT      187.4                   181.3                 147.4 to 208.6
clk      FF      153.7                   149.3                 121.0 to 173.8
reg_clk  SS      259.9                   250.2                 243.0 to 256.2
reg_clk  TT      190.2                   184.2                 179.0 to 188.9
reg_clk  FF      149.9                   145.3                 141.4 to 149.2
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
their own domain. Each must be held low for at least 4 cycles of its own
clock, counted as two synchronizer stages, one active cycle and one cycle of
margin. Both must be applied at power-up, because the core reset does not
initialize the register handshake.

==============  ===========  ==============  =========================================
Reset           Clock        Minimum low     Note
==============  ===========  ==============  =========================================
``rst_n``       ``clk``      4 ns            Shared with the depth cache on the
                                             memory port
``reg_rst_n``   ``reg_clk``  16 ns           Also covers its copy's two ``clk``
                                             synchronizer stages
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
10 ns clock on both pins.

The reference pins of run 026's hand-off SDC are listed below.

=======  ===========  ======================================================
Mode     Clock        Reference pin
=======  ===========  ======================================================
func     ``clk``      ``u_plane_fitter/written[20]$_SDFF_PP0_/CLK``
shift    ``clk``      ``u_tile_ctrl/sv_job[1]$_DFF_P_/CLK``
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
Timing model        ``zrop_SS.lib`` and        SS, TT, FF        OpenSTA
                    TT, FF
Constraints         ``zrop_func.sdc``,         ``func``,         OpenSTA
                    ``zrop_shift.sdc``         ``shift``
LEF abstract        ``zrop.lef``               none              OpenROAD
Pin order           ``zrop_pins.txt``          none              compared with the
                                                                 committed pin order
==================  =========================  ================  ==========================

The small views are also committed in the folder ``handoff/`` (ZROP small
hand-off views). These are the LEF abstract, the Liberty models at SS, TT
and FF, the SDC of ``func`` and of ``shift`` and the pin order. Sign-off's
rebuilt check compares each committed file with the one just built. The
LEF, SDC and pin order files must match word by word, and a Liberty figure
may differ from the built one by 1%, or by 0.5 ps in a timing table. The
GDS, the netlists and the SPEF files are not committed and stay built by
``make views``. Their sha256 sums in run 026 are listed below.

==================  ================================================================
File                sha256
==================  ================================================================
``zrop.gds``        7f90cffb399d00d9bae2e53bb77c6ce24ca26b79f09d9c4b0bbbe52a5cbf0108
``zrop.v``          5d106e53fd55c06e4c558599ba6224aab47a1b0ed629eab8cfc7f7f0202d7909
``zrop_pg.v``       70d01ccaa1831d61f9c779017e3ed9497b3767cec59c118165fd1b2f4af44d99
``zrop_SS.spef``    a3e49b01a05ce33031d75461fee3ec44d54c3491320a7bbf14b636ba7eb7c235
``zrop_TT.spef``    a3e49b01a05ce33031d75461fee3ec44d54c3491320a7bbf14b636ba7eb7c235
``zrop_FF.spef``    a3e49b01a05ce33031d75461fee3ec44d54c3491320a7bbf14b636ba7eb7c235
==================  ================================================================

The GDS and the SPEF files carry the time they were written, in the
GDS library and cell headers and in the SPEF ``*DATE`` line, so a rebuild
of the same layout gives other sums. Against run 025, whose layout run 026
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
from the ``func`` constraints without their driving cells, because the
model would otherwise count the clock pin's driver into every arc. VDD and
VSS are supply pins of the model. The hand-off SDC is written with all
three corners loaded, so that its reference registers serve every corner.
Its times are in ps and its loads in fF, as in the kit's Liberty, and the
top must prefix the reference pins with the block's instance name.

In ``shift`` the read-back finds unconstrained endpoints on 10,448
registers, 10,378 of them clocked through a clock gate. Every gate's test
enable is held at 1 in that mode, and OpenSTA then passes no rising edge
through the kit's gates, so those registers and the scan inputs they feed
are untimed there. Sign-off times them and found no unconstrained endpoint
in ``shift`` in run 026, so the top must time ``shift`` the same way or on
sign-off's results.

The abstract is a CLASS BLOCK macro of the box's size. Its signal pins are
drawn from the pin order and checked against the database, and its
obstructions cover the L on M1 to M9 except the reserved M7 openings.

The read-back of run 026 gave the following results.

==================  ==========================================================
View                Result
==================  ==========================================================
GDS                 one top cell, 786,457 instances equal to the DEF's
                    components, every cell but the fakeram macros drawn,
                    metal, via and pin layers of the kit's map present
Netlist             both link, 95,513 and 786,457 instances, 1,274 ports
Parasitics          every driver with a load annotated
Constraints         ``func`` leaves no register unclocked and no endpoint
                    unconstrained, and gives setup +8.0 ps and hold
                    +32.1 ps at SS, where sign-off gave +8.0 ps and
                    +32.1 ps. ``shift`` leaves no register unclocked and
                    gives setup +655.6 ps and hold +19.0 ps at SS on the
                    registers it times
Timing model        every port present at each corner, VDD and VSS as
                    supply pins only
LEF abstract        size, every pin and both supplies equal to the layout,
                    the L covered on each layer, all 1,092 reserved tracks
                    open, placed as an instance
Pin order           the routed block's pins equal the committed pin order,
                    and the pins drawn from it on the floorplan database of
                    run 026 equal that database's 1,274 pins in layer,
                    shape and status
==================  ==========================================================

11 Timing model against the routed block
========================================

The model was timed against the routed netlist and its parasitics at each
corner, with the same clocks, loads and sign-off derates on both, ideal
input edges and no external delay. Inputs give the setup and hold time at
the port, and outputs the latest and earliest clock-to-output. A negative
difference means the model is optimistic. None of these paths passes a
fakeram macro, so none of the figures rests on the typical-only views.

==================  ==========  ================  ================  ================
Port                Figure      SS (ps)           TT (ps)           FF (ps)
==================  ==========  ================  ================  ================
``quad_valid``      setup       166.4 / 197.8     115.2 / 138.6     88.4 / 107.3
``quad_valid``      hold        111.2 / 131.9     83.5 / 99.2       69.6 / 82.4
``mask_ready``      setup       206.4 / 239.2     142.1 / 166.2     108.4 / 127.6
``mask_ready``      hold        99.7 / 121.0      89.3 / 104.7      82.0 / 94.2
``mem_rsp_valid``   setup       -53.5 / -35.9     -60.3 / -47.3     -60.5 / -50.2
``mem_rsp_valid``   hold        104.5 / 123.3     95.6 / 109.3      88.5 / 99.4
``reg_req``         setup       -42.4 / -22.0     -44.8 / -30.2     -40.3 / -29.0
``reg_req``         hold        174.9 / 191.9     134.9 / 147.1     108.8 / 118.3
``quad_ready``      latest      711.3 / 705.6     554.3 / 550.5     466.7 / 464.0
``quad_ready``      earliest    633.2 / 429.3     490.9 / 312.9     410.8 / 247.6
``mask_valid``      latest      820.9 / 801.7     632.5 / 620.4     523.5 / 515.2
``mask_valid``      earliest    731.2 / 475.1     557.9 / 336.1     457.6 / 256.6
``mem_req_data``    latest      461.0 / 442.6     330.7 / 319.1     257.0 / 249.1
``mem_req_data``    earliest    411.7 / 373.0     296.9 / 270.9     231.8 / 213.3
``reg_ack``         latest      510.7 / 492.2     358.0 / 346.5     270.8 / 263.2
``reg_ack``         earliest    455.7 / 393.0     322.1 / 281.0     244.8 / 215.5
==================  ==========  ================  ================  ================

Each cell gives the model and then the routed block, and the bit shown of a
bus is bit 0. The check also compares ``quad_data``, ``mem_req_credit``,
``mem_rsp_data``, ``reg_wdata``, ``mask_data``, ``mem_req_valid``,
``mem_rsp_credit`` and ``reg_rdata``. The differences over all 16 ports are
summed up below.

=========================  ==============  ==============  ==============
Figure                     SS (ps)         TT (ps)         FF (ps)
=========================  ==============  ==============  ==============
Setup time, ``clk`` ports  -18 to -33      -13 to -24      -10 to -19
Hold time, ``clk`` ports   -19 to -22      -14 to -16      -11 to -13
Setup and hold, reg port   -17 to -20      -12 to -15      -10 to -11
Latest clock-to-output     +6 to +20       +4 to +12       +3 to +8
Earliest clock-to-output   +34 to +256     +22 to +222     +16 to +201
=========================  ==============  ==============  ==============

The setup and hold times of the model are short by about 5% of the clock
and data path delays behind them, the size of the sign-off derates, which
the top applies to the model's delay arcs but not to its constraint arcs.
The register port falls short as much as the ``clk`` ports, since its delay
chain gives ``reg_clk`` a latency as long as that of ``clk``. The model also
carries a single clock-to-output arc for each output, that of its longest
path, so a top that times hold against the model sees outputs change up to
256 ps later than they do. The top must therefore time hold at the block's
outputs on the routed netlist and its parasitics, and leave 35 ps of setup
margin and 25 ps of hold margin at the block's inputs when it uses the
model.

12 Open misses
==============

No miss remains open. The sign-off checks of run 026's layout passed, the
clocks among them, and no row is pending. The clock-pin slew at TT, which
was open in release 1.0, now reads 57.4 ps against 60 ps. The goals are
met: 1,999 test cycles per 1,000 quads against at most 2,000, and a refit
loop of 35 cycles against at most 40. The known weaknesses are listed below
with their figures.

================================  =====================================================
Item                              Figure (run 026)
================================  =====================================================
Split clock leaves over 50 ps     57.4 and 51.7 ps at TT (limit 60 ps) on the
                                  copies split from
                                  ``u_tile_buffer/u_row_gate/u_icg_copy11`` and
                                  ``clkbuf_leaf_28``, 16 flops each, because no
                                  free site lies near their sinks
Model, earliest clock-to-output   up to 256 ps later than the block at SS
Model, input setup and hold       up to 33 ps and 22 ps short at SS
``shift`` in OpenSTA              10,448 registers untimed, 10,378 of them behind
                                  held-open clock gates (section 10)
================================  =====================================================
