.. ============================================================================
.. 032_second_eco_round_trial.rst  Second timing round of the ECO, trial
.. ============================================================================

=========================================
Run 032: a second timing round of the ECO
=========================================

Run 032 runs the ECO's timing step a second time on run 030's timing-step
database (``6_3_eco.odb``), with the flow of commit e11b5a4, 8 threads, to
repair the five scan-enable pins that sign-off read 2.9 ps over the slew
limit at FF. The round extracts the rerouted database, repairs and routes
the nets it opens, as the first round does.

The round found the same pins over the limit before its repair, and the
same after it::

    u_replay_buffer/g_entry[1].u_gate/u_icg_copy12/SE  320.00  322.94   -2.94 (VIOLATED)
    u_replay_buffer/g_entry[3].u_gate/u_icg_copy11/SE  320.00  322.94   -2.94 (VIOLATED)

Its electrical repair reported one slew violation and changed no cell, its
setup repair found nothing, and its hold repair added one buffer; it
opened 52 nets and routed them in one attempt. Sign-off reads the five pins
within the limit at SS and over it only at FF, and the ECO's electrical
repair left their net, which a BUFx24 from the first round drives, as it
was. The cause inside the repair was not traced.

On sign-off's parasitics of run 030 the net, driven by ``wire7986``
(BUFx24 at (129.1, 107.2) um), has 59 loads and 52 to 61 fF spread over
about 65 x 35 um. Its driver's edge is 28.4 ps at SS and 15.2 ps at FF,
and the far pin reads 310.7 ps at SS and 322.9 ps at FF, because the SE
pins load the wire more at FF. The edge is the wire's, so the repair,
which left the net alone with 310.7 ps at SS, needs either a slew margin
at the ECO (5% would flag 304 ps) or a buffer of its own for the far gates.

The second round was taken back, so the grade's flow remains that of run
030, and the miss stays in ``signoff/pending``.
