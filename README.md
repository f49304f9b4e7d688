# ZROP

ZROP is the multisample depth-export resolve unit of a GPU render backend.
When a pixel shader exports depth, every covered sample of a 4x MSAA quad is
tested here against a 24-bit depth buffer held in plane-compressed 4x4-pixel
tiles, the pass masks go to the color backend in arrival order, and changed
tiles move to the backend's depth cache over a credit-based memory port. The
block is one flat level, `zrop`, on ASAP7, with 13 fakeram macros and an
L-shaped outline around the color backend's blend block. It is built in two
grades from one flow: `zrop` at 1.0 GHz and `zrop_1100` at 1.1 GHz, in the
same outline, pin order and macros.

![Routed layout of the 1.0 GHz grade, run 036](runs/036_final_layout.png)
![Routed layout of the 1.1 GHz grade, run 037](runs/037_final_layout.png)

The pictures are the routed and filled layouts of the 1.0 GHz grade (run
036) and of the 1.1 GHz grade (run 037): cell density in blue, macros in
gray, the notch hatched, pins in red.

## Status

**Both grades are signed off on the RTL with the register-port reset mend
(commit 0a9fb18, design review row R37): `zrop` on run 036's layout and
`zrop_1100` on run 037's, each with SIGNOFF PASS and every own check
passed, and `signoff/pending` is empty.** Both layouts were built by the
flow of commit fd1b580 from a clean checkout with an empty build folder,
side by side on 8 threads each. The hand-off views were committed from
them (commits a7319a3 and 47783f1), and the figures below are from their
sign-off runs at commits e2cf032 (`--record`) and d3ce685 and 87fc70e
(`--release`), whose flow, views and checks are those of the README's
commit; later commits add only records and documents.

The mend changed the RTL after freeze for the first time (specification,
section 12.5). At power-up with both resets overlapping, the core reset
could end before the register-port reset reached `clk`, and the settings
unit could then start a register access from unreset state. The settings
unit now synchronizes `reg_rst_n` on `clk` itself and starts no access in
the cycle after the core reset or while that copy is active. The
four-state reset simulation has seven power-up cases at both `LANES`
values. Six of them failed before the mend, and all pass after it (run
036's record).

The 1.0 GHz grade (`zrop`), run 036: timing at 1 ns with +5.8 ps of setup
at SS and +7.0 ps of hold at FF, 0 DRC markers in the deck's sampled
windows, 1.51% of static drop on VDD at 83.8 mW. Its sign-off, `signoff run signoff/zrop.toml --record` at commit e2cf032, gave SIGNOFF PASS with 29 checks passed and wrote its figures to `runs/signoff.csv`. After those were committed, `signoff run --release` at commit d3ce685 gave SIGNOFF PASS with 30 checks passed, the record among them.

The 1.1 GHz grade (`zrop_1100`), run 037: the same RTL at 909 ps in the
frozen outline and pin order, with SLVT allowed in setup repair after the
tree (specification, section 13) and the routed fixes after the ECO
(section 13.7), which found nothing to mend on this layout. Timing closed at 909 ps with +3.2 ps of setup at SS and +8.1 ps of hold at FF, with 0.3% SLVT, 0 DRC markers in the sampled windows and 1.60% of static drop at 89.3 mW. Its sign-off, `signoff run signoff/zrop_1100.toml --record` at commit e2cf032, gave SIGNOFF PASS with 29 checks passed, `mutants` and `gatesim` at 0.909 ns among them. After those figures were committed, `signoff run --release` at commit 87fc70e gave SIGNOFF PASS with 30 checks passed.

The locked testbench, copied in again, now passes `test=functions` at
0.909 ns: its range-case search ends in a fixed sweep of slopes when the
random draws find no plane. The grade's `mutants` and `gatesim`, open in
release 1.3, therefore pass, and their pending rows are gone.

Closed at both grades: bench, mutants, coverage, gate simulation,
equivalence, structure, crossings, size and goals, floorplan and the 16
chains, power grid and IR drop, lvs, the routed rule check, setup and hold
in both modes at every corner, the clock checks (insertion, skew, port
skew, clock-pin slew, trunk layers), the yield rules, the Vt share, scan
shift, four-state reset, the hand-off views, the timing model on every
port bit and the OpenSTA timing of both modes under the hand-off SDC, slew
and capacitance, the DRC deck and the record.

Known weaknesses, not failures of a check:

- The grade's setup margin at SS is +3.2 ps, and its clock-pin slew at TT
  is 50.2 ps against 60 ps. The 1.0 GHz grade's hold margin at FF is
  7.0 ps, on `quad_data[330]` into the input stage.
- The four-state reset simulation runs in Icarus, which takes an unknown
  `if` condition as false, so an unknown control state may show as a
  known output. Its power-up cases therefore also probe the settings
  unit's start signal, on which the fault of review row R37 showed. A
  metastable synchronizer is modelled in one case only, by holding the
  first stage of the settings unit's `reg_rst_n` synchronizer one edge.
- The routed fixes take their session set-up and five procedures from the
  ECO's script by evaluating its commands up to the block's handle and the
  named procedures, so a change in the order of that script's set-up could
  change what the fix stage reads; the stage stops if a named procedure or
  the block's handle is missing. Its far-pin buffer is one fixed cell
  (BUFx4f), sized for the one net it has met (run 034). On run 037 it
  found nothing to mend.
- The kit's technology LEF gives V1 an 18 nm edge spacing only, where the
  DRC deck asks for 23 nm corner to corner (V1.S.2), and sign-off's DRC
  deck reads a sample of the die's windows. The 1.1 GHz grade's routed
  fixes scan every V1 cut of the die for this rule and found no pair on
  run 037. The 1.0 GHz grade does not run them, and its layout was not
  scanned. Any other rule that the LEF leaves out would be seen only in
  the sampled windows.
- The mirroring step of detailed placement breaks ties between equal
  orientations differently between runs whose scripts, paths or
  environment differ (run 029), so placed and repaired databases can
  differ by a few orientations from run to run.
- The timing models are compared at their table points only, and the ECO
  keeps its DRT-1231 retry guard (not needed in runs 024 to 037). In the
  1.1 GHz grade the hand-off SDC reads hold at SS up to 0.7 ps above
  sign-off's (integration notes, section 13.3).
- Six-line duplicates remain between the verdict procedures of the LEF,
  STA and model read-back scripts, the pin order reading of the model
  generator and the model check, the trunk query of `clock_route.tcl` and
  its bad case, the pin query of the abstract and pin-order scripts, the
  filler step of the route and ECO stages, the leaf-slew query of
  `leaf_slew.tcl` and the clock structure script, and the two clock
  generators of the reset simulation's power-up cases.

The targets are given below for each grade, with the run of each figure.

| Target | Limit, 1.0 / 1.1 GHz | 1.0 GHz, run 036 | 1.1 GHz, run 037 | Source |
|---|---|---|---|---|
| Core period at SS | 1000 / 909 ps | 1000 ps | 909 ps | whole sign-off |
| Bench, 12 runs | all pass | all pass | all pass | whole sign-off |
| Mutants, overall and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | whole sign-off |
| Coverage, lines and branches | 90% | 99.6%, 98.9% | 99.6%, 98.9% | whole sign-off |
| Test and rewrite throughput, cycles per 1,000 quads | 2000 | 1999, 1999 | 1999, 1999 | whole sign-off |
| Refit loop, cycles | 40 | 35 | 35 | whole sign-off |
| Die area | 60,170 um2 | 60,163 um2 | 60,163 um2 | whole sign-off |
| Protocol models | no error or deadlock | pass | same protocols | make model, commit 24b3f94 |
| Four-state reset simulation, 8 cases at each LANES value | no control output unknown after reset, no access before the first request | pass | pass | make reset-x |
| Scan chains | 16, within one flop | 16 of 901 to 902 flops, shift passes | 16 of 901 to 902 flops, shift passes | check-floorplan, make scan-shift |
| Structure, crossings, equivalence | pass | pass | pass | whole sign-off |
| Gate simulation | pass | pass | pass | whole sign-off |
| Setup WNS at SS after the tree and repair | 0 | +3.1 ps | -3.3 ps | flow log |
| Global route overflow | 0 | 0 | 0 | flow log |
| Detailed route violations | 0 | 0 | 0 | flow log |
| Setup WNS, routed, func at SS | 0 | +5.8 ps | +3.2 ps | whole sign-off |
| Hold WNS, routed, worst (FF) | 0 | +7.0 ps | +8.1 ps | whole sign-off |
| Slew and capacitance, routed | Liberty and SDC limits | 0 pins over | 0 pins over | whole sign-off |
| DRC deck | clean | clean | clean | whole sign-off |
| Routed rule check, lvs | clean, every wire and via | pass | pass | whole sign-off |
| Clock insertion, SS, TT, FF | 350 ps | 299.9, 227.0, 187.8 ps | 294.0, 222.9, 184.7 ps | check-clock |
| Clock skew, all sinks, SS, TT, FF | 80 ps | 74.5, 58.3, 50.3 ps | 69.7, 55.0, 48.1 ps | check-clock |
| Clock-pin slew at TT | 60 ps | 49.9 ps | 50.2 ps | check-clock |
| Port-register skew at SS | 5% of the period | 25.5 ps (50 ps) | 25.3 ps (45.5 ps) | check-clock, whole sign-off |
| Non-leaf clock wire on M6 and M7 | 90% | 94.4% | 92.9% | check-clock |
| Clock trunks at double spacing | every trunk | 41 of 41 | 41 of 41 | check-yield |
| Starting utilization over the L | 52% | 52.1% | 52.1% | check-floorplan |
| Cells, fill, taps and macros aside | size bar 100,050 synthesized | 78,877 counted, 94,746 routed | 78,877 counted, 94,753 routed | whole sign-off, check-vt |
| SLVT share | 25% | 0% | 0.3% (270 cells) | check-vt |
| Yield rules | padding kept, reserved M7 tracks empty | pass | pass | check-yield |
| Static IR drop on VDD | 3% | 1.51% at 83.8 mW | 1.60% at 89.3 mW | whole sign-off |
| Hand-off views | read back, committed ones rebuilt equal | pass, 10 of 10 rebuilt | pass, 10 of 10 rebuilt | make views, whole sign-off |
| Timing model against the block, 1,272 port bits | never optimistic, at most 20 ps pessimistic | 0.00 to 0.01 ps | 0.00 to 0.01 ps | make views |
| Hand-off SDC in OpenSTA | no unconstrained endpoint | 0 in both modes | 0 in both modes | make views |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (record run), 30 (release run) | SIGNOFF PASS, 29 passed (record run), 30 (release run) | whole sign-off |

The planned size is derived in the specification (section 1.1), and the
grade's plan and budget in section 13.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation model of `fakeram7_64x256`, which the kit ships empty |
| `tb/` | Self-checking testbench, reference model and depth-cache model |
| `model/` | Murphi models of the memory-port messages and the header pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and the settings of each grade in `flow/grades/` |
| `scripts/` | The project's own checks, the GDS stream and the layout picture |
| `tests/` | Bad-input cases of the own checks, the scan shift and reset simulations |
| `signoff/` | Sign-off configurations of both grades, locked limits and pending items |
| `handoff/` | Small hand-off views of the 1.0 GHz release layout, and of the 1.1 GHz grade in `handoff/zrop_1100/`, generated by `make handoff` |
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

For the 1.0 GHz grade it runs `signoff run signoff/zrop.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation in
Icarus, the flow through placement with its gates (constraints that match
nothing, unconstrained endpoints, illegal placement, unconnected supplies),
`signoff run --early` on the placed database, the floorplan, yield-rule and
Vt checks, the clock tree and scan stitching, the floorplan check's chain
trace on a broken chain, and the scan shift simulation. Each own check also
runs once on a bad input, which it must reject. For the 1.1 GHz grade it
runs `signoff run signoff/zrop_1100.toml --only lock,design` and the grade's
`signoff run --early` on the same placed database, which has the grade's
ports, floorplan and taps, so that its constraints are read back against
its limits. The grade's flow, its routed fixes among them, does not run in
CI. CI passed in 2,088 s on commit 87fc70e from a clean clone with an
empty HOME, with two sign-off runs beside it; later commits add only
records and documents.

The grade is chosen with `GRADE`: `make` builds the 1.0 GHz grade in
`build/zrop` and `make GRADE=zrop_1100` the 1.1 GHz grade in
`build/zrop_1100`, each from the settings file `flow/grades/GRADE.mk`
(core period, Vt flavors, the stages whose setup repair may use SLVT, the
routed fixes and the hand-off folder) and its sign-off
configuration `signoff/GRADE.toml`. The targets below take the same
variable.

`make` runs the whole flow to `build/zrop/6_final.gds`, one stage at a time,
each saving its database; a stage runs again only when the content of its
inputs changes. After detailed routing the ECO runs in two stages, the
clock step (`6_2_clock.odb`) and the timing step (`6_3_eco.odb`); the
1.1 GHz grade then runs the routed fixes (`6_4_fix.odb`, `make fix`), which
buffer the far pins of a net still over the slew limit on its extracted
wire and reroute router V1 cuts under the deck's corner spacing. `make
views` writes the hand-off views (GDS, netlists, SPEF, late and early
Liberty at SS, TT and FF, SDC by mode, the LEF abstract and the pin order)
from the final database, reads each back in the tool that takes it at chip
level and compares the timing models with the routed block on every port
bit, as described in the integration notes. `make handoff` copies the small views
into the grade's hand-off folder once their read-back passes. `make signoff` builds the
views, runs the whole sign-off on the final layout, whose rebuilt check
compares `handoff/` with the views just built, and then the own checks on
it (`check-floorplan`, `check-yield`, `check-vt`, `check-clock`,
`scan-shift`, `reset-x`). `make images` draws the layout picture and the
congestion map, and `make model` checks the protocol models (about six
minutes, outside CI). `build/` holds every result and can be a link to a
folder elsewhere. On 8 threads the flow to the GDS took 129 minutes in
run 036 and 138 minutes in run 037, side by side, most of it in detailed
routing and the two ECO steps. The views took about 15 minutes, and a
whole sign-off run 32 to 46 minutes beside another.
