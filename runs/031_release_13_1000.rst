.. ============================================================================
.. 031_release_13_1000.rst  Release run of the 1.0 GHz grade in release 1.3
.. ============================================================================

==============================================
Run 031: the 1.0 GHz grade from the grade flow
==============================================

Run 031 is ``make signoff`` of the 1.0 GHz grade (``zrop``) from a clean
checkout of commit e11b5a4 with an empty build folder, placed beside the
specification's lock, 8 threads, started at the same time as run 030 on
the same machine. It checks that the grade setting of release 1.3, which
changed scripts that both grades run, still gives release 1.2's layout.

1 Layout
========

The flow took 105 minutes. The placed and repaired databases differ from
run 027's in the orientation of a few cells, as the placed and repaired
databases of runs 026 and 027 did (run 029). The tree, stitch and
global-route databases and every database after them are byte for byte
those of run 027: ``6_1_route.odb``, ``6_2_clock.odb``, ``6_3_eco.odb``,
``6_final.odb``, the final DEF and both netlists. The GDS differs from run
027's only in the dates of its library record and its 132 structure
headers (18,959,225 records compared), and the SPEF views only in their
``*DATE`` line. The layout of the 1.0 GHz grade in release 1.3 is therefore
that of releases 1.1 and 1.2.

2 Sign-off and own checks
=========================

The whole run gave::

    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, faults

with the lock compared, the rebuilt check 10 of 10 on the views committed
in ``handoff/`` and the record check 18 of 18 against ``runs/signoff.csv``.
Every own check passed: floorplan and the 16 chains, yield rules, Vt share
(0.0% SLVT), the clock at SS, TT and FF (298.9 ps insertion and 71.3 ps
skew at SS, 57.4 ps clock-pin slew at TT, port registers within 26.4 ps
against 50.0 ps), scan shift through the 16 chains and the four-state
reset. The figures equal run 027's.

``signoff run --release`` on the same layout, run after the whole run,
gave ``SIGNOFF PASS zrop: 30 passed``. The figures that ``runs/signoff.csv``
holds for ``zrop`` were recorded on run 027's layout, which this run
rebuilt byte for byte, and its record check found all 18 within their
bars, so ``--record`` was not run again for this grade.
