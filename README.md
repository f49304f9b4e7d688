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

![Routed layout of the 1.0 GHz grade, runs 027 and 031](runs/027_final_layout.png)
![Routed layout of the 1.1 GHz grade, run 034](runs/034_final_layout.png)

The pictures are the routed and filled layouts of the 1.0 GHz grade (run
027, which run 031 rebuilt byte for byte) and of the 1.1 GHz grade (run
034): cell density in blue, macros in gray, the notch hatched, pins in red.

## Status

**Release 1.3 is commit 136ae08. Its 1.0 GHz grade is signed off. Its
1.1 GHz grade meets timing, the layout checks and every own check, but is
not signed off: the locked testbench stops in `mutants` and `gatesim` at
0.909 ns.** The figures below are from runs 034 and 035 of commits 3964dcf
and 136ae08, whose flow and checks are those of the README's commit; later
commits add only records and documents.

The 1.0 GHz grade (`zrop`) keeps release 1.2's layout (commit 08ff018, run
027). Run 031, `make signoff` of commit e11b5a4 from a clean checkout with
an empty build folder beside the specification's lock, rebuilt that layout
byte for byte from global routing on (the GDS differs only in its date
records, the SPEF in `*DATE`). Release 1.3 adds a stage that only the
1.1 GHz grade runs; every stage hash of the 1.0 GHz build is unchanged by
it, so no stage ran again in run 035, `make signoff` of commit 3964dcf on
run 031's results, which gave SIGNOFF PASS with 30 checks passed, the lock,
the 10 committed views and the 18 recorded figures among them, and every
own check passed. `signoff run --release` on that layout at commit 3964dcf
gave SIGNOFF PASS with 30 checks passed. `signoff/pending` holds no row of `zrop`. The figures of
`runs/signoff.csv` for `zrop` were recorded on run 027's layout, which run
031 rebuilt byte for byte, so `--record` was not run again for it.

The 1.1 GHz grade (`zrop_1100`) is the frozen RTL at 909 ps in the frozen
outline and pin order, with SLVT allowed in setup repair after the tree
(specification, section 13), and a routed-fix stage after the ECO
(section 13.7). Run 034, `make GRADE=zrop_1100 signoff` from a clean
checkout with an empty build folder beside the lock (built through the
ECO's clock step at commit c7f6b47, then moved on to the routed-fix commits,
which change no earlier stage's inputs; see its record), closed timing at 909 ps (setup +1.3 ps at SS,
hold +8.4 ps at FF, both modes, every corner) with 0.2% SLVT. Sign-off's
`electrical` and `drc`, which run 030 missed (five scan-enable pins
2.9 ps over the slew limit at FF, one V1.S.2 marker), pass: the routed
fixes gave the far scan-enable pins a buffer and routed the one router V1
cut under the deck's corner spacing again (run 033). The DRC deck also
passed on two further draws of its sampled windows (`--seed 2` and `3`),
and every own check passed. After the timing models of run 034 were committed, `signoff run
--record`, alone on the same layout, gave `SIGNOFF OPEN zrop_1100: 27
passed; open: mutants, gatesim`, with the 10 committed views rebuilt equal,
and wrote the grade's figures to `runs/signoff.csv`; `signoff run
--release` gave SIGNOFF FAIL on the same two checks, since the release
bars fail any open item.

The grade's one open item, in `signoff/pending`, is the locked testbench's:

- `mutants` and `gatesim`: `test=functions` stops in its own stimulus at
  0.909 ns ("no plane found that leaves the range at sample 11 alone"): its
  range-case search gives up after 20,000 random planes, before any output
  is compared. The same run on the RTL stops alike at 0.8, 0.9, 0.95 and
  1.1 ns. The fix is a change in the locked testbench (review row R34);
  while the testbench is locked, these two checks cannot pass.

The grade is handed over from run 034's layout, with its views in
`handoff/zrop_1100` and this item listed; it is not signed off.

Closed at both grades: bench, coverage, equivalence, structure, crossings,
size and goals, floorplan and the 16 chains, power grid and IR drop, lvs,
the routed rule check, setup and hold in both modes at every corner, the
clock checks (insertion, skew, port skew, clock-pin slew, trunk layers),
the yield rules, the Vt share, scan shift, four-state reset, the hand-off
views, the timing model on every port bit and the OpenSTA timing of both
modes under the hand-off SDC, slew and capacitance, the DRC deck and the
record. Closed at 1.0 GHz only: mutants and gate simulation.

Known weaknesses, not failures of a check:

- The grade's setup margin at SS is 1.3 ps, and its clock-pin slew at TT is
  59.3 ps against 60 ps.
- The routed fixes take their session set-up and five procedures from the
  ECO's script by evaluating its commands up to the block's handle and the
  named procedures, so a change in the order of that script's set-up could
  change what the fix stage reads; the stage stops if a named procedure or
  the block's handle is missing. Its far-pin buffer is one fixed cell
  (BUFx4f), sized for the one net it has met.
- The kit's technology LEF gives V1 an 18 nm edge spacing only, where the
  DRC deck asks for 23 nm corner to corner (V1.S.2), and sign-off's DRC
  deck reads a sample of the die's windows. The 1.1 GHz grade's routed
  fixes scan every V1 cut of the die for this rule; the 1.0 GHz grade does
  not run them, and the same scan of its layout found no such pair (run
  033). Any other rule that the LEF leaves out would be seen only in the
  sampled windows.
- The mirroring step of detailed placement breaks ties between equal
  orientations differently between runs whose scripts, paths or
  environment differ (run 029). Placed and repaired databases therefore
  differ by a few orientations from run to run, as they did between runs
  026 and 027; in runs 031 and 034 the difference did not carry past the
  repair stage.
- In the 1.0 GHz grade, two halves of split leaves read over the 50 ps bar
  at TT (57.4 and 51.7 ps), hold margin at FF is 6.3 ps in `shift` on
  `scan_in[0]` to the SI of `u_reg_port/reg_rdata[18]`, the timing model is
  compared at its table points only, the hand-off `shift` SDC names one
  reference register for all corners (port-path hold up to 2.8 ps above
  sign-off's), and the ECO keeps its DRT-1231 retry guard (not needed in
  runs 024 to 031).
- Six-line duplicates remain between the verdict procedures of the LEF,
  STA and model read-back scripts, the pin order reading of the model
  generator and the model check, the trunk query of `clock_route.tcl` and
  its bad case, the pin query of the abstract and pin-order scripts, the
  filler step of the route and ECO stages, and the leaf-slew query of
  `leaf_slew.tcl` and the clock structure script. The grade setting and the
  routed fixes added none.

The targets are given below for each grade, with the run of each figure.
Runs 027, 031 and 035 give the same 1.0 GHz layout and figures.

| Target | Limit, 1.0 / 1.1 GHz | 1.0 GHz, runs 031 and 035 | 1.1 GHz, run 034 | Source |
|---|---|---|---|---|
| Core period at SS | 1000 / 909 ps | 1000 ps | 909 ps | whole sign-off |
| Bench, 12 runs | all pass | all pass | all pass on the RTL | whole sign-off |
| Mutants, overall and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | not run: the testbench stops at 0.909 ns | whole sign-off |
| Coverage, lines and branches | 90% | 99.6%, 98.9% | 99.6%, 98.9% | whole sign-off |
| Test and rewrite throughput, cycles per 1,000 quads | 2000 | 1999, 1999 | 1999, 1999 | whole sign-off |
| Refit loop, cycles | 40 | 35 | 35 | whole sign-off |
| Die area | 60,170 um2 | 60,163 um2 | 60,163 um2 | whole sign-off |
| Protocol models | no error or deadlock | pass | same RTL | make model, commit 24b3f94 |
| Four-state reset simulation | no control output unknown after reset | pass | pass | make reset-x |
| Scan chains | 16, within one flop | 16 of 901 to 902 flops, shift passes | 16 of 901 to 902 flops, shift passes | check-floorplan, make scan-shift |
| Structure, crossings, equivalence | pass | pass | pass | whole sign-off |
| Gate simulation | pass | pass | fails in `test=functions` only, the testbench's stop | whole sign-off |
| Setup WNS at SS after the tree and repair | 0 | +2.3 ps | -1.8 ps | flow log |
| Global route overflow | 0 | 0 | 0 | flow log |
| Detailed route violations | 0 | 0 | 0 | flow log |
| Setup WNS, routed, func at SS | 0 | +8.0 ps | +1.3 ps | whole sign-off |
| Hold WNS, routed, worst (FF) | 0 | +6.3 ps | +8.4 ps | whole sign-off |
| Slew and capacitance, routed | Liberty and SDC limits | 0 pins over | 0 pins over (run 030: 5 at FF) | whole sign-off |
| DRC deck | clean | clean | clean (run 030: 1 V1.S.2 marker) | whole sign-off |
| Routed rule check, lvs | clean, every wire and via | pass | pass | whole sign-off |
| Clock insertion, SS, TT, FF | 350 ps | 298.9, 225.9, 187.5 ps | 301.3, 230.1, 191.6 ps | check-clock |
| Clock skew, all sinks, SS, TT, FF | 80 ps | 71.3, 55.5, 48.8 ps | 74.2, 60.1, 53.2 ps | check-clock |
| Clock-pin slew at TT | 60 ps | 57.4 ps | 59.3 ps | check-clock |
| Port-register skew at SS | 5% of the period | 26.4 ps (50 ps) | 27.3 ps (45.5 ps) | check-clock, whole sign-off |
| Non-leaf clock wire on M6 and M7 | 90% | 92.2% | 93.2% | check-clock |
| Clock trunks at double spacing | every trunk | 41 of 41 | 41 of 41 | check-yield |
| Starting utilization over the L | 52% | 52.1% | 52.1% | check-floorplan |
| Cells, fill, taps and macros aside | size bar 100,050 synthesized | 78,846 counted, 95,500 routed | 78,846 counted, 95,511 routed | whole sign-off, check-vt |
| SLVT share | 25% | 0% | 0.2% (193 cells) | check-vt |
| Yield rules | padding kept, reserved M7 tracks empty | pass | pass | check-yield |
| Static IR drop on VDD | 3% | 1.51% at 83.7 mW | 1.60% at 89.4 mW | whole sign-off |
| Hand-off views | read back, committed ones rebuilt equal | pass, 10 of 10 rebuilt | pass, 10 of 10 rebuilt after the models were committed from this run | make views, whole sign-off |
| Timing model against the block, 1,272 port bits | never optimistic, at most 20 ps pessimistic | 0.00 to 0.01 ps | 0.00 to 0.01 ps | make views |
| Hand-off SDC in OpenSTA | no unconstrained endpoint | 0 in both modes | 0 in both modes | make views |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF OPEN, 27 passed (record run); open: mutants, gatesim | whole sign-off |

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
CI. CI took 1,462 s on commit 548c489 from a clean clone with an empty
HOME, with sign-off runs beside it.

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
folder elsewhere. On 8 threads a whole `make signoff` took 171 minutes in
run 027, and 148 and 149 minutes in runs 031 and 030, side by side,
most of it in detailed routing, the two ECO steps and sign-off.
