.. ============================================================================
.. 028_release_12_at_909ps.rst  Release 1.2's layout timed at 909 ps
.. ============================================================================

====================================
Run 028: release 1.2 timed at 909 ps
====================================

Run 028 times the routed database of release 1.2 (run 027) at the core
period of the 1.1 GHz grade, to size the grade's plan (specification,
section 13). Nothing was built. Sign-off's timing checks ran on the final
database under the grade's configuration (``signoff run
signoff/zrop_1100.toml --only slack,clocks,electrical,sdc,constrained``),
with its own extraction, both modes and the three corners. The project's
path-class script (``scripts/path_classes.tcl``) then sorted the endpoints
within 100 ps of missing at SS, on sign-off's SS parasitics for the routed
database and on placement parasitics for the placed, tree and global-route
databases of run 027. The figures below are from the script as committed
after the plan's review, which reads the parasitics before the constraints
and leaves clock drivers out of the cell count (review rows R27 and R32).

1 Sign-off at 909 ps
====================

Setup at SS in ``func`` is the only miss. Hold, the clock checks, the
electrical checks, the constraint checks and every corner of ``shift``
pass::

    FAIL  slack        34 of 36 items passed, 306 s
      fail setup/func/SS: -0.082979 ns (at least 0), u_tile_buffer/slot_used[31]$_SDFF_PP0_/QN
        to u_tile_buffer/g_slot_line[62].u_gate/u_icg/ENA; 198 of 30949 endpoints miss, by 6.063 ns in all
      fail output_setup/func/SS: -0.025761 ns (at least 0), u_core_reset_sync/stage2_q$_DFF_P_/QN
        to mask_valid; 1 of 374 endpoints miss, by 0.02576 ns in all
    PASS  clocks       16 of 16 items passed, 962 s
    figures: period_ns=0.909 setup_slack_ns=-0.082979 hold_slack_ns=0.006314 timed_endpoints=63049

In the worst path the slot line's clock gate is clocked at its tap
(161.1 ps after the edge) and the launching flop at its leaf (248.9 ps),
so 88 ps of skew counts against the path. The memory-port paths to the
header state and the free count capture 31 and 70 ps ahead of their launch.

2 Path classes
==============

The script's counts at SS follow, by stage. Stages before the route use
placement parasitics and, from the tree on, propagated clocks.

==================  =========  =========  ============  ==========
Stage               Missing    WNS (ps)   TNS (ns)      Cells short
==================  =========  =========  ============  ==========
Placement           136        -74.1      -4.53         899
Tree                295        -148.8     -16.97        1,809
Global route        315        -119.0     -13.11        2,081
Routed              199        -83.0      -6.09         1,486
==================  =========  =========  ============  ==========

A cell counts as short when the worst setup slack at one of its outputs is
negative and it drives no clock net. On the routed database they are 1,363
LVT and 123 RVT cells.

By class on the routed database, the worst path and its count of missing
endpoints follow. The first miss is the earliest stage database above on
which the class misses.

==============================  =======  =========  ============
Class                           Missing  Worst      First miss
==============================  =======  =========  ============
Slot and tile control           120      -83.0 ps   placement
Memory port to header state     22       -77.5 ps   placement
Macro pins (header write)       29       -63.7 ps   placement
Pipe control to mask queue      17       -54.2 ps   global route
Ports                           2        -25.8 ps   placement
Tile buffer to lanes (control)  4        -9.2 ps    global route
Reset fan-out                   5        -6.5 ps    placement
FIFO and bank select            0        +1.6 ps    global route
Lane adders                     0        +34.4 ps   never
Tile-buffer row read            0        +390.2 ps  never
Header read and tag compare     0        +304.2 ps  never
==============================  =======  =========  ============

3 Crossing hold at 909 ps
=========================

The flow repairs the hold of ``shift``'s crossings by taking ``func``'s
hold exception off between ``clk`` and ``reg_clk``. At 909 and 4000 ps the
clocks have no common period, and OpenSTA warns (STA-1010) and checks hold
on their common edge at 0. On release 1.2's database the three worst
crossing hold paths at SS read the same at 1000 and 909 ps (14.93, 52.83
and 59.68 ps into ``reg_clk``, 64.70 ps and more into ``clk``), so the
flow's repair covers the same paths at both grades.

4 SLVT trial
============

During the plan's review the 1,486 short cells of the routed database were
swapped to their SLVT twins in a scratch session, with no sizing, and timed
on sign-off's parasitics. Setup at SS is then met (+1.6 ps, no endpoint
missing). Hold at FF falls from 6.8 to 1.7 ps in ``func`` and from 6.3 to
1.7 ps in ``shift``, with 15 and 16 endpoints under the 10 ps margin,
because 115 of the swapped cells are scan flops whose outputs also drive the
next scan input.

5 What follows
==============

The misses are control paths of 13 to 24 stages inside three units, and
under 2,200 cells lie on them at any stage, against a 25% SLVT budget of
about 23,900 cells. The plan therefore keeps the floorplan, macros and
clock tree, and lets setup repair after the tree, at global route and in
the routed ECO swap cells to SLVT (specification, section 13).
