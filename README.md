# ZROP

ZROP is the multisample depth-export resolve unit of a GPU render backend.
When a pixel shader exports depth, every covered sample of a 4x MSAA quad is
tested here against a 24-bit depth buffer held in plane-compressed 4x4-pixel
tiles, the pass masks go to the color backend in arrival order, and changed
tiles move to the backend's depth cache over a credit-based memory port. The
block is one flat level, `zrop`, on ASAP7 at 1.0 GHz, with 13 fakeram macros
and an L-shaped outline around the color backend's blend block.

![Routed layout of run 011](runs/011_final_layout.png)

The picture is the routed and filled layout of run 011 (commit eeb2a73):
cell density in blue, macros in gray, the notch hatched, pins in red.

## Status

The RTL is frozen at commit 1ad1e20 (LANES = 8), and the outline of
279.7 x 215.1 um was derived from its scan netlist. The flow runs from
synthesis to a routed, filled database and its GDS (`make`), and the first
whole sign-off run was made on that layout (run 011, commit eeb2a73 for the
layout, 186907c for the configuration). Detailed routing ends with no
violation. The design is not signed off: the whole run fails on setup at
SS, hold, slew, clocks, the routed rule check, the GDS's wiring and the
DRC deck, as listed below and in runs/011. Each of these misses stands in
`signoff/pending` with its figure. The ECO stage that is to repair the routed database stopped
without a result (its detailed route took up every net again), so the GDS
is the unrepaired route. The clock tree misses the insertion and skew
limits (runs 010 and 012).

The targets against what has been measured are given below. A dash means
not measured yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Bench, 12 runs | all pass | all pass | whole sign-off, 011 | 186907c |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | whole sign-off, 011 | 186907c |
| Coverage, lines and branches | 90% | 99.6%, 98.9% | whole sign-off, 011 | 186907c |
| Test throughput, cycles per 1,000 quads | 1000 (16 lanes), 2000 (8 lanes) | 1999 | whole sign-off, 011 | 186907c |
| Rewrite throughput, cycles per 1,000 quads | 2000 | 1999 | whole sign-off, 011 | 186907c |
| Refit loop, cycles | 32 (16 lanes), 40 (8 lanes) | 35 | whole sign-off, 011 | 186907c |
| Protocol models | no error or deadlock | pass | make model | 24b3f94 |
| Four-state reset simulation | no control output unknown after reset | pass | make reset-x | 186907c |
| Scan chains | 16, within one flop | 16 of 901 to 902 flops, shift passes | make scan-shift, 011 | eeb2a73 |
| Structure, crossings, equivalence, gate simulation | pass | pass on the routed netlist | whole sign-off, 011 | 186907c |
| Setup WNS at SS, after the tree and repair | 0 | -3.6 ps | 011 | eeb2a73 |
| Hold WNS at SS and FF, after repair | 0 | +19.1 ps, +7.1 ps | 011 | eeb2a73 |
| Global route overflow | 0 | 2,288 gcell edges | 011 | eeb2a73 |
| Detailed route violations | 0 | 0 | 011 | eeb2a73 |
| Setup WNS at SS, routed | 0 | -263 ps, 609 endpoints | whole sign-off, 011 | eeb2a73 |
| Hold WNS, routed, func at FF and shift at SS | 0 | -31.1 ps, -295 ps | whole sign-off, 011 | eeb2a73 |
| Slew and capacitance, routed | Liberty and SDC limits | 956 and 3 pins over at SS | whole sign-off, 011 | eeb2a73 |
| DRC deck | clean | 8 rules fail (M2, M3, M4, M6 width, V1, V6) | whole sign-off, 011 | eeb2a73 |
| Routed rule check | clean | corner spacing M2 to M7, end-of-line M2 to M4 | whole sign-off, 011 | eeb2a73 |
| GDS against the database | every wire and via | 19 missing on M2 | whole sign-off, 011 | eeb2a73 |
| Clock insertion at SS | 350 ps | 493 ps routed (SRAM pin), 414 ps in a placed trial | check-clock 011, 012 | eeb2a73 |
| Clock skew at SS, all sinks | 80 ps | 158 ps routed, 125 ps in a placed trial | check-clock 011, 012 | eeb2a73 |
| Non-leaf clock wire on M6 and M7 | 90% | 85.8% | check-clock, 011 | eeb2a73 |
| Starting utilization over the L | 52% | 52.0% (outline 279.7 x 215.1 um) | check-floorplan | eeb2a73 |
| Placed cells | about 50,000 | 88,684 before the tree, 101,768 routed | check-vt 010, 011 | eeb2a73 |
| SLVT share | 25% | 0% | check-vt, 011 | eeb2a73 |
| Yield rules | padding kept, reserved M7 tracks empty | pass when routed | check-yield, 011 | eeb2a73 |
| Static IR drop, VDD and VSS | 3% | 0.63% VDD, 0.78% VSS | whole sign-off, 011 | eeb2a73 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | whole sign-off, 011 | 186907c |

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
