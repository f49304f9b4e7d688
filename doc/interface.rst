.. ============================================================================
.. interface.rst  ZROP ports, words, protocols and registers
.. ============================================================================

==================
ZROP interface
==================

1 Overview
==========

ZROP receives 4x multisample quads whose pixel shader exports depth, tests
every covered sample against a 24-bit depth buffer held in tiles of 4x4
pixels, returns a pass mask for each quad in arrival order and writes the
passing samples back. Tiles are kept in an internal header cache, either
compressed as up to two planes or expanded into the tile buffer, and move to
and from the backend's depth cache over a credit-based memory port. Settings
and commands arrive on a register port in its own clock domain.

Everything in this document is observable at the ports. Results are defined
as if the quads were processed one at a time in their order of acceptance.
The internal pipeline, its hazards and its timing are described in the
specification.

2 Ports
=======

2.1 Port list
-------------

The ports of module ``zrop`` are listed below. Directions are seen from
ZROP. Every port except the clocks and the two reset inputs is sampled or
driven on the rising edge of the clock in the last column.

==================  ====  =====  ========  ===================================
Port                Dir   Width  Clock     Function
==================  ====  =====  ========  ===================================
``clk``             in    1      .         Core clock, 1.0 GHz
``rst_n``           in    1      async     Core reset, active low
``quad_valid``      in    1      clk       Quad word is valid
``quad_ready``      out   1      clk       ZROP accepts a quad word
``quad_data``       in    576    clk       Quad word (section 3.1)
``mask_valid``      out   1      clk       Mask word is valid
``mask_ready``      in    1      clk       Receiver accepts a mask word
``mask_data``       out   40     clk       Mask word (section 3.3)
``mem_req_valid``   out   1      clk       Request beat is valid
``mem_req_op``      out   2      clk       Request operation (section 4.1)
``mem_req_tile``    out   22     clk       Tile address of the request
``mem_req_last``    out   1      clk       Last beat of the request
``mem_req_data``    out   256    clk       Request beat data
``mem_req_credit``  in    1      clk       One request-beat credit returned
``mem_rsp_valid``   in    1      clk       Response beat is valid
``mem_rsp_last``    in    1      clk       Last beat of the response
``mem_rsp_data``    in    256    clk       Response beat data
``mem_rsp_credit``  out   1      clk       One response-beat credit returned
``reg_clk``         in    1      .         Register port clock, at most 250 MHz
``reg_rst_n``       in    1      async     Register port reset, active low
``reg_req``         in    1      reg_clk   Access request, four-phase
``reg_write``       in    1      reg_clk   1 for a write, 0 for a read
``reg_addr``        in    8      reg_clk   Byte address (section 6)
``reg_wdata``       in    32     reg_clk   Write data
``reg_ack``         out   1      reg_clk   Access acknowledge, four-phase
``reg_rdata``       out   32     reg_clk   Read data, valid while ``reg_ack``
``scan_en``         in    1      static    Scan shift enable, 0 in operation
``scan_in``         in    16     clk       Scan chain inputs
``scan_out``        out   16     clk       Scan chain outputs
==================  ====  =====  ========  ===================================

``scan_en`` is held at 0 in operation. While it is 1, every clock gate is
open and every SRAM is disabled. The chains are defined by the netlist.

2.2 Quad and mask handshakes
----------------------------

Both links are valid/ready. A word moves in a cycle in which valid and ready
are both 1 at the rising edge. Once ``mask_valid`` is 1, it stays 1 and
``mask_data`` stays unchanged until the word moves. ``quad_valid`` may fall
without a transfer. ``quad_ready`` does not depend combinationally on
``quad_valid``.

``quad_ready`` is 0 while the core reset is active, during the tag sweep that
follows it (256 cycles, section 7.1), and while a register access that needs
the pipeline drained is in progress (section 5.3). For such an access, the
last quad can be taken at the fourth ``clk`` edge after the ``reg_clk`` edge
that samples ``reg_req`` at 1, and ``quad_ready`` stays 0 after ``reg_ack``
rises until the third ``clk`` edge after the ``reg_clk`` edge that samples
``reg_req`` at 0; each is one ``clk`` cycle later where a synchronizer takes
a cycle more. It is otherwise 1 whenever
the quad FIFO has a free entry for the word, whatever the state of
``mask_ready``.

3 Words
=======

3.1 Quad word
-------------

A quad is 2x2 pixels with four samples each. Within a quad, pixel ``p`` is
at column ``p % 2`` and row ``p / 2``, and sample index ``i = 4p + s`` names
sample ``s`` of pixel ``p``. The fields of ``quad_data`` are given below.

===============  ==========  ===============================================
Field            Bits        Meaning
===============  ==========  ===============================================
depth[i]         32i+31:32i  FP32 depth of sample i, i = 0 to 15
coverage         527:512     Bit i set when sample i is covered
quad_x           528         Quad column within the tile, 0 or 1
quad_y           529         Quad row within the tile, 0 or 1
tile             551:530     Tile address
tag              575:552     Opaque tag, returned with the mask
===============  ==========  ===============================================

The tile address selects one of 4,194,304 tiles. Its low 8 bits select the
header-cache line, so tiles whose addresses differ only above bit 7 share a
line.

3.2 Depth conversion
--------------------

Each FP32 depth ``f`` is converted to a 24-bit unsigned depth ``d`` by

    d = RNE( clamp(f, 0, 1) x 16,777,215 )

where RNE rounds the exact product to the nearest integer, ties to even.
The product is exact, not rounded to FP32 first. A NaN and any negative
value, -0 included, give 0. A value above 1, +infinity included, gives
16,777,215. Subnormal inputs are taken at their exact value (all give 0).

3.3 Mask word
-------------

The mask word carries the pass mask of one quad and the quad's tag. Masks
leave in the order in which their quads were accepted, one for every quad.

=========  ======  ========================================================
Field      Bits    Meaning
=========  ======  ========================================================
pass       15:0    Bit i set when sample i is covered and passes the test
tag        39:16   The quad's tag
=========  ======  ========================================================

3.4 Depth test and write
------------------------

For each covered sample, the converted depth ``d`` is compared with the
stored depth ``z`` of that sample by the depth function of the CONTROL
register. The functions follow the usual encoding.

=====  ==============  ======================
Code   Function        Sample passes when
=====  ==============  ======================
0      NEVER           never
1      LESS            d < z
2      EQUAL           d = z
3      LESS_EQUAL      d <= z
4      GREATER         d > z
5      NOT_EQUAL       d != z
6      GREATER_EQUAL   d >= z
7      ALWAYS          always
=====  ==============  ======================

When the depth write enable is set, every passing sample stores ``d``. An
uncovered or failing sample keeps ``z``. A quad changes its tile when the
write enable is set and at least one passing sample has ``d != z``.

3.5 Sample positions and tile rows
----------------------------------

A tile holds four quads as four rows, row ``r = 2 quad_y + quad_x``, each row
being the 16 samples of one quad. Sample ``i`` of row ``r`` is sample
``16r + i`` of the tile. Positions within the tile are in units of 1/16
pixel, so a tile spans 0 to 63 in x and y. Pixel ``p`` of row ``r`` lies at
pixel column ``px = 2 quad_x + p % 2`` and pixel row ``py = 2 quad_y + p / 2``
of the tile, and sample ``s`` of it at

    x = 16 px + 8 + ox(s),    y = 16 py + 8 + oy(s)

with the standard 4x offsets below (y grows downward).

======  =====  =====
Sample  ox     oy
======  =====  =====
0       -2     -6
1       6      -2
2       -6     2
3       2      6
======  =====  =====

3.6 Tile header
---------------

A tile is described by a 256-bit header, which is also the first beat of
every tile on the memory port. A compressed tile holds two planes and a
select mask. Sample ``k`` of the tile uses plane ``select[k]``. A plane
gives the depth at ``(x, y)`` as

    z = (C + A x + B y + 16) >> 5

in exact two's-complement arithmetic, with an arithmetic shift. A header
describes a valid tile only when this value lies in 0 to 16,777,215 for
every sample. ZROP never writes any other, and a header received from memory
must be valid.

=========  ========  ======================================================
Field      Bits      Meaning
=========  ========  ======================================================
select     63:0      Bit k selects plane 1 for tile sample k
C0         99:64     Plane 0 constant, signed
A0         127:100   Plane 0 x slope, signed
B0         155:128   Plane 0 y slope, signed
C1         191:156   Plane 1 constant, signed
A1         219:192   Plane 1 x slope, signed
B1         247:220   Plane 1 y slope, signed
format     249:248   0 compressed, 1 expanded; 2 and 3 are never used
reserved   255:250   0 when sent by ZROP, ignored when received
=========  ========  ======================================================

For an expanded tile (format 1) the depth of every sample is carried in the
data beats that follow the header, and the plane and select fields are
ignored on receipt. ZROP sends them as zero.

4 Memory port
=============

4.1 Requests
------------

A request is one or more beats on ``mem_req_*``. The beats of a request are
never interleaved with those of another request, and idle cycles may lie
between them. ``mem_req_op`` and ``mem_req_tile``
are constant over a request, ``mem_req_last`` marks its final beat, and each
beat uses one request credit (section 4.3).

====  ===========  =====  =================================================
Op    Name         Beats  Data
====  ===========  =====  =================================================
0     READ         1      Zero; asks for the tile's header and data
1     WRITE_HDR    1      A compressed tile's header (format 0)
2     WRITE_TILE   7      An expanded tile: its header (format 1), then
                          the six beats of its samples
3     .            .      Never sent
====  ===========  =====  =================================================

An expanded tile's 1,536 bits of samples are the four rows in order, row
``r`` at bits ``384r + 383 : 384r`` and sample ``i`` of a row at bits
``24i + 23 : 24i`` of the row. Beat ``b`` of the six carries bits
``256b + 255 : 256b``.

ZROP writes a tile back only when it is dirty, that is when a quad changed it
since it was read. A clean tile is dropped without a request. A write-back
of a tile is always sent before a later READ of the same tile.

4.2 Responses
-------------

Each READ gets one response, in request order. A response is the tile's
header with ``mem_rsp_last`` set if the format is 0, or the header and six
data beats, ``mem_rsp_last`` on the seventh, if the format is 1. The data
beats are laid out as in section 4.1. The responder returns the most recent
content written for the tile, or its initial content if none was written.

4.3 Credits
-----------

Neither direction has a ready signal. A beat may be sent only against a
credit that the receiver has granted by a one-cycle pulse on its credit
output, one credit a pulse.

=========================  ================================================
Rule                       Value
=========================  ================================================
Response credits that      8 beats, the depth of its response buffer;
ZROP grants after reset    one more for each beat it frees
Request credits            Granted by the responder, at most 31
                           outstanding; ZROP counts up to 31
Grant delay after reset    Each end counts credit pulses from its first
                           cycle out of reset, and sends its first credit
                           pulse no earlier than 16 cycles after that
=========================  ================================================

The responder shares ``rst_n`` with ZROP (section 7.1). The grant delay
covers a difference of up to 15 cycles between the two ends in leaving
reset, so no pulse is lost.

5 Register port
===============

5.1 Handshake
-------------

An access is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid and holds
them until it sees ``reg_ack``. ZROP raises ``reg_ack`` when the access is
done, with ``reg_rdata`` valid for a read (0 for a write). The requester then
lowers ``reg_req``, and ZROP lowers ``reg_ack``. A new access starts only
after ``reg_ack`` has fallen. The access is carried out on ``clk``, so an
access takes at least a few cycles of each clock, and a write that drains
the pipeline or flushes the cache takes as long as that work.

5.2 Register map
----------------

Addresses are byte addresses of 32-bit registers. A read of COMMAND or of an
unmapped address returns 0, a write to an unmapped address or to a read-only
register is acknowledged and has no effect, and address bits 1:0 are
ignored.

=======  ===========  ======  ===========  ==================================
Address  Name         Access  Reset        Function
=======  ===========  ======  ===========  ==================================
0x00     CONTROL      RW      0x0000_0009  Depth function and write enable
0x04     COMMAND      WO      .            Flush command
0x08     STATUS       RO      .            Sweep done and idle
0x0C     QUAD_COUNT   RO      0            Masks sent, modulo 2^32
0x10     REFIT_COUNT  RO      0            Refit loops started, modulo 2^32
0x14     MISS_COUNT   RO      0            Header misses, modulo 2^32
0x18     ID           RO      0x5A52_4F50  Block identifier
=======  ===========  ======  ===========  ==================================

The fields of the registers with more than one field follow.

=========  =====  =========================================================
Register   Bits   Field
=========  =====  =========================================================
CONTROL    2:0    Depth function (section 3.4), reset 1 (LESS)
CONTROL    3      Depth write enable, reset 1
CONTROL    31:4   Read as 0
COMMAND    0      Write 1 to flush; a write of 0 does nothing
STATUS     0      The tag sweep after the core reset has ended
STATUS     1      Idle: the tag sweep has ended, no accepted quad without
                  its mask, no refit, eviction, fill or write-back in
                  progress and no request beat waiting
=========  =====  =========================================================

The counters and CONTROL are cleared by the core reset only. QUAD_COUNT
counts mask words as they move on the mask port. REFIT_COUNT counts refit
loops, which are internal and serve only as a statistic; a test may read
it. MISS_COUNT counts READ requests sent.

5.3 Settings order
------------------

A write to CONTROL applies exactly to the quads accepted after its
acknowledge. ZROP lowers ``quad_ready``, waits until every quad already
accepted has left its mask and its effect on the tiles is complete, updates
CONTROL and then acknowledges. Quads accepted before the write keep the old
setting, whatever misses or refits they meet.

A write of 1 to COMMAND flushes the header cache: ZROP lowers
``quad_ready``, drains the accepted quads as for CONTROL, writes back every
dirty tile (compressed as WRITE_HDR, expanded as WRITE_TILE), invalidates
every line, and acknowledges once the last beat of the last write-back has
been sent on ``mem_req_*``. After the acknowledge, every tile that any quad
changed is held by the responder, and the next quad on any tile misses.

A read has no effect on the quad flow and sees the registers as they are
when it is carried out on ``clk``.

6 Ordering and collisions
=========================

6.1 Quads
---------

The outcome of every collision between quads is that of processing them one
at a time in order of acceptance. The cases below are those that the
pipeline resolves internally, and each has this outcome.

==========================================  ===============================
Case                                        Outcome
==========================================  ===============================
Two quads on one tile, same row, back to    The second is tested against
back                                        the first's written depth
Two quads on one tile, different rows       Each is tested against its own
                                            row as the older left it
A quad on a tile whose refit is running     Tested after the refit, on its
                                            result
Two tiles on one header line, the first     The second misses, the first
being changed when the second arrives       is written back with the
                                            change if it is dirty, then the
                                            second is read
A quad on a tile that is being evicted      Tested on the tile's data after
                                            it is read again; no write is
                                            lost
A quad behind a miss                        Waits; masks stay in order
==========================================  ===============================

The timing of memory requests, refits and evictions is free, within the
rules of section 4. Requests for a tile are in program order: a READ of a
tile always returns the last write-back of it.

6.2 Register accesses against traffic
-------------------------------------

A CONTROL write or a flush is ordered against the quads as in section 5.3. A
read of a counter in mid-traffic returns a value between the counts before
and after the access, with no further guarantee. A register access never
changes a mask or a depth.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asynchronous and is synchronized to ``clk`` by two stages. It
must be held low for at least 4 cycles of ``clk``. The core is in reset from
the second rising edge of ``clk`` after ``rst_n`` falls until the second
rising edge after it rises.

While the core is in reset, ``quad_ready``, ``mask_valid``,
``mem_req_valid`` and ``mem_rsp_credit`` are 0. ``quad_ready`` stays 0 for the
tag sweep of 256 cycles after the reset, and the first response credit
follows the grant delay of section 4.3.
The reset discards every accepted quad whose mask has not moved, every
tile in the header cache (dirty ones too, without a write-back), every
request beat not yet sent, and both credit counts. It returns CONTROL and the
counters to their reset values. Response beats that arrive while the core is
in reset are dropped. A core reset soon after a flush acknowledge discards
the write-backs that the responder has not yet taken, because the responder
is reset with it. The responder is reset by ``rst_n`` as well and
discards its own queues, so after the reset both ends grant credits again
from zero (section 4.3).

A register access in progress when the core reset is applied is not lost.
Unless it had already been carried out on ``clk``, it completes after the
reset ends, against the reset state of CONTROL and the counters. A write
acknowledged within 4 cycles of ``reg_clk`` after the core reset takes effect
may have been carried out just before it, so CONTROL then holds either the
written value or its reset value. STATUS reads bit 0 as 0 until the sweep
ends.

At power-up both resets must be applied. The core reset alone does not
initialize the register port.

7.2 Register port reset
-----------------------

``reg_rst_n`` is asynchronous and is synchronized to ``reg_clk`` by two
stages. It must be held low for at least 4 cycles of ``reg_clk``. The
register port is in reset from the second rising edge of ``reg_clk`` after
``reg_rst_n`` falls until the second rising edge after it rises. While it is
in reset, ``reg_ack`` is 0 and a request is not accepted.

The register-port reset alone abandons the access in flight. A write that
had already reached ``clk`` may take effect or not; the outcome is free. A
read returns nothing. The quad flow, the memory port and the registers are
not affected. A request raised from the first cycle after the reset ends is
accepted and completes normally, after the core side has finished any access
that the reset abandoned. The requester may lower ``reg_req`` while
``reg_rst_n`` is low. A request still high when the reset ends is a new
access.

7.3 Both resets
---------------

Both resets together, in either order and with any overlap, give the state of
both sections above. Each reset may start in any cycle of an access, of a
quad transfer or of a memory burst. Applied together at power-up, from any
state, they leave no register access to be carried out: CONTROL holds its
reset value, and the first access requested after them is the first that is
carried out, acknowledged as in section 5.1.
