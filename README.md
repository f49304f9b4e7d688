# ZROP

ZROP is the multisample depth-export resolve unit of a GPU render backend.
When a pixel shader exports depth, every covered sample of a 4x MSAA quad is
tested here against a 24-bit depth buffer held in plane-compressed 4x4-pixel
tiles, the pass masks go to the color backend in arrival order, and changed
tiles move to the backend's depth cache over a credit-based memory port. The
block is one flat level, `zrop`, on ASAP7 at 1.0 GHz, with 13 fakeram macros
and an L-shaped outline around the color backend's blend block.

![Placement of run 004](runs/004_place_layout.png)

The picture is the placement of run 004 (RTL commit e89425d): cell density in
blue, macros in gray, the notch hatched, pins in red.

## Status

The RTL of every unit is in at full size with `LANES` = 8, and the bench,
the mutants, the two protocol models and the four-state reset simulation
pass. The flow now runs from synthesis through the clock tree, scan
stitching, repair, global routing and detailed routing, with an ECO stage
and the GDS stream after it. The first detailed route ended with 7
violations, but its database was lost at filler placement (run 009), so no
routed database or GDS exists yet and no whole sign-off run has been made. The design is not signed off: setup at SS
misses by tens of picoseconds after repair, and the clock tree misses the
plan's insertion and skew. The figures below say which run and commit gave
them.

The targets against what has been measured are given below. A dash means
not measured yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Bench, 12 runs | all pass | all pass | signoff bench | 888e2f1 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants | 888e2f1 |
| Coverage, lines and branches | 90% | 99.6%, 98.8% | signoff coverage | 888e2f1 |
| Test throughput, cycles per 1,000 quads | 1000 (16 lanes), 2000 (8 lanes) | 1999 | bench workload | e89425d |
| Rewrite throughput, cycles per 1,000 quads | 2000 | 1999 | bench workload | e89425d |
| Refit loop, cycles | 32 (16 lanes), 40 (8 lanes) | 35 | bench workload | e89425d |
| Protocol models | no error or deadlock | pass | make model | 24b3f94 |
| Four-state reset simulation | no control output unknown after reset | pass | make reset-x | 2262ab4 |
| Scan chains | 16, within one flop | 16 of 866 flops, shift passes | make scan-shift | 423fd96 |
| Structure, crossings, equivalence, gate simulation | pass | pass on the stitched netlist | signoff, 4 groups | 29178ee |
| Setup WNS at SS, after the tree and repair | 0 | -55.3 ps (TNS -10.1 ns) | 008 | 423fd96 |
| Hold WNS at SS and FF, after repair | 0 | +33.2 ps, +4.9 ps | 008 | 423fd96 |
| Global route overflow | 0 | 1,878 gcell edges | 008 | 423fd96 |
| Detailed route violations | 0 | 7 (M4 spacing at abutted macros); database lost at filler | 009 | 7e04ca0 |
| Clock insertion at SS | 350 ps | 441 ps (flops), 451 ps (SRAM) | 007 | d6996a0 |
| Clock skew at SS, all sinks | 80 ps | 90 ps | 007 | d6996a0 |
| Non-leaf clock wire on M6 and M7 | 90% | - | | |
| Starting utilization over the L | 52% | 52.1% (outline 280.0 x 215.4 um) | check-floorplan | 704f5ca |
| Placed cells | about 50,000 | 91,181 before the tree | 004 | e89425d |
| SLVT share | 25% | 0% | check-vt | 423fd96 |
| Yield rules | padding kept, reserved M7 tracks empty | pass when placed | check-yield | 423fd96 |
| Static IR drop, VDD and VSS | 3% | - | | |
| Sign-off | SIGNOFF PASS | not run whole | | |

Two locked goals are written for 16 lanes (1,000 test cycles and a 32-cycle
refit loop). At 8 lanes the requirement is two cycles a test and 40 cycles,
so these two stand in `signoff/pending` with that reason.

The double-spacing rule of the clock trunks is not applied in routing. The
global router gave it up net by net in congested gcells and restarted its
iterations each time, so the rule is taken off before global routing and
the trunks keep only their M6 to M7 layer range (run 008). The yield rule
is open until the trunks route with it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation model of `fakeram7_64x256`, which the kit ships empty |
| `tb/` | Self-checking testbench, reference model and depth-cache model |
| `model/` | Murphi models of the memory-port messages and the header pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one for each stage |
| `scripts/` | The project's own checks, the GDS stream and the layout picture |
| `tests/` | Bad-input cases of the own checks, the scan shift and reset simulations |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records and pictures |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and `rumur` for `make model`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/zrop.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation in Icarus, the flow through placement with
its gates (constraints that match nothing, unconstrained endpoints, illegal
placement, unconnected supplies), `signoff run --early` on the placed
database, the floorplan, yield-rule and Vt checks, the clock tree and scan
stitching, and the scan shift simulation. Each own check also runs once on
a bad input, which it must reject.

`make` runs the whole flow to `build/zrop/6_final.gds`, one stage at a time,
each saving its database; a stage runs again only when the content of its
inputs changes. `make signoff` runs the whole sign-off on the final layout
and then the own checks on it (`check-floorplan`, `check-yield`, `check-vt`,
`check-clock`, `scan-shift`, `reset-x`). `make images` draws the layout
picture and the congestion map, and `make model` checks the protocol models
(about six minutes, outside CI). `build/` holds every result and can be a
link to a folder elsewhere.
