.. ============================================================================
.. 012_clock_tree_trial.rst  Clock-tree stage trial on the frozen placement
.. ============================================================================

=============================
Run 012: clock-tree trial
=============================

The clock-tree stage was run alone on the placement of run 011, first with
the committed script and then with four changes, one at a time, measured at
SS by the project's clock script on placement parasitics. None of the
changes is committed yet, because the limits are still missed and nothing
after the tree was run with them.

Cause
=====

The tree builder counts the 390 clock gates as macro sinks and gives them a
tree of their own, four gates to a leaf buffer over clusters of up to
168 um, with two more buffer levels below every gate copy. It then balances
the 3,948 ungated flops against that tree with four delay buffers in series
at the register tree's root, so ungated flops end 12 stages deep at 397 to
448 ps, at 25 to 41 ps a stage, with 1,191 dummy loads.

The tile-buffer SRAMs have no ungated leaf buffer near them, since most
tile-buffer flops are gated. Each SRAM buffer stands beside a leaf buffer
19 to 113 um away and drives the long wire into a 25 fF clock pin
(``g_column[5]``: 422 ps at the buffer, 518 ps at the pin). The ``clk`` port
net itself is 101 um long and takes 40 to 57 ps before the root.

Trials
======

Each row below adds one change to the row above it, in ps at SS.

==============================================  =========  =====  =======  ======
Change                                          Insertion  Skew   Buffers  Dummy
==============================================  =========  =====  =======  ======
Committed script                                518.4      164.0  2,480    1,191
Gated nets left unbuffered, macro clusters of   437.7      149.2  664      407
8 within 40 um
Gates sized to ICGx5, SRAM buffers fed one      413.6      125.4  664      407
level above their leaf buffer
==============================================  =========  =====  =======  ======

Over the registers alone the last trial reaches 375.3 ps with a spread of
87 ps, and one SRAM pin (``g_column[5]``) sets the rest. ICGx5 gates took a
gate's delay into its cluster from 75 to 53 ps. Moving the SRAM buffer to
its pin instead hung 200 um of wire on a shared leaf net and was worse
(509.5 ps, 221.4 ps of skew).

Open
====

Both limits are still missed. The next steps are a trunk net of its own for
the six tile-buffer SRAMs with a buffer at each pin, moving gates of 32 or
fewer flops to their flops' centroid, and a shorter ``clk`` port net. The
enable timing of the larger gates, the M6 and M7 share of the trunks and
the FF and TT corners were not measured in these trials.
