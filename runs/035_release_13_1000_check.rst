.. ============================================================================
.. 035_release_13_1000_check.rst  The 1.0 GHz grade at the routed-fix commit
.. ============================================================================

=====================================================
Run 035: the 1.0 GHz grade at the routed-fix commits
=====================================================

Commits ac8575f and 3964dcf add the routed-fix stage, which only the
1.1 GHz grade runs, and change the Makefile that both grades read. Run 035
checks that the 1.0 GHz grade (``zrop``) is unchanged by them: ``make
signoff`` of commit 3964dcf in a checkout beside the specification's lock,
8 threads, whose build folder held a copy of run 031's results.

1 Stages
========

Every stage hash of the 1.0 GHz build (tech to final) was computed again at
the new commit and found equal to run 031's, so ``make`` ran no stage: the
layout, netlists and parasitics are run 031's, which are release 1.2's byte
for byte. The views, the whole sign-off and the own checks ran anew.

A first ``make signoff`` of commit ac8575f wrote the views from
``6_3_eco.odb`` instead of ``6_final.odb``, because that commit reused the
name ``FINAL_DB``, which the views' makefile gives the final database.
Sign-off's rebuilt check caught it: the committed pin order says "from
6_final.odb" and the rebuilt one "from 6_3_eco.odb" (``SIGNOFF FAIL zrop:
29 passed; failed: rebuilt``). Commit 3964dcf renamed the routed-fix
variable to ``ROUTED_DB``; the views were removed and built again.

2 Sign-off and own checks
=========================

The whole run of commit 3964dcf gave::

    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, faults

with the lock compared, the rebuilt check 10 of 10 on the views committed
in ``handoff/`` and the record check 18 of 18. Every own check passed:
floorplan and the 16 chains (901 to 902 flops a chain), yield rules, Vt
share, the clock at SS, TT and FF, scan shift through the 16 chains and the
four-state reset, with run 031's figures.

3 Release run
=============

``signoff run signoff/zrop.toml --release`` on the same layout at commit
3964dcf, in a folder of its own, was first stopped by the system's
out-of-memory handler after 19 checks had passed, while four other sign-off
runs and a CI run shared the machine; it gave no verdict. Run again beside
the two DRC draws of run 034 and the end of a CI run, it gave::

    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, faults
