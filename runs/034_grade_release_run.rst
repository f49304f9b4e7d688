.. ============================================================================
.. 034_grade_release_run.rst  Release run of the 1.1 GHz grade
.. ============================================================================

==========================================
Run 034: release run of the 1.1 GHz grade
==========================================

Run 034 is ``make GRADE=zrop_1100 signoff`` from a clean checkout with an
empty build folder, placed beside the specification's lock, 8 threads,
with the routed fixes of run 033 in the flow. It is the grade's release run
for release 1.3.

1 How the run went
==================

The checkout was cloned at commit c7f6b47 and built through the clock step
of the ECO (``make GRADE=zrop_1100 clock-eco``, 84 minutes) while the
routed-fix stage was written and tried (run 033). It was then moved to
commit ac8575f, which adds that stage and changes no input of the earlier
stages: their hashes compared equal and none of them ran again. ``make
GRADE=zrop_1100 signoff`` went on from the timing step of the ECO.

The make process was stopped once during the routed-fix stage, to take
commit 3964dcf (a variable of ac8575f had taken the name under which the
views read the final database, see run 035). Make removed the stage's
database, which the stage had just written, as the target of an
interrupted recipe, so the stage ran again in full from the same input
(1,826 s). Its database is byte for byte that of the repeat of run 033 on 6
threads.

The databases through ``6_3_eco.odb`` are byte for byte those of run 030,
except the placed and repaired ones, which differ in a few orientations as
in run 029 and wash out by global routing.

2 Flow
======

==========================  ==========  ==========  ====  ============
Stage                       Setup (ps)  Hold (ps)   SLVT  Hold buffers
==========================  ==========  ==========  ====  ============
Placement                   -3.5        20.0        0     .
Tree, repaired              -1.8        31.2, 8.7   162   4,741
Global route, repaired      -10.6       27.7, 3.5   194   180
Routed, before the ECO      -15.2       14.7, -9.1  194   .
ECO timing step             +1.3        25.8, 8.4   193   88
Routed fixes                +1.3        25.8, 8.4   193   .
==========================  ==========  ==========  ====  ============

The routed fixes found five load pins over the slew limit, all on the
scan-enable net ``net7985``, and one router V1 cut 20.6 nm corner to corner
from the CLK pin's own V1 of ``u_replay_buffer/g_entry[0].u_gate/
u_icg_copy8_split``. They gave 14 of the net's 59 pins a BUFx4f at
(173.28, 127.48) um and routed 53 opened nets again with one V1 keep-out
(9 wires changed, 1 new, no router violation); after them the stage counted
no load pin over the limit and no V1 pair under 23 nm over the whole die.

3 Sign-off
==========

The whole run gave::

    SIGNOFF FAIL zrop_1100 (not signed off): 27 passed; failed: rebuilt;
      open: mutants, gatesim; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=89.352 period_ns=0.909 setup_slack_ns=0.001277
      hold_slack_ns=0.008398 ...

``electrical`` (13 of 13) and ``drc`` (clean on its 124 sampled windows)
now pass. ``rebuilt`` found the six timing models moved against those of
run 030 by hundredths of a picosecond on most arcs and by up to 1 ps on
``scan_in[9]``, because the rerouted clock net shifts a few arrivals; the
LEF abstract, the constraints and the pin order were equal. The models were
committed from this run (``make GRADE=zrop_1100 handoff``, commit 136ae08).
``mutants`` and ``gatesim`` stay open on the locked testbench's stop at
0.909 ns (review row R34), as in run 030.

The DRC deck was also run on two other draws of its windows
(``--only drc --seed 2`` and ``--seed 3``, each in a folder of its own):
both passed, with no marker in their sampled windows. These draws are a
review beside the sign-off run, not part of it.

Every own check passed: floorplan and the 16 chains (52.1% over the L,
901 to 902 flops a chain), yield rules (padding, reserved M7 tracks,
trunk spacing), Vt share (0.2% SLVT, 193 of 95,511 cells), the clock at SS,
TT and FF (insertion 301.3, 230.1 and 191.6 ps; skew 74.2, 60.1 and
53.2 ps; clock-pin slew 59.3 ps at TT; port registers within 27.3 ps
against 45.5 ps; 93.2% of non-leaf clock wire on M6 and M7), scan shift
through the 16 chains and the four-state reset. Every view was built and
read back.

4 Record and release runs
=========================

After the models were committed, ``signoff run signoff/zrop_1100.toml
--record`` ran alone on the same layout from commit 136ae08, and ``signoff
run signoff/zrop_1100.toml --release`` beside it in a folder of its own:

::

    --record:  SIGNOFF OPEN zrop_1100 (not signed off): 27 passed; open: mutants,
               gatesim; not applicable: frozen, antenna, levels, faults, record
    --release: SIGNOFF FAIL zrop_1100 (not signed off): 28 passed; failed: mutants,
               gatesim; not applicable: frozen, antenna, levels, faults

The record run found the 10 committed views equal to those built (rebuilt
10 of 10) and wrote the grade's 16 figures to ``runs/signoff.csv`` in place
of run 030's: cell area 12,919.8 um2, power 89.35 mW, wire length
864,811 um, setup +1.3 ps and hold +8.4 ps. Its report gives 1.60% of
static drop on VDD and no DRC marker in the sampled windows. Under the
release bars an open item fails, so the release run fails on the two
checks that the locked testbench holds open; every other check passed.

The layout is shown in ``034_final_layout.png``.
