.. ============================================================================
.. design_review.rst  ZROP design review findings and fixes
.. ============================================================================

==================
ZROP design review
==================

The table lists the faults that were found in the plan by working concrete
cases through it step by step, with the fix made for each and the run that
covers it. Rows R11 to R15 came from later work on the same plan, and R15
is a change of architecture. Rows R16 to R18 came from the layout of release
1.0, and rows R19 to R25 from reading the views and records of release 1.1.
Rows R26 to R33 came from a reading of the 1.1 GHz grade's plan
(specification, section 13) against its limits, before its first full run,
by a reader who wrote none of the plan, and row R34 from that run. Rows
R35 and R36 came from tracing that run's two layout misses (run 033), and
row R37 from a four-state simulation of power-up with both resets at their
minimum lengths. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quads A and B are on one tile, B a cycle behind. A's write or refit is
       known only at C, after B has left H1 with the old header, so B is
       tested on stale depth. Holding B at H1 until A leaves C would make
       four quads of one tile take 13 cycles.
     - High
     - Quads issue past H1 without waiting. A quad on the same row takes
       the newest copy of the row from the W register, both when its row is
       captured and again at C. A compressed tile is changed only through
       the refit loop, which squashes every younger quad when it reaches W,
       and these replay in order from a five-entry buffer and read the
       header again.
     - Bench run ``test=hazards``, pipeline model
   * - R2
     - Tiles T1 (clean, compressed) and T2 share a line. T2 misses while a
       quad on T1 is still in flight, and its tag read finds T1 clean. The
       quad then refits T1 and makes it dirty. Either the refit's header
       overwrites T2's line, or T1 is dropped with the change and its slot
       is never freed.
     - High
     - A miss waits in H1 until E0 to W are empty, no refit runs and no
       other miss, eviction or flush is being served. It then reads the tag
       and header again and chooses between drop and write-back from that
       second read.
     - Bench run ``test=hazards``, pipeline model
   * - R3
     - The 64 slots serve 256 lines, and a tile that fails verification
       keeps its slot. With 64 expanded tiles resident, the next refit has
       no slot, the quad behind it holds H1, and no miss can run to free
       one. An expanded fill without a slot also withholds response credits
       while the write-back that would free a slot waits for request
       credits.
     - High
     - Background eviction of an idle expanded tile, chosen round robin,
       keeps two slots free. A quad on a compressed tile issues only while a
       slot is free, one refit runs at a time and a fill is served only when
       no refit can start, so both always have a slot. Request and response
       credits are independent.
     - Bench run ``test=expanded``, message model
   * - R4
     - ``rst_n`` is asserted after three beats of a seven-beat fill. The
       other four beats still arrive, because the port has no ready, and
       after the sweep the next miss takes them as its response. The request
       credits return to their initial count while the responder still
       holds its requests, so ZROP later has twice the credits it is owed.
     - High
     - The responder shares ``rst_n``. Both ends discard their queues and
       grant credits again from zero.
     - Bench run ``test=reset`` (``rst_n`` in mid-burst each way)
   * - R5
     - At SS a BUFx12 stage takes 68 ps in RVT against 54 ps in LVT, so an
       RVT tree of this size reaches about 400 ps with the late derate,
       over the 350 ps limit. A ``clk`` pin on the left edge adds a repeater
       stage, and an ICGx4 adds 54 to 73 ps to the gated branches only,
       which uses up the skew.
     - High
     - Clock buffers and gates are LVT, the ``clk`` pin is on the bottom
       edge under the root, and every branch passes one gate level.
     - Clock script at each corner after clock tree synthesis, SRAM clock
       pins included
   * - R6
     - At 8 lanes a test takes two cycles and a 64-sample pass 11, so the
       first plan's loop adds up to 10 + 11 + 2 + 11 + 1 + 5 = 40 cycles
       rather than 38, with no margin.
     - Medium
     - The fit runs beside the expansion and the new header is bypassed to
       H1. The loop now takes 27 cycles at 16 lanes and 35 at 8.
     - ``FIGURE refit_loop_cycles`` of ``test=workload``
   * - R7
     - A clock gate whose enable is low in reset, such as the memory port's
       with empty queues, stops the clock of its credit counters, which keep
       their power-up values. A four-state simulation hides this, because a
       gated clock that goes from 0 to X counts as an edge.
     - Medium
     - Every clock gate is held open while its domain is in reset.
     - Four-state reset simulation, gate-level bench run from a random
       start
   * - R8
     - Rewriting quads read the FIFO every other cycle, alternating banks,
       while a write every cycle meets the read bank on every second read.
       With one write register, 2,000 cycles of this held ``quad_ready`` at
       0 for 999 cycles with most entries free.
     - Medium
     - A write buffer with one entry for each bank holds a colliding write
       until its bank is free, writes both entries in a cycle without a read
       and forwards an entry to the read side.
     - Bench run ``test=backpressure``
   * - R9
     - A 2 x 2 FIFO block puts 512 read bits and 512 write bits over 66.5 um
       of macro, where M6 is the only horizontal signal layer. They take
       1,024 of its 1,462 tracks before power stacks and clock trunks.
     - Medium
     - One column of four macros, 187.2 um tall and mirrored so the pins
       face east, so only the write data crosses 33.25 um of macro.
     - Congestion map of the first placement
   * - R10
     - The tile buffer draws 12 mW over 4,213 um2 (2.85 W/mm2). A point
       feed from a bump at a 50 um pitch gave 2.7% at 1.6 W/mm2, which
       scales to about 4.8% here.
     - Medium
     - Each bump feeds the length of M9 strap under its 16 um pad, and the
       M8 and M9 straps are denser over the tile buffer and the header
       cache.
     - Sign-off IR check with those sources
   * - R11
     - An eviction passes its idle check on a tile, and a quad on that tile
       then hits at H0 before the line is invalidated. The quad rewrites a
       row that the eviction has already read, so the write-back carries
       the old row and the change is lost with the line.
     - High
     - The eviction locks its line when it starts. A quad on a locked line
       waits in H1 until the tag word is cleared and then misses. The idle
       check covers every quad in the replay buffer (H0 to C and those not
       yet issued), the quad in W and a running refit.
     - Bench run ``test=expanded``, pipeline model
   * - R12
     - A dirty tile is written back only when a miss on its line evicts it.
       At the end of a frame the depth cache never receives the tiles still
       held, and a tile cannot be invalidated, so software has no way to
       hand the depth buffer on.
     - High
     - A write of 1 to COMMAND drains the quads, writes back every dirty
       tile, invalidates every line and then acknowledges.
     - Bench run ``test=flush``, and the flush at the end of every run
   * - R13
     - The responder leaves reset a cycle after ZROP and misses ZROP's first
       credit pulse, or ZROP misses the responder's. The credit is lost for
       good, and with one credit configured the link stops.
     - High
     - Each end counts credits from its first cycle out of reset and sends
       its first pulse no earlier than 16 cycles after it, which covers up
       to 15 cycles of difference.
     - Bench run ``test=reset``, message model
   * - R14
     - A CONTROL write lands on ``clk`` in any cycle, so quads accepted
       before it, and quads held behind a miss, can be tested with either
       depth function, and an older quad's refit can see the new write
       enable.
     - Medium
     - A CONTROL write holds ``quad_ready`` at 0, waits until every accepted
       quad has left its mask and its effect on the tiles is complete,
       updates CONTROL and only then acknowledges.
     - Bench run ``test=flush``
   * - R15
     - Architectural change. The first plan crossed the register access by a
       request toggle and a done toggle. After ``reg_rst_n`` alone the
       ``reg_clk`` side returns its toggle to 0 while the ``clk`` side still
       holds 1, so the ``clk`` side sees a change and repeats the last access,
       a second flush for example. A core reset alone does the same from the
       other side.
     - Medium
     - A four-phase level handshake with a two-stage synchronizer each way
       and held, qualified address and data. Only a rising request level
       starts an access. The handshake state of both sides is cleared by the
       register-port reset alone, and a core reset alone carries out an
       unfinished access once after it, so neither reset repeats an access.
     - Bench run ``test=reset_sweep``
   * - R16
     - Leaf drivers were sized on placement parasitics. The routed leaf
       wires came out longer, and 7 of 14,430 clock pins saw a 71.8 ps edge
       at TT against the limit of 60 ps.
     - High
     - The routed ECO starts with a clock step that extracts the routed
       wires, times every leaf at TT and splits each leaf driver over 50 ps
       in two by location, with the same master and no added stage.
     - Runs 024 and 026, sign-off clocks check, own clock check
   * - R17
     - The ECO's detailed route stopped on pins without an access point
       (DRT-1231) on nets it had not touched. A kept wire that ends on a
       gcell line inside a pin of its own net leaves the routing worker
       beside that line without access to the pin.
     - Medium
     - The ECO opens every net with such a wire before it routes. The
       retry on DRT-1231 stays as a guard and logs pin, net and reason.
     - Runs 024 to 026, each ECO route in one attempt
   * - R18
     - The hand-off views were built but not committed, so a chip could
       not take them from the repository, and nothing compared them with
       the layout they came from.
     - Medium
     - The small views are committed in ``handoff/``, and sign-off's
       rebuilt check compares each with the one built from the layout.
     - Run 026, sign-off rebuilt check
   * - R19
     - The timing model was written without the block's derates. A top
       derates the model's delay arcs but not its setup and hold arcs, so
       the model's setup and hold times came out up to 33 ps and 22 ps
       short at SS.
     - High
     - The model is written from the routed block's own paths with the
       block's derates inside, and the top sets a derate of 1.0 on the
       block's instance.
     - Model check on every port bit, run 027
   * - R20
     - The model gave one clock-to-output arc for each output, from its
       longest path, so an output's earliest change came up to 256 ps later
       in the model than in the block, which hides hold misses at the top.
     - High
     - Each corner has a late and an early model, read with ``-max`` and
       ``-min``, whose clock-to-output arcs give each output's latest and
       earliest change.
     - Model check on every port bit, run 027
   * - R21
     - The model check compared bit 0 of 16 ports, so a bus bit with
       another path was never compared.
     - Medium
     - The model check compares every signal port bit at each corner and
       fails on any optimistic figure or on pessimism over 20 ps.
     - Model check, failing on the model of release 1.1 (run 027)
   * - R22
     - In ``shift`` every clock gate's test enable was held at 1. OpenSTA
       then disables the kit gate's unconditional rising arc, so 10,460
       instances and ports had unconstrained endpoints in OpenSTA,
       while sign-off, which reads the gates differently, timed them.
     - High
     - ``shift`` holds ``scan_en`` at 1 on the scan flops and the macro
       write gates and leaves it free at the clock gates, where it is
       timed against the port's input delay. The OpenSTA read-back fails
       on any unconstrained endpoint.
     - OpenSTA read-back, failing on the SDC of release 1.1 (run 027)
   * - R23
     - The flow's own timing of ``shift`` might have had the same blind
       spot, so that its hold repair never saw the scan paths behind the
       gates.
     - Medium
     - None needed. The flow leaves ``scan_en`` free, so every register is
       clocked there and its only unconstrained endpoints are the 14,845
       scan enable pins. The worst ``shift`` hold path (6.3 ps at FF) is
       timed by the flow and by sign-off alike.
     - Flow timing of release 1.1, run 027
   * - R24
     - The floorplan check read the stitched scan inputs as tied low and
       printed a note, so no check traced the chains on the final
       database.
     - Low
     - The check traces the 16 chains from ``scan_out`` to ``scan_in`` on a
       stitched database and fails on a broken or uneven chain.
     - Floorplan check on the final database, failing on a broken chain
   * - R25
     - ``signoff run --record`` on the release 1.1 layout was stopped for
       memory, run beside two other sign-off runs.
     - Low
     - The record run is made alone on the release layout.
     - Run 027
   * - R26
     - Setup repair lifted the bar on every SLVT cell, so the SLVT copies
       of the sizes barred in both grades (``*x1p*``, ``*xp*``,
       ``DFFHQx4``) were free. The trial to global route of run 029 placed
       two ``NAND2x1p5_ASAP7_75t_SL``.
     - Medium
     - The barred sizes are set again inside the SLVT window, so only the
       SLVT flavor of the allowed cells opens.
     - Run 029, ``dont_use`` report and the placed masters
   * - R27
     - The path-class script read the constraints before the parasitics, so
       the reference register of the port budgets was not sign-off's, and
       port slack moved by about 6 ps (``mask_valid`` -19.9 ps against
       sign-off's -25.8 ps). That path crosses the die from the reset copy
       at the bottom edge to the notch, with 328 ps in wire repeaters,
       which the plan's statement that the misses are short paths missed.
     - Medium
     - The script reads the parasitics first. The plan gives sign-off's
       port figures and names the reset path as the one that crosses the
       die.
     - Run 028, path classes rerun
   * - R28
     - The plan held that cells swapped to SLVT lie on long paths with large
       hold slack at FF. Flops on short paths are swapped too, and each
       flop's output also drives the next scan input and macro pins. All
       1,486 short data cells at SLVT take FF hold from 6.8 to 1.7 ps in
       ``func``, with 15 endpoints under the 10 ps margin.
     - Low
     - The plan states the cost at the launch flops. Hold repair at global
       route and in the ECO mends these endpoints.
     - Run 029, hold at FF after the ECO
   * - R29
     - The plan held that synthesis maps for 909 ps. ABC is given its own
       script, which does not read the delay target, so both grades share
       one netlist.
     - Low
     - The plan says that the grades share the synthesized netlist. The
       script is left as it is, since a change would alter the 1.0 GHz
       netlist.
     - Run 029, ``1_synth.v`` equal in both grades
   * - R30
     - The project's clock check held port registers to 50 ps, where
       sign-off holds 5% of the period, 45.45 ps at 909 ps.
     - Low
     - The check derives the limit from the core period.
     - Clock check of run 029
   * - R31
     - The plan's 10% stop bar on the SLVT share was printed but not
       enforced.
     - Low
     - Setup repair fails its stage when the share passes 10%.
     - Run 029, SLVT share after each repair
   * - R32
     - The count of cells on short paths included 60 clock buffers and
       gates, which carry the slack of the paths that they clock.
     - Low
     - The script leaves out cells that drive a clock net.
     - Run 028, path classes rerun
   * - R33
     - ``make GRADE=zrop_1100 handoff`` copied into a folder that did not
       exist.
     - Low
     - The target creates the grade's hand-off folder.
     - ``make GRADE=zrop_1100 handoff``, run 029
   * - R34
     - The testbench's ``test=functions`` builds its range cases by drawing
       up to 20,000 random planes and stops when none leaves exactly the
       chosen sample out of range. At 0.909 ns the runs on the RTL as
       Yosys reads it and on both netlists stop so, and on the RTL they
       stop at 0.8, 0.9, 0.95 and 1.1 ns, before any output is compared.
     - High
     - In the lock. The testbench's search now ends in a fixed sweep of
       slopes when the random draws find no plane, and the project holds
       the lock's copy.
     - Runs 030 and 037, sign-off's ``mutants`` and ``gatesim``
   * - R35
     - The ECO's electrical repair judges a net by its own wire estimate.
       The grade's scan-enable net of 59 clock-gate pins, buffered by that
       repair with a BUFx24, read 2.3 to 2.9 ps over the 320 ps limit at
       FF on its far pins once extracted, and a second round of the same
       repair (run 032) left it unchanged.
     - Medium
     - A routed-fix stage after the ECO lists load pins over the limit on
       the extracted wire and gives each such net's far pins a buffer of
       their own. The grade runs it; the 1.0 GHz layout has no such pin.
     - Runs 033 and 034, sign-off's ``electrical``
   * - R36
     - The kit's technology LEF gives V1 only an 18 nm edge spacing, while
       the rule deck asks for 23 nm corner to corner (V1.S.2). The router
       put a VIA12 on an ICGx8DC's CLK pin 20.6 nm corner to corner from
       that pin's own V1, and sign-off's DRC deck reads only a sample of
       the die's windows, so such a pair can also stand unseen.
     - Medium
     - The routed-fix stage scans every V1 cut of the cells and the wires
       over the whole die and reroutes each router cut under 23 nm corner
       to corner with a widened V1 keep-out around the other cut. The scan
       finds the one pair on run 030 and none on release 1.2's layout.
     - Runs 033 and 034, sign-off's ``drc`` and the stage's count
   * - R37
     - At power-up with both resets overlapping, the core reset could end
       before the register-port reset reached ``clk``, whose copy came
       through two ``reg_clk`` and then two ``clk`` stages. In between, the
       settings unit could start an access from its unreset handshake
       state or accept the register port's unreset request level, and the
       execution, cleared by the core reset only, ran a CONTROL write, a
       drain or a flush that nobody requested.
     - High
     - The settings unit synchronizes ``reg_rst_n`` on ``clk`` itself, in
       two stages like the core reset, and starts no access in the cycle
       after the core reset or while that copy is active.
     - ``make reset-x`` (seven power-up cases at both ``LANES`` values)
