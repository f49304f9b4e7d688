.. ============================================================================
.. spec.rst  ZROP specification, floorplan and clocking
.. ============================================================================

==================
ZROP specification
==================

1 Design
========

ZROP is the multisample depth-export resolve unit of the render backend.
When a pixel shader exports depth, the early and hierarchical depth tests are
off, so every covered sample of a 4x multisample quad is tested here. The
chip contains 16 instances, one in each render backend. Each receives quads
from the shader export, returns a pass mask for every quad to the color
backend in arrival order, and keeps the depth of 4x4-pixel tiles in a header
cache. A tile is held either compressed, as up to two planes that reproduce
every sample exactly, or expanded, as 64 samples in an internal tile buffer.
Tiles move to and from the backend's depth cache over a credit-based memory
port. Settings arrive on a register port in its own clock domain. Everything
that is observable at the ports is defined in ZROP interface, sections 2
to 7.

The block is a single flat level, ``zrop``, on ASAP7, with 13 fakeram macros
and about 100,000 standard cells as routed (section 1.1). No partition is
hardened, because a partition boundary would put registers into the refit
loop (section 5).

The parameter ``LANES`` sets the number of plane-evaluation lanes to 8 or 16.
Its value is set from the cell count of the first synthesis, to bring the
placed cell count nearest 50,000. The first synthesis gave about 61,000 cells
at 8 lanes and 68,000 at 16, before placement, so ``LANES`` is 8. Both values
build and pass the same tests, and the figures in this document are given
for both where they differ.

1.1 Planned size
----------------

The plan estimated 50,000 placed cells. That estimate was low even with
``LANES`` at its lowest value, and the frozen RTL at 8 lanes gives the
counts below. The sign-off limits plan 66,700 cells, so that their size bar
of 1.5 times the plan (100,050) stands at twice the estimate. Nothing is
padded or cut to approach the estimate, and the function is the whole of
ZROP interface at 8 lanes.

The table counts cells by kind in run 011, from the synthesized netlist (as
read into the floorplan), the placed database before the clock tree and the
routed database. Macros, taps and fillers are not counted.

=====================================  ===========  ==========  ==========
Kind                                   Synthesized  Placed      Routed
=====================================  ===========  ==========  ==========
Flops and the lockup latch             14,429       14,429      14,430
Inverters on flop QN outputs           7,786        7,766       6,780
Clock gates                            95           95          390
Clock buffers and dummy loads          0            0           3,628
Buffers (synthesis, repair and hold)   7,754        9,825       18,992
Logic                                  56,536       56,556      57,542
Ties                                   7            8           6
Total                                  86,607       88,679      101,768
=====================================  ===========  ==========  ==========

Sign-off's size check counts 78,846 cells of the synthesized netlist, with
buffers and ties aside. Flops are a sixth of the cells, and most of them
hold wide data: 3,427 in the memory port, 2,680 in the replay buffer, 1,831
in the quad FIFO (its write buffer and read registers of 448-bit entries),
1,755 in the tile buffer and 1,500 in the input stage. Every scan flop of
the kit (SDFH) has only a QN output, so synthesis keeps an inverter on each
QN that drives true logic.
The 9,009 hold buffers of run 011 are the largest share of the buffers
added after placement, and section 11.3 gives their cause in the clock tree. In the release run of 1.1 (run 026) the routed database holds 95,500
cells, 4,989 of them hold buffers (4,735 after the tree, 171 at global
route and 83 in the routed ECO).

The targets below are the specification's. The sign-off limits hold the
locked part of them.

=========================  =================================================
Target                     Value
=========================  =================================================
Core clock ``clk``         1.0 GHz at SS, 0.63 V, 100 C
Register clock             250 MHz, asynchronous to ``clk``
Scan shift clock           100 MHz on both clocks
Clock uncertainty          30 ps setup, 8 ps hold, in both modes
Hold corners               SS and FF
Modes                      ``func`` and ``shift``, full scan in 16 chains,
                           clock gating
Quad input delay           450 ps
Pass-mask output delay     400 ps
Memory port delay          550 ps in and out
Register port delay        1.6 ns in and out
Starting utilization       52% over the L, which fixes the outline
SLVT share                 At most 25% of cells
``clk`` insertion delay    At most 350 ps, SRAM clock pins included
``clk`` skew               At most 80 ps over all sinks
Clock routing              At least 90% of non-leaf clock wire on M6 and M7
Yield rules                Every padded cell keeps its sites, and no signal
                           shape lies on a reserved M7 track
Static IR drop             At most 3% on VDD and on VSS, each SRAM at 2 mW
Refit loop                 At most 40 cycles at 8 lanes, 32 at 16 lanes
Header path                Header read and tag compare in one cycle
Test throughput            One quad a cycle at 16 lanes, one in two cycles
                           at 8 lanes
Rewrite throughput         One quad in two cycles
=========================  =================================================

2 Units
=======

The units below make up ``zrop``, one module for each file. Quads flow from
the input stage on the left edge through the header cache and the lanes to
the mask output at the notch.

======================  ================================  ==================================
Unit                    Module                            Job
======================  ================================  ==================================
Input stage             ``zrop_input``,                   Port register, 16 FP32 to D24
                        ``zrop_depth_convert``            converters over two stages
Quad FIFO               ``zrop_quad_fifo``                128 entries in two banks, write
                                                          buffer, F and spare registers
Replay buffer           ``zrop_replay_buffer``            Quads from F until their mask is
                                                          pushed, replay order
Header cache            ``zrop_header_cache``             Tag and header arrays, tag
                                                          compare, H0 and H1
Lanes                   ``zrop_lanes``,                   ``LANES`` plane evaluators for
                        ``zrop_plane_lane``               test, expansion and verification
Compare stage           ``zrop_pipe_ctrl``,               E0 to W control, depth function,
                        ``zrop_compare``                  pass mask, merge of passing
                                                          samples
Plane fitter            ``zrop_plane_fitter``             One new plane from reference
                                                          samples, slot choice
Tile buffer             ``zrop_tile_buffer``              64 slots of four 384-bit rows,
                                                          slot table, W register
Tile sequencer          ``zrop_tile_ctrl``                Refit loop, misses, evictions,
                                                          flush walk, tag sweep
Memory port             ``zrop_mem_port``                 Command register, 8-beat
                                                          response buffer, 384/256
                                                          gearbox, credits
Mask output             ``zrop_mask_out``                 ``mask_*`` register and a
                                                          15-entry queue behind it
Settings                ``zrop_reg_port``,                Register port on ``reg_clk``,
                        ``zrop_settings``                 register file on ``clk``,
                                                          handshake crossing
======================  ================================  ==================================

SRAMs, clock gates and synchronizers are reached only through their wrappers
(``zrop_sram_64x256``, ``zrop_sram_256x32``, ``zrop_sram_256x128``,
``zrop_sram_256x64``, ``zrop_clock_gate`` and ``zrop_sync``). No other module
instantiates a macro, a clock-gate cell or a synchronizer flop.

3 Pipeline
==========

3.1 Stages
----------

A quad passes the stages below with nothing in the way. Cycle t+k is the
cycle that begins at rising edge t+k, for a quad accepted at edge t.

=======  ========  ==========  ===================  ==============================
Stage    8 lanes   16 lanes    Unit                 Work
=======  ========  ==========  ===================  ==============================
I0       t         t           Input stage          Capture of ``quad_data``
I1, I2   t+1, t+2  t+1, t+2    Input stage          Conversion of 16 depths to
                                                    D24 (ZROP interface,
                                                    section 3.2)
F        t+3       t+3         Quad FIFO            F register. The core takes the
                                                    quad into the replay buffer
                                                    and addresses the tag and
                                                    header arrays with its line
H0       t+4       t+4         Header cache         Tag word and header out of
                                                    the arrays, tag compare and
                                                    hit
H1       t+5       t+5         Header cache         Header register, issue
                                                    checks, plane constants
                                                    loaded into the lanes as
                                                    sum and carry
E0       t+6, t+7  t+6         Lanes, tile buffer   Carry-save sum, and the
                                                    row read of a quad on an
                                                    expanded tile
E1       t+8       t+7         Lanes, tile buffer   Final sum, shift and range
                                                    check, row data captured,
                                                    the quad's own fields read
                                                    from the replay buffer
C        t+9       t+8         Compare stage        Depth function, pass mask,
                                                    merge, change decision, mask
                                                    push
W        t+10      t+9         Tile buffer          Row rewrite, dirty bit, or
                                                    the start of the refit loop
M        t+10      t+9         Mask output          ``mask_*`` register, in
                                                    parallel with W
=======  ========  ==========  ===================  ==============================

H1 forms the constants ``C + 16 + 32 A quad_x + 32 B quad_y`` of both planes
and loads them with the slopes into the lane input register, each constant
as a sum and a carry, so that H1 has no carry chain. Each lane has a fixed
sample position within the quad, so the lanes add only constant-coefficient
products of A and B: E0 compresses the constant's sum and carry and one
shifted slope for each set bit of the position into a sum and a carry, and
E1 makes the one carry-propagate addition. The plane fitter likewise keeps
C as a registered sum and carry and adds them in the cycle in which C is
used. At 8 lanes a quad stays two cycles
in E0, the first for samples 0 to 7 and the second for samples 8 to 15, so
lane j evaluates samples j and j + 8, and the row read is presented in the
second E0 cycle.

A quad issues from H1 only when its line hits and is not locked by an
eviction, no miss is being served, E0 is free, the mask queue has more free
entries than the quads in E0, E1 and C, and, for a quad on a compressed
tile, a tile-buffer slot is free.

The header path must complete in one cycle. The tag and header macros give
their read data 218 ps after the clock in their typical view, 240 ps with
the 10% derate, which leaves 730 ps of the cycle, less the 30 ps
uncertainty, for the 14-bit tag compare, the hit and the capture in H1.

3.2 Latency
-----------

At 8 lanes a quad accepted at edge t pushes its mask at edge t+10. The mask
is on ``mask_valid`` in cycle t+10 and moves at edge t+11 when ``mask_ready``
is 1. At 16 lanes every event is one cycle earlier, and the mask moves at
edge t+10.

3.3 Throughput
--------------

The rates below, in cycles a quad, hold with ``mask_ready`` at 1 and no miss
or eviction. The figures are those of section 12.2.

===================================  =======  ========  ==========
Quad                                 8 lanes  16 lanes  Figure
===================================  =======  ========  ==========
Resident tile, no row rewritten      2        1         test
Expanded tile, its row rewritten     2        2         rewrite
===================================  =======  ========  ==========

A rewriting quad uses the tile buffer's single port twice, for the row read
in E0 and the write in W. A run of rewriting quads settles into three row
reads followed by three row writes, two cycles a quad, so 1,000 of them leave
their masks in 1,999 cycles. The margin is one cycle, and a miss or an
eviction row read during the run takes a port cycle and exceeds the goal.
Back-to-back quads on one tile, on the same row or on different rows, keep
these rates (section 6.2). A quad that changes a compressed tile starts the
refit loop instead (section 5).

3.4 Array ports
---------------

The tag and header arrays share one address, and the tile buffer has one
single port of 384 bits. Each is granted in every cycle by the priority
below, highest first.

================  ==========================================================
Port              Priority
================  ==========================================================
Tag and header    Refit loop (one read and one write), service sequencer
                  (sweep, miss, eviction, flush), H0 read
Tile buffer       W row write (rewrite, refit, fill row), expansion row
                  write from C, write-back row read (eviction, miss victim,
                  flush), E0 row read
================  ==========================================================

A quad whose H0 read was displaced stays in H0 and reads again, and moves to
H1 only with fresh data. An E0 quad whose row read is not granted stays in
E0, and the quads behind it wait. A write-back read is granted whenever no
write is presented, so evictions and flushes are never starved.

When the tag word of a line is written at the edge at which the H0 quad on
that line moves to H1, H1 takes the written value. A header is bypassed
only from the refit loop's write: a fill writes its header while the missing
quad holds H1, so no quad moves to H1 at that edge. The refit's match is
registered in the cycle before its write, from the line that H0 holds or
takes then. A tag write to the line of a quad held in H1 updates that quad's
copy of the tag word and its hit.

The E0 row grant and the service sequencer's header-port grant are formed a
second time in the pipeline control and in the tile sequencer, from the
same flops as in the arrays, so that the issue decision and the sequencer
do not wait on a round trip.

4 Depth compression
===================

4.1 Tile rows
-------------

A tile holds four quads as four rows. Row ``r = 2 quad_y + quad_x`` is the 16
samples of one quad, 384 bits, with sample ``i`` at bits ``24i + 23 : 24i``.
The positions of the samples are those of ZROP interface, section 3.5. An
expanded tile occupies one slot of the tile buffer, and its row ``r`` is at
tile-buffer address ``4 slot + r``.

4.2 Planes and header
---------------------

A compressed tile is held as its 256-bit header, in the layout of ZROP
interface, section 3.6. Sample ``k`` of the tile takes the plane that bit
``k`` of the select mask names, and its depth is
``z = (C + A x + B y + 16) >> 5`` in exact arithmetic, with C 36 bits and A
and B 28 bits, all signed. A value outside 0 to 16,777,215 never matches a
stored depth.

The header array stores bits 255:250 as 0. The format and the slot of an
expanded tile are kept in the tag word (section 7). WRITE_HDR sends the
stored header, and WRITE_TILE sends a header beat of format 1 with every
other bit 0.

4.3 Changing quads
------------------

A quad changes its tile when the depth write enable is set and at least one
passing sample has a new depth different from the stored one (ZROP
interface, section 3.4). A quad that
changes nothing writes nothing. On an expanded tile a changing quad reads its
row in E0, merges its passing samples at C and writes the row back in W. On a
compressed tile a changing quad pushes its mask at C as usual and starts the
refit loop when it reaches W, so a compressed tile's header is written only
by the refit loop, a fill or an eviction. Every change sets the line's dirty
bit.

4.4 Plane fitter
----------------

The fitter derives one new plane from the changing quad Q, in row
``r = 2 quad_y + quad_x``. Its reference samples are ``i = 0, 4, 8``, sample 0
of pixels 0, 1 and 2, with merged new depths ``z0``, ``z1`` and ``z2``. A fit
exists only when all three pass. The first reference sample lies at
``x0 = 32 quad_x + 6`` and ``y0 = 32 quad_y + 2``, and the other two lie 16
units to its right and below it, so the plane is

    A = 2 (z1 - z0),   B = 2 (z2 - z0),   C = 32 z0 - A x0 - B y0

which reproduces the three reference depths exactly.

The remaining samples are every tile sample that Q does not write, that is
the other three rows and the samples of Q that do not pass. The slot is
chosen as follows:

1. If no remaining sample selects plane 1, the new plane goes to slot 1.
2. Otherwise, if no remaining sample selects plane 0, it goes to slot 0.
3. Otherwise there is no slot and the tile becomes expanded.

The new select mask sets the passing samples of Q to the chosen slot and
keeps every other bit, and the other plane is kept. The new header is
accepted only if verification (section 5) finds that all 64 samples of the
merged tile equal their selected plane and lie in 0 to 16,777,215.

4.5 Expanded tiles
------------------

A compressed tile becomes expanded when its refit has no fit, because
sample 0, 4 or 8 of the quad does not pass, when it has no slot, or when
verification finds a sample that differs. An expanded tile stays expanded
until it is evicted or flushed, and is written back as WRITE_TILE. A fill of
format 1 installs an expanded tile, and a fill of format 0 a compressed one.

5 Refit loop
============

5.1 Steps
---------

The refit loop runs when a changing quad A meets a compressed tile. Only one
loop runs at a time, and it has a reserved slot (section 6.5). It takes these
steps:

1. When A is in W, every younger quad in H0 to C is squashed, A's merged
   row is written to the slot, the old header is read and the fitter
   captures A's reference samples.
2. The old header reaches the H1 register, and the fitter forms C.
3. The other three rows, ``r + 1`` to ``r + 3`` modulo 4, are expanded
   through the lanes with the old planes and written to the slot from C.
   When the last of them issues, the H1 header takes the new plane and
   select mask.
4. The four rows are verified against the new header. Row ``r`` comes from
   the W register and the other three are read from the slot.
5. The tag word and header are written, compressed with the slot freed when
   every sample matched, and expanded with the slot kept otherwise. The
   dirty bit is set, and the header is bypassed to the first replayed quad.
6. The squashed quads replay in order from H0, and the next quad B on the
   tile is tested on the new header.

With no fit or no slot, verification is skipped and the expanded header is
written in the cycle after the last expansion row has been written.

5.2 Budget at 8 lanes
---------------------

The budget without contention follows, with A accepted at edge 0, B at edge
1, and cycle k beginning at edge k. At 8 lanes every test and every row
operation stays two cycles in E0.

========  =================================================================
Cycles    Step
========  =================================================================
0 to 9    A passes I0 to C, mismatches and pushes its mask
10        A in W: squash, row write, old header read, fit capture
11        Old header into H1, fit constant
12 to 20  Expansion issued from H1 in cycle 12, in E0 in cycles 13 to 18,
          rows written from C in cycles 16, 18 and 20
21 to 28  Verification in E0 in cycles 19 to 26, compared at C in cycles
          22, 24, 26 and 28
29        Tag word and header written, bypassed to B moving from H0 to H1
30 to 34  B in H1, two cycles in E0, E1 and C
========  =================================================================

The loop takes 10 + 1 + 1 + 9 + 8 + 1 + 5 = 35 cycles of the 40 allowed, so 5
cycles are margin.

5.3 Budget at 16 lanes
----------------------

At 16 lanes every test and row operation takes one cycle in E0, and A is in
W in cycle 9.

========  =================================================================
Cycles    Step
========  =================================================================
0 to 8    A passes I0 to C, mismatches and pushes its mask
9         A in W: squash, row write, old header read, fit capture
10        Old header into H1, fit constant
11 to 16  Expansion issued in cycles 11 to 13, rows written from C in
          cycles 14 to 16
17 to 21  Verification in E0 in cycles 15, 17, 18 and 19 (cycle 16 has the
          port busy with the last expansion write), compared at C in
          cycles 17, 19, 20 and 21
22        Tag word and header written, bypassed to B
23 to 26  B in H1, E0, E1 and C
========  =================================================================

The loop takes 9 + 1 + 1 + 6 + 5 + 1 + 4 = 27 cycles of the 32 allowed.

5.4 Measured figure
-------------------

At the ports the refit loop is measured as

    refit loop = (edge at which B's mask moves) - (edge at which A was accepted) - 1

with B sent in the cycle after A, ``mask_ready`` at 1, and no miss,
eviction or other quad in the way. When B's compare stage is cycle n, its
mask moves at edge n + 2, so the figure is n + 1, the budget of sections 5.2
and 5.3. A quad without a refit gives 10 at 8 lanes and 9 at 16. An
eviction that runs at the same
time can delay the verification reads, because its row reads take the port
first, so the budget holds only without contention.

6 Hazards and ordering
======================

Every collision between quads has the outcome of processing them one at a
time in order of acceptance (ZROP interface, section 6.1). The table below
gives the mechanism that resolves each case.

==========================================  ================================
Case                                        Mechanism
==========================================  ================================
Two quads on one row of an expanded tile    Row bypass from W (6.2)
Two quads on one tile, different rows       None needed, rows are
                                            independent (6.1)
A quad behind a refit                       Squash and replay (6.3)
Two tiles on one line around a change       Miss served when the back end
                                            is empty, second read (6.4)
A quad on a tile being evicted              Eviction line lock (6.6)
A quad behind a miss                        In-order wait at H1 (6.4)
==========================================  ================================

6.1 Issue
---------

Quads issue past H1 without waiting for older quads, and no scoreboard is
kept beyond the W register. A compressed tile changes only through the refit
loop, which squashes every younger quad, and the rows of an expanded tile
are independent, so only a younger quad on the row that an older quad
rewrites needs the older result.

6.2 Row bypass
--------------

The W register keeps the newest copy of the last row written through W,
with its address and a flag that is cleared when a quad that writes nothing
passes W. A row captured at the end of E1 takes, in this order:

1. the merged row of the quad in C, when that quad is on an expanded tile
   and has the same row address (a quad that changes nothing merges the
   stored row, so no change test is needed),
2. the W copy, when it is current and the addresses match,
3. the array data.

C uses the captured row with no further selection. This covers every row
write between a quad's row read and its compare stage, so two quads on one
row back to back see each other's writes and keep the two-cycle rate. A fill
never loads W while a row is being captured, because a miss is served only
with E0 to W empty.

6.3 Squash and replay
---------------------

The replay buffer holds every quad from the cycle it is taken from F until
its mask is pushed at C. The quad's depths, coverage and tag are read from
its entry in E1, one-hot by entry, into a register that C compares from.
Its five entries cover a quad in each of H0, H1,
E0, E1 and C, so quads flow at one a cycle, and ``quad_out_ready`` is 0
while it is full and no quad completes. In the cycle in which a refitting
quad is in W, every younger quad in H0 to C is squashed, with no mask push
and no write, and the issue pointer returns to the oldest live quad. The
squashed quads re-enter H0 in order and read the tag and header again. H1
holds the working header of the refit until the loop ends, so no quad moves
from H0 to H1 before the header-write edge, when the first moves with the
bypassed header. Masks therefore stay in arrival order and every replayed
quad sees the new header.

6.4 Misses
----------

The tag compare is in H0, and a quad that misses, or whose line is locked,
waits in H1. Every younger quad waits behind it. The miss is served once E0
to W are empty, no refit runs and the service sequencer is idle, so misses
are served one at a time in order. If fewer than two slots are free, an
eviction runs first.

The service reads the tag word and header of the line again and decides from
that second read. A valid dirty victim is written back, as WRITE_HDR when it
is compressed and as WRITE_TILE with its four rows when it is expanded. A
valid clean expanded victim has its slot freed and nothing is sent, and a
valid clean compressed victim is simply replaced. A slot is then reserved
and the READ is sent. The response is installed as clean,
the tag word and header being written in the cycle in which the header beat
is taken. For format 1 the four rows go through the W register into the
reserved slot, one a cycle, and for format 0 the slot is released. The issue
pointer then returns to the waiting quad, which reads again and hits.

6.5 Slot reserve and background eviction
----------------------------------------

The tile sequencer keeps at least two of the 64 slots free. When the service
sequencer is idle and fewer are free, a round-robin pointer over the slots
probes one slot a cycle. A slot is evicted when it is used, no quad on its
line is in the replay buffer or in W, and no refit runs on its line. The
probing stops when two slots are free again. A refit and a fill always have a
reserved slot, because a quad on a compressed tile issues only while a slot
is free, only one refit runs at a time, and a fill is served only when no
refit can start. Request and response credits are independent, and no
write-back waits on a response.

6.6 Eviction line lock
----------------------

An eviction locks its line when it starts, and a quad on that line waits in
H1. The eviction reads the tag word, sends a dirty tile as WRITE_TILE and
drops a clean one. The four rows are read one at a time into a write-back
register and handed to the memory port, which holds each until it is sent.
Only then does the eviction clear the tag word, which turns the waiting quad
into a miss, free the slot and release the lock. No write is lost between the
probe and the write-back.

6.7 Flush walk
--------------

A flush starts only once the settings unit has drained the quads (section
8.3). The tile sequencer then reads lines 0 to 255 in turn, writes back every
valid dirty tile as WRITE_HDR or WRITE_TILE, and invalidates every valid
line. Every slot is freed one cycle after the walk leaves line 255, from a
registered decode, and the flush is done once the memory
port has sent the last beat after the last line. A new flush starts only
after the flush request has been seen low.

6.8 Tag sweep
-------------

After the core reset the header cache clears the 256 tag words, one a cycle,
for 256 cycles. ``quad_ready`` stays at 0 until the sweep has ended, and
STATUS bit 0 then reads 1.

7 Memories
==========

The 13 macros are the kit's fakeram views, used as listed below.

==============  ====================  =====  ==============  =================================
Use             Macro                 Count  Size (um)       Organization
==============  ====================  =====  ==============  =================================
Quad FIFO       ``fakeram7_64x256``   4      33.25 x 46.80   Two banks by entry parity, each
                                                             two macros wide (64 x 512)
Tags            ``fakeram7_256x32``   1      8.36 x 42.00    Tag (tile bits 21:8) in bits
                                                             13:0, valid 14, expanded 15,
                                                             slot 21:16
Tile headers    ``fakeram_256x128``   2      16.72 x 84.00   256 lines of the 256-bit header
Tile buffer     ``fakeram_256x64``    6      16.72 x 42.00   256 rows of 384 bits, four rows
                                                             a slot
==============  ====================  =====  ==============  =================================

The macros take 13,598 um2: 6,224 um2 for the FIFO, 351 um2 for the tags,
2,809 um2 for the headers and 4,213 um2 for the tile buffer. Read data is
valid only in the cycle after an enabled access, and a write returns the old
word at the same address. A 448-bit FIFO entry takes 448 of the 512 bits of a
bank row. The 256 dirty bits are flops, so a change costs no array cycle. The
slot table of the tile buffer (a used bit and the owner line of each slot)
is also held in flops.

Entry n of the FIFO is held in bank ``n[0]`` at address ``n[6:1]``. A FIFO
read and a write to one bank in the same cycle would collide on the single
port, so the FIFO has a write buffer of two entries, one for each bank. Every
entry from I2 is loaded into the buffer entry of its bank, and is written to
the SRAM at the next edge at which that bank is not read. A bank is never
read at two consecutive edges and receives at most one entry in two cycles,
so the buffer never overflows. Both buffer entries are written in one cycle
when there is no read. An entry that the read pointer reaches while it is
still in the buffer is forwarded to the read side, and an entry from I2 is
forwarded directly when the FIFO is empty (the bypass).

The read side holds the F register and one spare register behind it. A
transfer into them is started from registers only, because
``quad_out_ready`` from the core arrives too late for the SRAM enables. A
transfer that finds no room when it lands is dropped and the read pointer
steps back, so the entry is read again. One entry a cycle leaves F, with the
FIFO empty or not and with no bubble after a stall. ``quad_ready`` is
registered, and is 1 while fewer than 128 quads are held between I0 and F,
whatever the read pattern.

While ``scan_en`` is 1 every macro's ``ce_in`` is 0, so scan shift never
writes a macro.

The fakeram Liberty views are typical only. Every macro timing arc is
derated by 10% at every corner, and every figure that rests on these views
(macro timing, power and IR drop) is an estimate.

8 Clocks, resets and modes
==========================

8.1 Modes
---------

The block has two clocks and two modes. The clocks are named after their
ports.

=========  ========================  ==================================  ============
Mode       ``clk``                   ``reg_clk``                         ``scan_en``
=========  ========================  ==================================  ============
``func``   1.0 ns                    4.0 ns, asynchronous to ``clk``     0
``shift``  10 ns                     10 ns, in phase with ``clk`` from   1
                                     one tester clock
=========  ========================  ==================================  ============

``scan_en`` is held by case analysis in each mode. In ``shift`` it is held
at the scan flops and the macro write gates and left free at the clock
gates, where a held test enable would stop OpenSTA from passing the clock.
The gates' test enable is then timed against the port's input delay.

8.2 Uncertainty and corners
---------------------------

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Setup is
closed at SS (0.63 V, 100 C), and hold at SS and FF, with a 5% on-chip
variation on cells and nets and 10% on the macros. Port budgets count from
the mean clock arrival at the port registers.

8.3 Register crossing
---------------------

A register access crosses between ``reg_clk`` and ``clk`` by a four-phase
level handshake, with a two-stage synchronizer in each direction:

1. The register port accepts ``reg_req`` while its synchronized done is 0.
   It captures ``reg_write``, ``reg_addr[7:2]`` and ``reg_wdata[3:0]`` and
   raises its request level. The captured values stay unchanged while the
   request level is 1, so they are qualified by it. The other address and
   write-data bits have no use and are not carried.
2. The settings unit sees the request level through its synchronizer and
   accepts the access when it is idle. It captures the access, carries it
   out on ``clk`` and raises its done level, with the read data (0 for a
   write) held unchanged while done is 1.
3. The register port sees done through its synchronizer, captures
   ``reg_rdata`` and raises ``reg_ack``. When ``reg_req`` falls it lowers
   the request level.
4. The settings unit lowers done when it sees the request level fall, and
   the register port lowers ``reg_ack`` when it sees done fall.

Only a rising level starts an access, and both levels are 0 after the
register-port reset, so no access is ever repeated by a reset. A read is
carried out in the ``clk`` cycle after it is accepted, and ``reg_ack`` rises
after the fourth ``reg_clk`` edge that samples ``reg_req`` at 1, or the fifth
where a synchronizer takes a cycle more.

A CONTROL write and a write of 1 to COMMAND raise ``hold_quads``, which
holds ``quad_ready`` at 0. The settings unit then waits 4 cycles, because the
core's idle signal is registered up to three times behind the input stage,
and then waits for the core to be idle. The core is idle when the tag sweep
has ended, no quad is between I0 and W, the replay buffer and the mask queue are empty, no refit,
fill, eviction or write-back is running and the memory port has nothing left
to send. A CONTROL write then updates the register at that edge and raises
done. A flush raises ``flush_request``, the tile sequencer runs the flush
walk of section 6.7, and done rises at the edge that samples its end.
``hold_quads`` stays at 1 until done falls, so a quad accepted after
``quad_ready`` returns to 1 was accepted after ``reg_ack`` rose, and the cut
of ZROP interface, section 5.3 is exact. Writes of 0 to COMMAND and writes to
read-only or unmapped addresses are acknowledged at once, with no hold.

The crossing paths are timed by a maximum delay without clock latency, and
their hold is not checked, because each ends on a synchronizer or is held
stable while it is qualified. The signals that cross are listed below.

=================================  =========================================
Signal                             Scheme
=================================  =========================================
Request level to ``clk``           Two-stage synchronizer
Done level to ``reg_clk``          Two-stage synchronizer
``reg_rst_n`` to ``clk``           Two-stage synchronizer on ``clk``, fed
                                   by the input itself
Captured write, address and data   Qualified by the synchronized request
Done read data                     Qualified by the synchronized done
=================================  =========================================

8.4 Resets
----------

Every flop has a synchronous reset or none, because the kit's scan flops
have no asynchronous reset. Only control state is reset. Each reset input is
asynchronous and passes a two-stage synchronizer in each domain that it
resets (``rst_n`` on ``clk``; ``reg_rst_n`` on ``reg_clk`` for the register
port and on ``clk`` for the settings unit's handshake state). A domain is in reset
while its synchronized reset is active, and no port of that domain accepts or
presents a transfer then, because each transfer output is gated by the
inverted synchronized reset. Nothing starts or completes in a cycle of
active reset.

Every clock gate is held open while its domain is in reset, so that every
gated flop sees its reset.

Each reset must be held low for at least 4 cycles of its own clock:

========  =================================================================
Cycles    Part of the minimum length
========  =================================================================
2         The two synchronizer stages, which have no reset and must settle
1         One active cycle, in which every control flop clears
1         Margin for the asynchronous edge
4         Minimum length
========  =================================================================

One active cycle covers the pipeline, the credit counters, the start of the
tag sweep and the execution of a register access, because each of them is
held in control flops that clear in one cycle of active reset. For ``rst_n``
the minimum is 4 ns. For ``reg_rst_n`` it is 16 ns. The register port is
then in reset from 2 to 3 ``reg_clk`` cycles after the fall, at least one
``reg_clk`` cycle before the rise, and the settings unit's copy on ``clk``
lasts until 2 to 3 ``clk`` cycles after the rise, so the request level that
the settings unit sees is 0 before its copy ends. Both resets must be
applied at power-up, because the core reset does not initialize the
handshake.

At power-up the handshake state on both sides is arbitrary until the
register-port reset has cleared it. The settings unit's synchronizer of
``reg_rst_n`` is as deep as the core reset's, so when the two resets overlap,
in either order, its copy is active by the second ``clk`` cycle after the
core reset ends, however the stages resolve. The settings unit starts no
access in a cycle of core reset, in the cycle after it, or while its copy of
the register-port reset is active. No access is therefore carried out from
state that neither reset has defined, and the first access carried out is
the first one requested.

What each reset clears is listed below. The outcome at the ports is that of
ZROP interface, section 7.

=============  ============================================================
Reset          Clears
=============  ============================================================
``rst_n``      Input stage, FIFO pointers and write buffer, pipeline
               valid bits, replay buffer, header cache state (then the
               tag sweep), dirty bits, slot table, tile sequencer, mask
               queue, memory-port queues, both credit counts and the
               grant delay counter, CONTROL, the counters, and the
               execution of a register access (hold, settle, drain and
               flush request)
``reg_rst_n``  The ``reg_clk`` side of the handshake and ``reg_ack``, and
               through its own synchronizer on ``clk`` the settings unit's
               handshake state (active access, done level, hold after
               done)
=============  ============================================================

A core reset alone keeps the handshake state. An access that was captured
but not yet completed is carried out again from the start after the reset,
exactly once, against the reset state of CONTROL and the counters. An access
already completed before the reset is acknowledged normally, and a CONTROL
value that it wrote is returned to its reset value by the reset. At the
ports the two cases are divided by the ``clk`` edge at which the access
completes, 2 to 3 ``reg_clk`` cycles before ``reg_ack`` rises.

A register-port reset alone clears the ``reg_clk`` side 2 to 3 ``reg_clk``
cycles after ``reg_rst_n`` falls, and the settings unit clears its handshake
state 2 to 3 ``clk`` cycles after the fall and keeps it clear until 2 to 3
``clk`` cycles after the rise. A
drain or a flush already running is finished and takes effect, but done is
not raised, and ``hold_quads`` stays at 1 until it has finished. A request
raised from the first ``reg_clk`` cycle after the reset is accepted once that
execution has ended and the synchronized done is 0.

The memory port's partner shares ``rst_n``, and a core reset makes it
discard every beat it has not yet taken. This includes the write-backs of a
flush that has already been acknowledged, because the acknowledge follows
the last beat sent. Each end counts credit pulses from its first cycle out
of reset and sends its first credit pulse no earlier than 16 cycles after
it. When the two ends leave reset up to 15 cycles apart, the earlier end's
first pulse therefore falls at least one cycle after the later end has left
reset, and no credit is lost. ZROP owes 8 response credits after reset, one
for each beat of its response buffer, and sends them in cycles 16 to 23,
counted from its first cycle out of reset, then one for each beat it frees.
Its request credit counter has 5 bits and counts up to 31 credits. A request
credit is usable from the second cycle after its pulse, and a pulse sampled
at a reset edge is lost (ZROP interface, section 4.3).

9 Scan
======

The block has full scan in 16 chains, balanced to within one flop and
stitched by placement. The flops of ``reg_clk`` are at the head of one chain,
behind a lockup latch. No chain ends on the first stage of a synchronizer.

Clock gates are the kit's ``ICGx*`` cells inside ``zrop_clock_gate``, with
their test enable on ``scan_en``, so every gate is open in shift. No branch
of the clock tree passes more than one gate level. The kit has no flop with a
load enable, so a wide register that loads seldom is clocked through a gate
instead of holding its value through a multiplexer on every bit. Valid bits,
pointers and counters stay on the ungated clock. The gates are listed below.

===============  ============================================  =======  ========
Unit             Gated registers                               8 lanes  16 lanes
===============  ============================================  =======  ========
Input stage      I0 to I2 and the converters                   1        1
Quad FIFO        F and spare data                              1        1
Replay buffer    One for each quad entry, read register for C  6        6
Header cache     H1 select mask and format, plane 0, plane 1   3        3
Lanes            Lane input register                           1        1
Lanes            Sum and carry, one for each group of four     2        4
Lanes            Results, one for each group and half          4        4
Plane fitter     Slopes and reference samples, constant        2        2
Tile buffer      W row, captured row, write-back row           3        3
Tile buffer      Owner line of each slot                       64       64
Memory port      One for each response-buffer beat             8        8
Total                                                          95       97
===============  ============================================  =======  ========

Groups of fewer than 64 bits keep plain load enables, as do the H1 quad
fields, whose enable is the end of the issue chain, and the dirty and slot
used bits, which are set and cleared one bit at a time.

The input stage's gate opens on ``quad_ready`` rather than on an accepted
quad, since ``quad_valid`` arrives too late in the cycle for the gate's
enable. I0 therefore also captures words that are not valid, which
``i0_valid`` marks, and clocks its 576 data flops in every cycle in which
``quad_ready`` is 1 whether or not a quad arrives. That clock power is spent
while the block is ready and idle.

10 Floorplan
============

10.1 Outline
------------

The outline is an L around the color backend's blend block, which takes the
upper-right corner at 45% of the bounding box's width and 40% of its height.
The box is 1.3:1, wider than tall. The L's area is fixed by a starting
utilization of 52%, counted as standard cells, taps and macros of the scan
netlist over the L.

The plan's estimate of 7,000 um2 of cells gave a box of 250.6 x 192.8 um,
and the scan netlist of the full RTL before the last timing changes (12,100
um2 of cells and taps) a box of 280.0 x 215.4 um. At RTL freeze (section
12.4) the outline was derived again from the scan netlist of the frozen
RTL, placed in run 010, as the table below shows. This is the frozen
outline.

======================================  ====================================
Quantity                                Value
======================================  ====================================
Macros                                  13,598 um2
Standard cells and taps, scan netlist   12,058 um2
L at 52%                                (13,598 + 12,058) / 0.52
                                        = 49,338 um2
L over the box                          1 - 0.45 x 0.40 = 0.82
Box                                     49,338 / 0.82 = 60,169 um2
Box height                              sqrt(60,169 / 1.3) = 215.1 um
Box width                               1.3 x 215.1 = 279.7 um
Box area as drawn                       279.7 x 215.1 = 60,163 um2
Notch                                   0.45 x 279.7 = 125.9 um wide,
                                        0.40 x 215.1 = 86.0 um tall
Notch corner (inner)                    (153.8, 129.1) um
L centroid                              (123, 94) um
======================================  ====================================

The notch corner is snapped to the site and row grid in the database.

In the database the die and the core are the box. The notch has no rows, a
hard placement blockage and obstructions on M1 to M9. The LEF abstract has
the box as its size and obstructions over the L only, so that the notch is
free on every layer for the blend block.

10.2 Regions
------------

The regions follow the data flow around the notch's inner corner, in the
box of 279.7 x 215.1 um with its origin at the lower left.

=============  ===================================  ==============================
Region         Place                                Holds
=============  ===================================  ==============================
Input          Left edge, upper arm, west of the    Port registers and converters
               FIFO                                 beside the quad pins
FIFO           One column of four macros, 187.2 um  The FIFO macros, pins facing
               tall, at x 40 to 73.25, mirrored     east
               (MY)
Lanes          Around the notch's inner corner      Lanes, compare stage, fitter,
                                                    tile sequencer, mask output
Tile buffer    Under the notch, flush right and     3 columns of 2 macros,
               against the notch, x 210.9 to        pins facing the lanes across
               279.6, y 43.1 to 129.0               channels of 9.18 um
Header cache   Bottom edge, between the FIFO        Header pair facing east across
               column and the clock pin, x 88.8     a channel of 8.9 um, the tag
               to 131.2                             macro on the left one
Memory port    Bottom strip under the tile buffer,  Request queue, response
               45.3 um tall                         buffer, gearbox
Settings       Left edge, below the input stage,    Register port, synchronizers,
               west of the FIFO                     register file
=============  ===================================  ==============================

The FIFO forms one column so that only the write data, 512 bits, crosses the
33.25 um width of the macros. A 2 x 2 block would put 1,024 bits over
66.5 um of macro on M6.

Both header macros are mirrored so that their pins face east, toward the
units they serve, and the header logic sits in the 8.9 um channel between
them. Facing west, the left macro's buses crossed both macros on M6, the
only horizontal layer over a macro, and global routing overflowed there
(run 016). The lower FIFO pair faces the left header macro across a
channel of 15.6 um, which holds the FIFO read logic. With a channel of
5.4 um the pins of the pair could leave only over the header macros on M6,
and global routing overflowed there on 8,800 gcell edges (run 006).

10.3 Macro placement and pins
-----------------------------

Macros are placed by script from queries on the outline and never rotated by
90 degrees. Their pins face their logic, and the channels beside the pin
edges are wide enough for pin escape. Signals routed over macros use M5 to
M7.

The pins are grouped by interface, on the edges below. Their order, layer
and centre are held in one pin order file, from which the floorplan draws
the pins and the abstract takes them. Quad and memory pins are spread
evenly over their ranges. Packed at the start of their ranges, they drew
the input stage and the memory port into dense clusters (run 016).

===================  ======================================================
Interface            Edge
===================  ======================================================
Quad input           Left, y 112 to 212 um
Register port        Left, below the quad pins
Scan                 Left, lower part
``clk``, ``rst_n``   Bottom, east of the header cache at x 133.4 um
Memory port          Bottom, x 212.3 to 277.6 um, under the tile buffer
Pass masks           Both inner edges of the notch
===================  ======================================================

The 384-bit tile-buffer path to the lanes and the quad bus both bend around
the notch's inner corner, where the reserved M7 tracks and the clock trunks
also take upper tracks. Congestion peaks there, so each placement is judged
first on the congestion map at that corner.

11 Yield rules, power and clock tree
====================================

11.1 Yield rules
----------------

A technology set-up script derives the product's yield rules from the
installed kit. They only tighten it, and each has its own check.

==================  ===========================================  ==========================
Rule                Implementation                               Own check
==================  ===========================================  ==========================
Clock layers        Non-default rule at double spacing and the   At least 90% of non-leaf
                    layer range M6 to M7 for clock nets above    clock wire on M6 and M7
                    the leaf level
Padding             One empty site on each side of flops, clock  Every padded cell keeps
                    gates and cells with five or more signal     its sites, with filler
                    pins, kept through every legalization        only
Reserved tracks     One M7 track in four across the block,       No shape on a reserved
                    removed and covered by obstructions          track
==================  ===========================================  ==========================

11.2 Power grid and IR drop
---------------------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid uses M1
and M2 followpins, M8 and M9 straps and via stacks between them, placed off
the reserved M7 tracks. Macros join the grid through M5 straps over their M4
rails.

The static drop must be at most 3% on VDD and on VSS at the typical corner,
which is 21 mV of the 0.70 V supply, with each SRAM taken at 2 mW. The chip
feeds the block from bumps at a 50 um pitch for each rail with 16 um pads,
so each feed is the length of M9 strap under a pad, not a point. The tile
buffer draws 12 mW over 4,213 um2, about 2.85 W/mm2, so M8 and M9 straps are
denser over the tile buffer and the header cache.

11.3 Clock tree
---------------

The ``clk`` tree is built by the flow's own structure script. The tool's
tree builder is not used, since below the leaf drivers each net holds one
driver and its cluster. A BUFx16f stands at
the ``clk`` pin on the bottom edge and drives the trunk to the root buffer
at the centroid of the leaf drivers, about (144, 88) um. From the root an
H-tree splits the leaf drivers four ways at each level, halving each group
by count along its longer side twice, with a buffer at the centroid of each
group. Three levels give 64 taps of about nine leaf drivers each. Every
sink is therefore exactly six stages from the pin, and no branch passes more
than one gate. Clock buffers and gates are LVT and flops are RVT.

There are three kinds of leaf driver:

* A clock gate copy for at most 32 gated flops. Every gate of the RTL is
  sized to ICGx5 and copied until each copy clocks a cluster of at most
  32 flops spanning at most 60 um in x plus y, and each copy stands at
  its cluster's centroid.
* A BUFx12f for a cluster of ungated flops, clustered the same way.
* A buffer for each SRAM clock pin, on the row site nearest the pin, fed
  from a tap like the other leaf drivers. Where that site lies over 20 um
  from the pin in x it is a BUFx24, elsewhere a BUFx16f. Since the
  tile-buffer channels were widened to 9.18 um (run 022) every SRAM
  clock buffer stands within 5 um of its pin; at 8.64 um those channels
  held no rows once snapped to the site grid.

The branches of the L differ in wire, and gates clock between 8 and 32
flops, so the flow then trims the tree at SS. A tap, and then a leaf
driver, whose sinks arrive early is sized down one step at a time toward the
latest arrival of its level, unless its sinks already see a slew of 45 ps.

The ``reg_clk`` tree has a BUFx16f at its pin, a chain of BUFx4f delay
buffers, one root and a leaf buffer for each cluster of the register port's
flops. The chain is lengthened until the mean arrival of ``reg_clk`` is
within half a chain stage of that of ``clk`` at SS, because in ``shift``
mode both clocks are in phase and the scan chain that begins on the
``reg_clk`` flops goes on to flops of ``clk`` (section 9).

Clock nets that drive only tree buffers are the trunks. They carry the
double-spacing rule on M6 and M7 and are routed on those layers. Clock wire
is estimated as the mean of M6 and M7 (12.2 ohm/um, 0.162 fF/um) in every
stage before routing.

Insertion delay must be at most 350 ps and skew at most 80 ps over every
sink, SRAM clock pins included, at SS, TT and FF. Clock-pin slew must be at
most 60 ps at TT, and every register on a port path must be clocked within
50 ps of its clock's mean arrival. The insertion budget at SS, late and
with the 5% derate, is given below beside the measured range on placement
parasitics.

=====================================  ======  =============
Stage                                  Budget  Measured
=====================================  ======  =============
Port net, ``clk`` pin to port buffer   10 ps   5 ps
Port buffer and trunk to the root      35 ps   27 ps
Root, driving four branches            55 ps   50 ps
Level 1 branch                         60 ps   48 to 56 ps
Level 2 branch                         50 ps   30 to 47 ps
Tap                                    45 ps   30 to 42 ps
Leaf driver (gate or buffer)           60 ps   40 to 59 ps
Leaf wire to the clock pin             15 ps   0 to 11 ps
Total                                  330 ps  230 to 297 ps
=====================================  ======  =============

The budget leaves 20 ps of the limit for routed wire. The total is the
range over all sinks, so the stage ranges do not add up to it.

The leaf drivers are sized for clock-pin slew after the tree is built: a
leaf whose sinks see an edge over 60 ps at SS on placement parasitics gets
the next stronger cell (ICGx5 to ICGx8DC, BUFx12f to BUFx16f), and a trim
step toward the latest arrival is undone where it takes a leaf over that
bar. Each SRAM clock buffer stands at its pin, in the rows of the channel
beside its macro.

The leaf drivers are judged once more on the routed wire. The clock step
of the ECO extracts the routed database, times it at TT and splits every
leaf driver whose clock pins see an edge over 50 ps in two. The sinks are
halved by count along the longer side of their box, the copy takes the
driver's master and inputs and the half farther from the driver, and each
driver is legalized at the centroid of its half on a free site, with every
other cell locked. No stage is added, so a split leaf stays at the depth of
the others and the trim's balance holds. The nets whose pins changed are
routed again, and the timing step of the ECO then repairs the hold and
setup that the earlier arrival of the split leaves moves. The 10 ps between
the bar and the limit covers the timing step's reroutes and the difference
between the flow's extraction and sign-off's.

A split adds a leaf driver to its tap, so the tap's other leaves arrive a
little later. In run 024 an ICGx8DC copy (5.7 fF of clock pin) under a tap
that the trim had sized down to BUFx8 took those sinks 6 ps later and the
skew at SS to 82.1 ps. The timing step therefore times the extracted tree
at SS first and sizes the tap of the latest sink one step up until the skew
is under 76 ps, the figure of release 1.0. A step that does not lower the
skew is undone. Sizing keeps each net's pins, so the extracted wire still
holds while the steps are judged.

The split leaves of the release layout are listed below, with the worst
clock-pin slew at TT on routed wire before the split and of each half
after the timing step (run 026).

=================================================  ========  ==========  ==============
Leaf driver                                        Sinks     Before      After, halves
=================================================  ========  ==========  ==============
``u_tile_buffer/u_row_gate/u_icg_copy11`` ICGx8DC  32        71.8 ps     32.5, 57.5 ps
``clkbuf_leaf_85`` BUFx10                          32        60.4 ps     18.0, 28.3 ps
``clkbuf_leaf_28`` BUFx10                          32        57.7 ps     16.7, 51.7 ps
Eight more gates and one buffer                    25 to 32  50.4 to     15.9 to 29.0 ps
                                                             56.2 ps
=================================================  ========  ==========  ==============

Two halves stay over the bar, because the rows around their sinks hold no
free site: the copy of ``u_icg_copy11`` stands 11.2 um and that of
``clkbuf_leaf_28`` 9.4 um from the centroid of its sinks.

On the routed layout of run 026, the release run of 1.1, the tree reads
298.9 ps of insertion and 71.3 ps of skew at SS (225.9 and 55.5 ps at TT,
187.5 and 48.8 ps at FF), port-register skew of 26.4 ps, 92.2% of its trunk
wire on M6 and M7, and a worst clock-pin slew of 57.4 ps at TT.

12 Verification and sign-off
============================

12.1 Testbench
--------------

The self-checking testbench drives the ports only, and checks every mask in
order and the final depth of every touched tile against a transaction-level
reference model, written from ZROP interface. Its memory model holds every
tile, answers in request order, shares ``rst_n`` and keeps the grant delay of
section 8.4. Each run has a watchdog and ends with a flush and a comparison
of the memory model with the reference depths.

The runs are listed below.

=====================  =====================================================
Run                    Content
=====================  =====================================================
``test=workload``      Sustained traffic through every unit, which prints
                       the three figures of section 12.2 and gives the
                       activity for power
``test=hazards``       Back-to-back quads on one tile, on the same and on
                       different rows, with and without refits, and two
                       tiles on one line around a refit of the victim
``test=expanded``      More than 64 expanded tiles resident, and quads on
                       tiles that are being evicted
``test=backpressure``  Irregular ``mask_ready``, with ``quad_ready`` checked
                       at 1 while FIFO entries are free, and credits
                       withheld in each direction
``test=functions``     Every depth function with the write enable on and
                       off, FP32 edge values, misses with clean and dirty,
                       compressed and expanded victims, and register reads
                       while quads flow
``test=flush``         The flush command after many dirty tiles, and CONTROL
                       writes against queued quads
``test=reset``         The core reset alone in mid-burst in each direction,
                       the register-port reset alone while quads flow, an
                       access in the first cycle after each reset, both
                       resets at the minimum length from a random state in
                       either order, and the two ends of the memory port
                       leaving reset in different cycles with one credit
``test=reset_sweep``   Each reset, and both, started in every cycle of a
                       register read and of a CONTROL write
``test=random``        Random traffic with register accesses, over several
                       seeds
=====================  =====================================================

12.2 Figures
------------

The workload run prints three figures, which the sign-off records with the
prefix ``bench_`` and holds to the goals below.

=============================  ==========================================  =======  ========
Figure                         Definition                                  8 lanes  16 lanes
=============================  ==========================================  =======  ========
``test_cycles_per_kquad``      Cycles, first to last inclusive, in which   2,000    1,000
                               1,000 masks of quads on resident tiles
                               that rewrite no row move
``rewrite_cycles_per_kquad``   The same for 1,000 quads that each rewrite  2,000    2,000
                               a row of an expanded tile
``refit_loop_cycles``          The longest refit loop without contention,  40       32
                               as defined in section 5.4
=============================  ==========================================  =======  ========

12.3 Protocol models
--------------------

Two Murphi models are checked with ``make model``, outside CI, and each
checks ownership, data, order and deadlock. The message model covers the
memory port with two header lines, three tiles, one tile-buffer slot and one
credit each way, a strictly in-order responder, the core reset shared with
the responder and the two ends leaving reset up to 15 cycles apart. The
pipeline model covers H0 to W cycle by cycle, with the tag and row tables,
the row bypass, the squash and replay, the miss interlock, the eviction line
lock and the slot reserve, for three slots with a reserve of two.

===============  ===========  ==========  ===================================
Model            States       Time        Result
===============  ===========  ==========  ===================================
Message          23,916,234   143 s       No error
Pipeline         21,359,817   179 s       No error
===============  ===========  ==========  ===================================

Both ran on four threads. Each rule below was found necessary by a
counterexample, and ``make model`` also checks that the model reports a
fault when the rule is removed.

=========  ==================================================================
Section    Rule
=========  ==================================================================
6.2        A row rewritten by an older quad reaches a younger quad on the
           same row through the row capture as well as C
3.4        The E0 row read and the W row write never share a cycle on the
           single port
6.3        No quad moves from H0 to H1 during a refit, the header-write
           cycle included
6.4, 6.5   The miss interlock and the eviction idle check are taken from
           registered state and cover the replay buffer and W
6.4        A fill reserves its slot before the READ is sent
6.6        A written-back tile's rows are taken from its slot before the
           slot is freed
8.4        READ and write-backs leave from one in-order request queue
8.4        The responder is reset with ``rst_n``, and the grant delay
           exceeds the reset skew
=========  ==================================================================

The models leave out the following. The message model has one credit each
way instead of 8 and 31, one slot and two lines, the pipeline as one atomic
step per quad and an atomic refit, depth as a version number modulo 3, the
register side of the flush, the tag sweep, more than one reset and more than
six events in a run. The pipeline model has 16 lanes only, two rows per tile,
one sample per quad with depths 0 and 1 and the function LESS_EQUAL, no mask
queue back-pressure, the memory port as single steps, a refit of 2 cycles
with a free choice of its result, no flush or reset, and at most five quads in
a run and four in flight. The sizes keep each model under five minutes.

The pipeline model needs at most three replay entries, because a squash
takes the quads in H1, E0 and E1 and H0 is held until the buffer drains. The
five entries are set by the flow of one quad a cycle (section 6.3).

12.4 Sign-off
-------------

The installed ``signoff`` command judges the block from its configuration,
which includes the locked limits. It covers the testbench on RTL and
netlists, coverage, mutants, equivalence, clock-domain crossings, timing in
both modes, layout, DRC, LVS and static IR drop. ``make signoff`` rebuilds
the block from a clean checkout and runs it with the project's own scripts
below.

=================================  ==========================================
Script                             Checks
=================================  ==========================================
Scan shift simulation              A pattern through every one of the 16
                                   chains in ``shift``
Four-state reset simulation        No control output is unknown after reset,
                                   and at power-up, with both resets in
                                   seven orders and overlaps, no register
                                   access starts before the first request
                                   and CONTROL reads its reset value
                                   (Icarus, both ``LANES`` values)
Yield-rule check                   Padding kept and no shape on a reserved
                                   M7 track
Clock script                       Insertion delay, skew and non-leaf clock
                                   wire on M6 and M7, at each corner
Vt share                           SLVT at most 25% of cells
Utilization                        Cells, taps and macros over the L
Floorplan check                    Notch keep-out, pin sides, macro
                                   orientation, routing layers, scan flops
=================================  ==========================================

Every script is shown to fail once on a bad input, and a script that cannot
run fails.

12.5 RTL freeze
---------------

The RTL is frozen at commit 1ad1e20, the last change being the timing
changes of sections 3.1, 3.4, 6.3 and 6.7 (carry-save lane sums, the
registered replay read, local copies of wide selects and grants). At that
commit the bench passes with the figures of section 12.2, coverage reads
99.6% of lines and 98.9% of branches with no exclusion, and the mutants
are caught at 100% overall and 95% among control mutants, with the one
control survivor described in the project's run records. The outline of
section 10.1 was derived from this RTL's scan netlist.

A later RTL change needs a reason from a report, a review or a failing
test, named in its commit, and coverage runs in CI from freeze on. One such
change was made, at commit 0a9fb18: the settings unit synchronizes
``reg_rst_n`` on ``clk`` itself and starts no access in the cycle after the
core reset or while that copy is active (section 8.4, design review row
R37), found failing by the four-state reset simulation at power-up. It adds
one flop and leaves the outline, the pins and the macros as they were.

12.6 Releases
-------------

Release 1.0 is commit fc873ff, beside the RTL freeze at commit 1ad1e20: the
RTL is the frozen one, and the layout, the sign-off run and the hand-off
views are those of run 022, made by ``make signoff`` and ``make views`` from
a clean checkout of that commit. It met every target but the clock-pin
slew at TT.

Release 1.1 is commit 0613d1b, on the same RTL and outline. Its flow is that
of commit d39e73f, which adds the clock step and the tap balance of section
11.3 to the routed ECO, and the commit adds the hand-off views of that flow's
layout. The layout, the sign-off run and the views are those of run 026,
``make signoff`` from a clean checkout, which ended in SIGNOFF PASS.

Release 1.2 is commit 08ff018, on the same RTL, outline and flow, and
its layout, netlists and parasitics are those of release 1.1 byte for byte.
It replaces two hand-off views: the timing models, now written from the
routed block's paths with its derates inside and compared with the block on
every port bit, and the ``shift`` constraints of section 8.1, under which
OpenSTA times every register. Its release run is run 027, ``make signoff``
from a clean checkout, which ended in SIGNOFF PASS. The project's README
gives every figure of the release run, and the integration notes give the
block's data for chip integration.

Release 1.3 is commit 136ae08. It adds the 1.1 GHz grade of section 13
beside the 1.0 GHz grade, whose layout stays that of release 1.2 byte for
byte (run 031, from a clean checkout of commit e11b5a4; run 035 at the
release's flow, with every stage hash unchanged: SIGNOFF PASS). The grade's
layout and views are those of run 034, ``make GRADE=zrop_1100 signoff``
from a clean checkout with the routed fixes of section 13.7: it meets
timing at 909 ps and every layout, clock and own check, and its sign-off
leaves open only ``mutants`` and ``gatesim``, where the locked testbench
stops in its own stimulus at 0.909 ns (design review, row R34). The grade
is therefore released unsigned, with that item in ``signoff/pending``.

The layouts of runs 036 (1.0 GHz) and 037 (1.1 GHz) replace those of
release 1.3 for both grades. They carry the RTL change of section 12.5 and
were built by the flow of commit fd1b580 from a clean checkout with an
empty build folder. The testbench was copied in again from the lock, and
its range-case search no longer stops at 0.909 ns, so the grade's
``mutants`` and ``gatesim`` pass and ``signoff/pending`` is empty. Both
grades are signed off, and their hand-off views are those of these runs.

13 The 1.1 GHz grade
====================

13.1 Targets
------------

The 1.1 GHz grade is the RTL of section 12.5 in the frozen outline of
section 10.1, with the pin order and the 13 macros of release 1.2. Only the
core clock and the port budgets that follow it differ from the 1.0 GHz
grade. Every other target of section 1.1 holds unchanged and is measured
the same way. The port budgets are the same shares of the core period,
rounded up to a whole picosecond.

=========================  ==================  ==================
Target                     1.0 GHz (``zrop``)  1.1 GHz (``zrop_1100``)
=========================  ==================  ==================
``clk`` period at SS       1000 ps             909 ps
Quad input and scan ports  450 ps (45%)        410 ps
Pass-mask ports            400 ps (40%)        364 ps
Memory port                550 ps (55%)        500 ps
Register port              1.6 ns on 4 ns      1.6 ns on 4 ns
Reset and crossing bound   1000 ps             909 ps
=========================  ==================  ==================

The grade is a setting of the same flow (``make GRADE=zrop_1100``), with its
own sign-off configuration, design file, build folder and hand-off views.
The ``func`` constraints take the core period from the grade, and the
``shift`` constraints are shared, since scan shift stays at 100 MHz.

13.2 Release 1.2 at 909 ps
--------------------------

The routed database of release 1.2 (run 027) was timed at 909 ps by
sign-off's timing check, on its own extraction and with its derates, in
run 028. Hold is met in both modes at every corner, and the clock checks
pass. Setup at SS misses as listed below.

=================================  =============  ===========  ==========
Endpoints at SS in ``func``        Missing        WNS          TNS
=================================  =============  ===========  ==========
Registers, gates and macro pins    198 of 30,949  -83.0 ps     -6.063 ns
Outputs                            1 of 374       -25.8 ps     -0.026 ns
=================================  =============  ===========  ==========

The same routed database was timed with the project's path-class script on
sign-off's SS parasitics, read before the constraints as sign-off reads
them, and its placed, tree and global-route databases on placement
parasitics. The table gives the worst routed path of each class, and the
stage at which the class first misses 909 ps.

========================  ====  ========  ==========================================  ============
Class                     Miss  Worst     Worst routed path                           First miss
========================  ====  ========  ==========================================  ============
Lane adders               0     +34.4 ps  ``u_lanes`` stage-one half to a lane sum    never
Header read, tag compare  0     +304 ps   tag macro read to the tile sequencer        never
FIFO and bank select      0     +1.6 ps   read pointer to a FIFO data register        global route
Tile buffer to lanes      4     -9.2 ps   ``w_pending`` to a lane's plane select      global route
Slot and tile control     120   -83.0 ps  ``slot_used`` to a slot line's gate enable  placement
Memory port to header     22    -77.5 ps  ``beats_one`` to the H1 header state        placement
Macro pins                29    -63.7 ps  ``beats_one`` to a header macro address     placement
Pipe control to masks     17    -54.2 ps  ``row_select`` to the mask queue            global route
Ports                     2     -25.8 ps  core reset copy to ``mask_valid``           placement
Reset fan-out             5     -6.5 ps   core reset copy to the event counters       placement
========================  ====  ========  ==========================================  ============

The misses lie on control paths of the tile buffer, the memory port and
the pipe control, with 13 to 24 logic stages each, and not on the wide data
paths. The lane adders, the header read, the FIFO read and the
tile-buffer row read (+390 ps from the macro to ``row_q``) keep their
slack at 909 ps. One miss crosses the die: the core reset copy stands at
the bottom edge, and its path to ``mask_valid`` on the notch edge spends
328 ps of its 566 ps in two wire repeaters and a buffer on a long net.

13.3 SLVT budget
----------------

A cell lies on a short path at 909 ps when its output has a negative setup
slack, clock buffers and gates aside. In release 1.2 these are 1,486 cells
on routed wire (1,363 LVT and 123 RVT), 899 at placement, 1,809 after the
tree and 2,081 at global route on placement parasitics. The limit allows
25% of the 95,500 cells that the Vt check counts, 23,875, so all cells on
short paths together would take under 2.2%. Swapping the 1,486 routed
cells to SLVT, with no sizing, meets setup at SS on sign-off's parasitics
of release 1.2 (+1.6 ps, run 028).

SLVT is read only by the grade, and it is barred in every step but setup
repair. Both grades share the synthesized netlist, with logic on LVT and
flops on RVT, and placement repair, the tree, electrical repair and hold
repair keep to LVT and RVT. Setup repair after the tree, at global route
and in the routed ECO may swap or size cells to SLVT, where the timer finds
that it recovers slack. The sizes barred in every flavor (``*x1p*``,
``*xp*`` and ``DFFHQx4``) stay barred in SLVT. The footprints are equal, so
a swap moves no cell. Each of these steps prints its SLVT share and fails
over 10%, a sign that repair is spending SLVT on paths that need a
structural fix. The Vt check judges the final database against the 25%
limit.

13.4 Clock and hold
-------------------

The clock structure of section 11.3 is kept with LVT buffers and gates. Its
insertion (298.9 ps at SS) and skew (71.3 ps) are held to the same absolute
limits at both grades. Part of each miss of section 13.2 is clock skew
against the path. A slot line's clock gate is a leaf driver, clocked at its
tap, so its enable is checked 88 ps ahead of the flop that launches it in
the worst path. The memory-port paths capture 31 to 70 ps ahead of their
launch, because the memory-port flops sit on late leaves and the header and
slot registers on early ones. The grade keeps this skew and recovers the
paths in their logic, which has 13 to 24 stages. Shifting leaves for useful
skew is held back as a later step, because it moves the hold of every other
path through those leaves. An SLVT tree would shorten the insertion but
widen the spread between SS and FF and add hold buffers, so it is not used.
Port-register skew is held to 5% of the period, 45.4 ps, against 26.4 ps
measured.

Hold repair keeps its 10 ps margin at SS and FF, and hold buffers stay LVT
and RVT. An SLVT cell is faster at FF as well. The swapped logic lies on
paths that are long at SS, but a swapped launch flop also drives the next
scan input and its macro pins, which are the shortest hold paths. With all
1,486 short cells of release 1.2 at SLVT, hold at FF falls from 6.8 to
1.7 ps in ``func`` and from 6.3 to 1.7 ps in ``shift``, with 15 endpoints
under the 10 ps margin. Hold repair at global route and in the ECO mends
these. Release 1.2 holds 4,989 hold buffers, and the grade is expected to
add under 100.

13.5 Placement, tree and macros
-------------------------------

The grade keeps the floorplan, the macro placement, the pin order, the
power grid and the clock structure of release 1.2 unchanged, so the chip
floorplan and the notch do not move. The misses are control paths that
sizing and Vt repair can recover, the reset path to ``mask_valid`` among
them, and the row bus around the notch has over 300 ps of slack. The
synthesized netlist is that of the 1.0 GHz grade, because the flow's ABC
script does not read a delay target, and the first placement of the grade at 909 ps reads -3.5 ps of WNS at SS on LVT and RVT
alone (run 029).

13.6 Power
----------

The cells' switching power grows with the clock by about 10%, and the SLVT
cells add leakage. The static drop of release 1.2 (1.51% on VDD, 1.21% on
VSS) is expected to stay under 2%, against the 3% limit.

13.7 Routed fixes
-----------------

Two misses of the grade's first full run (run 030) lay in the routed
layout, not in its timing: five scan-enable pins of replay-buffer clock
gates 2.3 to 2.9 ps over the 320 ps slew limit at FF, at the far end of a
59-pin net that the ECO's electrical repair had buffered by its own wire
estimate, and one router V1 cut 20.6 nm corner to corner from a clock
gate's own V1, under the deck's 23 nm, which the kit's LEF (18 nm edge
spacing) does not give the router. The grade's flow ends with a routed-fix
stage (``make fix``, ``flow/route_fix.tcl``) after the timing ECO:

* it extracts the database and gives the far pins of each net with a load
  pin over the slew limit (those at least as near to the over-limit pins'
  centroid as to the driver) a BUFx4f at their centroid, with every other
  cell locked in legalization;
* it scans every V1 cut of the cells and the routed wires over the whole
  die and routes the net of each router cut under 23 nm corner to corner
  to another cut again, with a V1 keep-out 5 nm wider than the other cut on
  each side, removed once routed;
* it extracts again and counts both faults on its result.

The 1.0 GHz grade does not run the stage (``ROUTED_FIX = 0``): its layout
has neither fault, and its build's stage hashes are unchanged, so it keeps
release 1.2's layout. On run 030's database the stage added one buffer,
rerouted nine wires and kept setup at +1.3 ps and hold at +8.4 ps (run
033).
