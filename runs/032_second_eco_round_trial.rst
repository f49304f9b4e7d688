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

The second round was taken back, so the grade's flow remains that of run
030, and the miss stays in ``signoff/pending``. The next step is an edit
that splits the scan-enable net at these gates with a buffer of its own,
made by name in the ECO and judged at FF.
