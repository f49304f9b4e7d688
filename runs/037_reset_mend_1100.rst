.. ============================================================================
.. 037_reset_mend_1100.rst  1.1 GHz layout of the register-port reset mend
.. ============================================================================

=======================================================
Run 037: 1.1 GHz layout of the register-port reset mend
=======================================================

Run 037 is ``make GRADE=zrop_1100`` from a clean checkout with an empty
build folder, 8 threads, on the RTL of commit 0a9fb18 (design review, row
R37), beside run 036 in the same checkout and with the testbench copied
from the lock again, whose range-case search in ``test=functions`` now ends
in a fixed sweep of slopes when the random draws find no plane.

1 How the run went
==================

The run was started at commit 0a9fb18 and moved to commit fd1b580 after
the scan stage, as run 036 was. The first attempt of the ECO's timing step
was stopped during its detailed routing (18.5 GB) by the out-of-memory
handler, while two sign-off runs of run 036 ran beside it. The step was
run again from the same input with no sign-off run beside its routing, and
the sign-off runs were given a higher out-of-memory score. The flow then
took 138 minutes, not counting the stopped attempt.

Before any layout, ``signoff run signoff/zrop_1100.toml --only
lock,design,bench,coverage,mutants`` on the RTL passed the bench, all 16
items with ``test=functions`` among them, at 0.909 ns, and caught the
mutants with the one known control survivor. It failed only because
nothing failed any more under the pending row of ``mutants``, which was
removed, as was the row of ``gatesim`` before the sign-off run.

2 Flow
======

==========================  ==========  ==========  ====  ============
Stage                       Setup (ps)  Hold (ps)   SLVT  Hold buffers
==========================  ==========  ==========  ====  ============
Placement                   -4.0        20.0        0     .
Tree, repaired              -3.3        18.6, 9.2   250   3,839
Global route, repaired      -4.7        12.9, 2.1   266   160
Routed, before the ECO      -10.1       2.7, -7.4   266   .
ECO timing step             +3.2        27.9, 8.6   270   159
Routed fixes                +3.2        27.9, 8.6   270   .
==========================  ==========  ==========  ====  ============

Setup is at SS and hold at SS and FF, the last two rows on OpenRCX
parasitics of the routed database. The routed fixes found no load pin over
the slew limit and no V1 cut under 23 nm corner to corner over the whole
die, so the database passed through them unchanged::

    load pins over the slew limit before: 0
    V1 cuts under the corner spacing before: 0
    no fault found: the routed database passes unchanged

3 Sign-off
==========

After ``make GRADE=zrop_1100 -j3 views`` (every read-back passed) and
``make GRADE=zrop_1100 handoff``, the new models and constraints were
committed (commit 47783f1), and ``signoff run signoff/zrop_1100.toml
--record`` ran from commit e2cf032, with run 036's record run beside it::

    SIGNOFF PASS zrop_1100: 29 passed; not applicable: frozen, antenna,
      levels, faults, record
    figures: ... cell_area_um2=12859 wire_length_um=8.5773e+05
      power_mw=89.322 period_ns=0.909 setup_slack_ns=0.003219
      hold_slack_ns=0.008095 ...

Setup is +3.2 ps at SS (``u_pipe_ctrl/row_select[15]`` to the mask queue)
and hold +8.1 ps at FF (``mem_rsp_data[220]`` into the memory port's beat
register). ``mutants`` caught 30 of 30 and 19 of 20 control mutants (the
one known survivor), and ``gatesim`` passed all 24 items, both at
0.909 ns: the items that the locked testbench held open in runs 030 and
034 pass. ``electrical`` found no pin over its limit (worst slew 317.7 ps
at SS against 320 ps), ``drc`` no marker in its 124 sampled windows, and
the static drop on VDD is 1.60%. The figures went to runs/signoff.csv
(commit 87fc70e).

The own checks on the final database all passed: 16 chains of 901 to 902
flops, padding and reserved tracks, 0.3% SLVT (270 of 94,753 cells), the
clock at SS, TT and FF (insertion 294.0, 222.9 and 184.7 ps; skew 69.7,
55.0 and 48.1 ps; clock-pin slew 50.2 ps at TT; port registers within
25.3 ps against 45.5 ps; 92.9% of non-leaf clock wire on M6 and M7), scan
shift and the four-state reset.

``signoff run signoff/zrop_1100.toml --release`` then ran from commit
87fc70e, with run 036's release run and CI beside it::

    SIGNOFF PASS zrop_1100: 30 passed; not applicable: frozen, antenna,
      levels, faults


The layout is shown in ``037_final_layout.png``.
