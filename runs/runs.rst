.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

=========
ZROP runs
=========

The runs that decided something are listed below, failed ones too. Slack is
at SS (0.63 V, 100 C) in the ``func`` mode with 30 ps setup uncertainty and
5% derates, on placement parasitics with ideal clocks up to run 004, with
the built tree from run 007 and on routed parasitics where the stage is a
route. Hold is at SS and FF. Overflow counts gcell edges of global routing.
Cells exclude taps and macros; area is the standard-cell and macro area that
OpenROAD reports. Bench and mutant figures are in the record Bench, mutants
and survivors (run 005). Runs up to 009 are on RTL e89425d, and runs
from 010 to 035 on the frozen RTL of commit 1ad1e20, run 010 on the outline of
280.0 x 215.4 um and the later runs on the frozen outline of 279.7 x
215.1 um. Runs 013 to 016 start from the databases of run 011, and run 017
joins their fixes in one flow from synthesis. From run 017 on, hold at
global route includes the crossing paths that ``shift`` times, and runs
020 to 023, 026 and 027 are ``make signoff`` from clean checkouts. Runs
036 and 037 are on the RTL of commit 0a9fb18, which adds the register-port
reset's synchronizer on ``clk`` (design review, row R37), and were built
from a clean checkout with an empty build folder.

=====  ================  ========  ========  ===========  ========  ======  ======  ==================================
Run    Stage             WNS (ps)  TNS (ns)  Hold (ps)    Overflow  DRC     Area    Record
=====  ================  ========  ========  ===========  ========  ======  ======  ==================================
001    synthesis         .         .         .            .         .       24,262  First synthesis and LANES
002    placement         -1147     -615.0    -5.1         .         .       25,876  First placement
003    placement         -395      -204.9    .            .         .       25,887  First placement
004    placement         -17.5     -0.072    -5.1         .         .       25,856  Registered refit control
006    global route      .         .         .            8,776     .       27,349  First global route, overflow
007    tree and repair   -33.7     -1.08     27.7, 6.9    .         .       27,349  Clock tree and scan order
008    tree and repair   -55.3     -10.09    33.2, 4.9    .         .       27,563  Global route, NDR
008    global route      -187.6    -56.34    -33.9,-41.7  1,878     .       27,563  Global route, NDR
009    detailed route    .         .         .            .         7       27,563  First detailed route
010    placement         -6.1      -0.031    20.0         .         .       25,962  Timing RTL and stacked-macro gaps
010    tree and repair   -4.2      -0.004    32.5, 5.5    .         .       27,537  Timing RTL and stacked-macro gaps
010    global route      -125.2    -6.65     -46.1,-71.3  1,787     .       27,537  Timing RTL and stacked-macro gaps
010    detailed route    .         .         .            .         0       27,537  Timing RTL and stacked-macro gaps
011    placement         -6.9      -0.007    20.1         .         .       25,960  Frozen outline, whole sign-off
011    tree and repair   -3.6      -0.004    19.1, 7.1    .         .       27,558  Frozen outline, whole sign-off
011    global route      -222.5    -14.19    5.2, -36.6   2,288     .       27,558  Frozen outline, whole sign-off
011    detailed route    -263.0    .         -2.3, -31.1  .         0       27,558  Frozen outline, whole sign-off
012    clock tree        .         .         .            .         .       .       Clock-tree trial
013    grid and stream   .         .         .            .         0       .       Physical verification classes
014    global route      -133.4    -78.6     .            2,288     .       .       Repair at global route and ECO
015    tree and repair   -13.0     .         14.6, 2.6    .         .       .       Clock structure
016    global route      -33.1     -0.42     .            0         .       .       Congestion and floorplan
017    placement         10.2      0.0       19.9         .         .       25,993  Integrated closure run
017    tree and repair   3.3       0.0       36.8, 3.9    .         .       26,462  Integrated closure run
017    global route      -3.9      -0.004    24.4, 3.1    0         .       26,492  Integrated closure run
017    detailed route    1.6       .         17.6, 1.2    .         0       26,492  Integrated closure run
018    global route      -3.1      .         23.2, 2.7    0         .       26,569  Electrical repair with margins
018    detailed route    -2.3      .         14.2, -1.3   .         0       26,569  Electrical repair with margins
019    tree and repair   2.1       .         33.1, 3.8    .         .       26,552  Clock-gate copies of 16 flops
019    detailed route    -33.8     .         -12.2, -9.2  .         0       .       Clock-gate copies of 16 flops
020    tree and repair   3.3       .         36.8, 3.9    .         .       26,473  Tie cells and leaf drive
020    global route      2.3       .         25.5, 1.6    0         .       26,580  Tie cells and leaf drive
021    tree and repair   3.1       .         36.6, 4.3    .         .       26,630  Tie cells and leaf drive
021    global route      3.2       .         25.1, -0.1   0         .       26,738  Tie cells and leaf drive
021    detailed route    -18.5     .         14.9, 1.8    .         0       26,738  Tie cells and leaf drive
022    tree and repair   2.3       .         31.6, 8.7    .         .       26,636  Channel rows and routed ECO
022    global route      -0.3      .         30.8, -2.3   0         .       26,730  Channel rows and routed ECO
022    detailed route    7.9       .         17.1, -8.1   .         0       26,730  Channel rows and routed ECO
022    routed ECO        7.9       .         29.6, 10.0   .         0       .       Channel rows and routed ECO
023    tree and repair   1.2       .         21.1, 7.3    .         .       26,652  Leaf edge bar trial
023    global route      -2.1      .         23.0, 1.7    0         .       26,743  Leaf edge bar trial
023    detailed route    -16.9     .         10.6, -9.0   .         0       26,743  Leaf edge bar trial
023    routed ECO        2.7       .         17.9, 10.0   .         0       .       Leaf edge bar trial
024    clock ECO         -0.2      .         27.2, 1.8    .         0       .       Routed clock step
024    timing ECO        7.7       .         32.1, 10.1   .         0       .       Routed clock step
025    timing ECO        8.0       .         29.6, 2.6    .         0       .       Tap balance
026    detailed route    7.9       .         17.1, -8.1   .         0       26,730  Release run of 1.1
026    clock ECO         -0.2      .         27.2, 1.8    .         0       .       Release run of 1.1
026    timing ECO        8.0       .         29.6, 2.6    .         0       .       Release run of 1.1
027    detailed route    7.9       .         17.1, -8.1   .         0       26,730  Release run of 1.2
027    clock ECO         -0.2      .         27.2, 1.8    .         0       .       Release run of 1.2
027    timing ECO        8.0       .         29.6, 2.6    .         0       .       Release run of 1.2
031    detailed route    7.9       .         17.1, -8.1   .         0       26,730  1.0 GHz grade of 1.3
031    timing ECO        8.0       .         29.6, 2.6    .         0       .       1.0 GHz grade of 1.3
035    timing ECO        8.0       .         29.6, 2.6    .         0       .       1.0 GHz grade at the routed fixes
036    tree and repair   3.1       .         18.6, 9.2    .         .       .       Reset mend, 1.0 GHz grade
036    global route      3.2       .         13.9, 4.7    0         .       .       Reset mend, 1.0 GHz grade
036    detailed route    4.5       .         1.4, -0.3    .         0       .       Reset mend, 1.0 GHz grade
036    timing ECO        5.8       .         27.6, 7.0    .         0       26,459  Reset mend, 1.0 GHz grade
=====  ================  ========  ========  ===========  ========  ======  ======  ==================================

Runs 028 to 030, 032 to 034 and 037 time, build or sign off the 1.1 GHz
grade (``zrop_1100``, 909 ps). Their slack is at 909 ps, and the table
below keeps them apart from the 1.0 GHz rows above.

=====  ================  ========  ========  ===========  ========  ======  ======  ==================================
Run    Stage             WNS (ps)  TNS (ns)  Hold (ps)    Overflow  DRC     Area    Record
=====  ================  ========  ========  ===========  ========  ======  ======  ==================================
028    release 1.2       -83.0     -6.09     6.3          .         .       .       Release 1.2 timed at 909 ps
029    placement         -3.5      -0.019    20.0         .         .       26,054  First grade trial to global route
029    tree and repair   -1.8      -0.002    31.2, 8.7    .         .       26,638  First grade trial to global route
029    global route      -10.6     -0.028    27.7, 4.0    0         .       26,730  First grade trial to global route
030    tree and repair   -1.8      -0.002    31.2, 8.7    .         .       26,638  First full run of the grade
030    global route      -10.6     -0.027    27.7, 3.5    0         .       26,730  First full run of the grade
030    clock ECO         -15.2     .         14.7, -9.1   .         0       .       First full run of the grade
030    timing ECO        1.3       .         25.8, 8.4    .         1       .       First full run of the grade
032    timing ECO        1.3       .         25.8, 8.4    .         .       .       Second ECO round, taken back
033    routed fixes      1.3       .         25.8, 8.4    .         0       .       Routed fixes trial
034    global route      -10.6     -0.027    27.7, 3.5    0         .       26,730  Release run of the grade
034    timing ECO        1.3       .         25.8, 8.4    .         .       .       Release run of the grade
034    routed fixes      1.3       .         25.8, 8.4    .         0       .       Release run of the grade
037    tree and repair   -3.3      .         18.6, 9.2    .         .       .       Reset mend, 1.1 GHz grade
037    global route      -4.7      .         12.9, 2.1    0         .       .       Reset mend, 1.1 GHz grade
037    detailed route    -10.1     .         2.7, -7.4    .         0       .       Reset mend, 1.1 GHz grade
037    timing ECO        3.2       .         27.9, 8.6    .         0       .       Reset mend, 1.1 GHz grade
037    routed fixes      3.2       .         27.9, 8.6    .         0       .       Reset mend, 1.1 GHz grade
=====  ================  ========  ========  ===========  ========  ======  ======  ==================================

Run 022 is the release run of 1.0, run 026 that of 1.1 and run 027,
which repeats run 026's layout byte for byte, that of 1.2. Runs 024 and
025 start from the routed database of run 022, and from run 024 on the
ECO runs as a clock step and a timing step. The figures of the whole
sign-off runs are in runs/signoff.csv, written by ``signoff run
signoff/zrop.toml --record`` (first in run 011, last on the layout of run
036), and for ``zrop_1100`` by ``signoff run signoff/zrop_1100.toml
--record`` on run 037's layout (first on run 030's). Run 031, the 1.0 GHz
grade of release 1.3, rebuilt run 027's layout byte for byte, and run 035
signed it off again at the release's flow with no stage rerun. Run 034 is
the release run of the grade in 1.3. Runs 036 and 037 lay out both grades
again on the RTL with the register-port reset mend. The grade's DRC count
is sign-off's deck on its sampled windows.

The commits that the records of runs 017 to 019 name (98ffe36 for run 017,
c8c9973 for run 018, aeefca2 for run 019) were not kept: the repository
that held them was lost before they were pushed, and their scripts came
into the history as commits 3c639ff to 4c7d328. The flow of commit 4c7d328
is that of run 018, which repeated run 017 from its repaired database with
margins added to the electrical repair at global route, and run 019's
change was reverted. Runs from 020 on name kept commits.
