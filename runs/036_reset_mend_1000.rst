.. ============================================================================
.. 036_reset_mend_1000.rst  1.0 GHz layout of the register-port reset mend
.. ============================================================================

=======================================================
Run 036: 1.0 GHz layout of the register-port reset mend
=======================================================

Run 036 is the 1.0 GHz grade's flow from a clean checkout with an empty
build folder, 8 threads, on the RTL of commit 0a9fb18, in which the
settings unit synchronizes ``reg_rst_n`` on ``clk`` itself and starts no
access in the cycle after the core reset or while that copy is active
(design review, row R37). Every stage ran, since the synthesized netlist
changed. Run 037, the 1.1 GHz grade, ran beside it in the same checkout.

1 The fault and the mend
========================

The four-state reset simulation was given power-up cases, in which both
resets start high from unknown state, fall and rise at their own times on
clocks of given period and phase, and a read of CONTROL follows. A probe of
the settings unit's start signal fails a case if an access starts, or may
start (unknown), before the first request. On the RTL of commit c060834
the probe fired from the first cycle after the core reset until the
register-port reset's copy reached ``clk``:

::

    together:     22000 ps: an access starts on clk (start x) before any was requested
                  ... 25000 ps (4 cycles)
    late_reg_909: 22000 ps ... 27000 ps (7 cycles)

Six of the seven power-up cases failed so at both ``LANES`` values. The
case in which ``reg_rst_n`` falls first passed, as did the old release of
both resets in one instant. Icarus takes an unknown ``if`` condition as false, so the outputs
and the CONTROL read stayed known in these runs; the probe is what sees
the window. With the mend all 16 cases pass. Two hand mutants of the mend
were run on the cases: without the core reset's tail flop, and without the
register-port reset in the start condition, the case in which the settings
unit's synchronizer takes the fall one edge late fails. That case is the
only one that needs the tail flop, because a simulation resolves both
synchronizers alike.

2 How the run went
==================

The checkout was cloned at commit 0a9fb18 and stopped after the scan stage
to take commit fd1b580, which changes a comment of the clock-tree script.
The stages up to scan insertion kept their hashes and did not run again.
Both grades then ran side by side, 8 threads each, on 15 cores. The flow
took 129 minutes.

3 Flow
======

==========================  ==========  ==========  ============
Stage                       Setup (ps)  Hold (ps)   Hold buffers
==========================  ==========  ==========  ============
Placement                   +12.3       20.0        .
Tree, repaired              +3.1        18.6, 9.2   3,836
Global route, repaired      +3.2        13.9, 4.7   240
Routed, before the ECO      +4.5        1.4, -0.3   .
ECO timing step, sign-off   +5.8        27.6, 7.0   74
==========================  ==========  ==========  ============

Setup is at SS and hold at SS and FF. Detailed routing ended with no
violation, as did the ECO's routing.

4 Sign-off
==========

After ``make GRADE=zrop -j3 views`` (92 read-back items passed) and ``make
handoff``, the new models and constraints were committed (commit a7319a3),
and ``signoff run signoff/zrop.toml --release`` ran from that commit::

    SIGNOFF FAIL zrop (not signed off): 29 passed; failed: record;
      not applicable: frozen, antenna, levels, faults
    fail excepted_endpoints: 108, recorded as 104 (within 0.02)

The one miss is the record of runs/signoff.csv, whose figures were those
of run 027's layout: the new synchronizer adds endpoints under the
``reg_rst_n`` exceptions. Every other check passed, timing at 1 ns with
+5.8 ps of setup at SS and +7.0 ps of hold at FF, 0 DRC markers in the
deck's 124 sampled windows, 1.51% of static drop on VDD at 83.8 mW, the
mutants at 100% (95% of control mutants, the one known survivor) and gate
simulation. A first ``--record`` run beside it was stopped by the
out-of-memory handler, whose score had been raised for the sign-off runs
to keep the grade's ECO routing alive. The ``--record`` run was repeated
alone afterwards (section 5).

The own checks on the final database all passed: 16 chains of 901 to 902
flops, padding and reserved tracks, 0% SLVT, and the clock at SS, TT and FF
(insertion 299.9, 227.0 and 187.8 ps; skew 74.5, 58.3 and 50.3 ps;
clock-pin slew 49.9 ps at TT; port registers within 25.5 ps; 94.4% of
non-leaf clock wire on M6 and M7), scan shift and the four-state reset.

5 Record
========

``signoff run signoff/zrop.toml --record`` then ran on the same layout
from commit e2cf032, with the grade's sign-off run of run 037 beside it::

    SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, levels,
      faults, record
    figures: ... cell_area_um2=12861 wire_length_um=8.5841e+05
      power_mw=83.754 period_ns=1 setup_slack_ns=0.005822
      hold_slack_ns=0.006995 ... excepted_endpoints=108

It found the 10 committed views equal to those built and wrote the grade's
16 figures to runs/signoff.csv in place of run 027's (commit d3ce685).
``signoff run signoff/zrop.toml --release`` then ran again from commit
d3ce685, with the grade's release run and CI beside it::

    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels,
      faults

The layout is shown in ``036_final_layout.png``.
