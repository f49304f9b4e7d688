.. ============================================================================
.. 030_grade_first_full_run.rst  First full run of the 1.1 GHz grade
.. ============================================================================

============================================
Run 030: first full run of the 1.1 GHz grade
============================================

Run 030 is ``make GRADE=zrop_1100 signoff`` from a clean checkout of commit
e11b5a4 with an empty build folder, placed beside the specification's lock,
8 threads, beside run 031. It is the grade's first run after the plan's
review, with the review's fixes in. The flow took 105 minutes.

1 Flow
======

The grade's stages at SS in ``func`` follow, with hold at SS and FF and
the flow's own parasitics.

==========================  ==========  ==========  ====  ============
Stage                       Setup (ps)  Hold (ps)   SLVT  Hold buffers
==========================  ==========  ==========  ====  ============
Placement                   -3.5        20.0        0     .
Tree, repaired              -1.8        31.2, 8.7   162   4,741
Global route, repaired      -10.6       27.7, 3.5   194   180
Routed, before the ECO      -15.2       14.7, -9.1  194   .
ECO timing step             +1.3        25.8, 8.4   193   88
==========================  ==========  ==========  ====  ============

Global routing ended with no overflow and detailed routing with no
violation. The clock step split 15 leaf drivers (12 in release 1.2), and
the timing step sized one tap to bring the skew at SS from 80.6 to
74.1 ps. The grade holds 5,009 hold buffers against release 1.2's 4,989.
Setup repair used SLVT on 193 of 95,510 cells (0.2%).

2 Sign-off
==========

The whole run gave::

    SIGNOFF FAIL zrop_1100 (not signed off): 24 passed; failed: mutants, gatesim,
      drc, electrical, record; open: rebuilt; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=89.352 period_ns=0.909 setup_slack_ns=0.001277
      hold_slack_ns=0.008398 ...

Timing closes at 909 ps: setup +1.3 ps at SS, hold +8.4 ps at FF, in both
modes at every corner. The clock checks pass (skew 70.8 ps, latency
259.3 ps, port-register skew 27.3 ps, clock-pin slew 59.3 ps at TT), and so
do the constraint, layout, LVS, routing, power and IR checks (1.60% on VDD
at 89.4 mW). The failures have four causes.

* ``mutants`` and ``gatesim``: the locked testbench's ``test=functions``
  stops in its own stimulus, before any output is compared::

      ERROR cycle 66847: no plane found that leaves the range at sample 11 alone

  Its range-case search draws 20,000 random planes and gives up. The run
  on the RTL passes at 0.909 ns, while the runs on the RTL as Yosys reads
  it and on both netlists fail. The same run on the RTL was repeated at
  other periods, with the result below, so the stop depends on the random
  stream and not on the design.

  ==========  ===========================================================
  Period      ``test=functions`` on the RTL, seed 1
  ==========  ===========================================================
  0.8 ns      stops, sample 11
  0.9 ns      stops, sample 13
  0.909 ns    passes
  0.95 ns     stops, sample 11
  1.0 ns      passes
  1.1 ns      stops, sample 13
  ==========  ===========================================================

  The testbench is locked, so the fix, a search that always finds the
  plane, is a change to the lock. Both checks stay in ``signoff/pending``.
* ``electrical``: five scan-enable pins of replay-buffer clock gates read
  322.9 ps of edge at FF, against 320 ps. The ECO's electrical repair had
  put a BUFx24 on their net, and the pins read 2.9 ps over at FF while
  they are within the limit at SS.
* ``drc``: one V1.S.2 marker (corner-to-corner V1 spacing) at (152.12,
  95.75) um. It lies between the router's VIA12 on the CLK pin of the split
  clock-gate copy ``u_replay_buffer/g_entry[0].u_gate/u_icg_copy8_split``
  (152.100 to 152.118, 95.760 to 95.778 um in the GDS) and a V1 inside the
  ICGx8DC cell's own layout (152.128 to 152.146, 95.724 to 95.742 um),
  about 20.6 nm apart corner to corner against 23 nm. The cell's LEF gives
  the router no such cut, so the router cannot see the rule there.
* ``record`` has no row of the grade yet, and ``rebuilt`` had no committed
  views, since this run built the grade's first.

3 Views and own checks
======================

Every view was built and read back: the LEF abstract and the pin order are
equal to the 1.0 GHz grade's, the models lie 0.00 to 0.01 ps on the
pessimistic side of the block at SS, TT and FF, and OpenSTA times every
register under the hand-off SDC in both modes (setup +1.3 ps at SS in
``func``). The small views were committed in ``handoff/zrop_1100``.

Every own check passed: floorplan with the 16 chains (52.1% over the L,
901 to 902 flops a chain), yield rules, Vt share (0.2% SLVT), the clock at
SS, TT and FF (301.3 ps insertion and 74.2 ps skew at SS, 59.3 ps
clock-pin slew at TT, port registers within 27.3 ps against 45.5 ps), scan
shift through the 16 chains and the four-state reset.

The layout is shown in ``030_final_layout.png``.

4 Record run
============

After the views were committed, ``signoff run --record`` ran alone on the
same layout, from the same checkout moved on to commit e3476b3 (views,
pending rows and documents only). It wrote the grade's 16 figures to
``runs/signoff.csv`` and gave::

    SIGNOFF FAIL zrop_1100 (not signed off): 25 passed; failed: record;
      open: mutants, gatesim, drc, electrical; not applicable: frozen, antenna, levels, faults
    fail pending/*: nothing fails under the pending row zrop_1100:record: remove the row

The rebuilt check found the 10 committed views equal to those built. The
one failure is the pending row that named the missing record, which the
run itself filled and which was then removed. A whole sign-off run of
commit 7613d08 on the same layout gave::

    SIGNOFF OPEN zrop_1100 (not signed off): 26 passed; open: mutants, gatesim, drc,
      electrical; not applicable: frozen, antenna, levels, faults

5 What follows
==============

A second timing round of the ECO was tried on this layout for the slew
miss (run 032) and left it unchanged. The V1.S.2 marker needs the CLK pin
of that copy reached away from the cell's internal cut, for example by
moving the copy a site so that the router takes another access point, and
the testbench stop needs a change in the lock.
