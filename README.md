# ZROP

ZROP is the multisample depth-export resolve unit of a GPU render backend.
When a pixel shader exports depth, every covered sample of a 4x MSAA quad is
tested here against a 24-bit depth buffer held in plane-compressed 4x4-pixel
tiles, the pass masks go to the color backend in arrival order, and changed
tiles move to the backend's depth cache over a credit-based memory port. The
block is one flat level, `zrop`, on ASAP7 at 1.0 GHz, with 13 fakeram macros
and an L-shaped outline around the color backend's blend block.

![Routed layout of release 1.2, run 027](runs/027_final_layout.png)

The picture is the routed and filled layout of release 1.2, run 027 (the
flow of release 1.1, byte for byte the same layout): cell density in blue,
macros in gray, the notch hatched, pins in red.

## Status

**Release 1.2 is commit 08ff018 (tag v1.2), and it is signed off**:
`make signoff` from a clean checkout with an empty build folder ended in
SIGNOFF PASS for `zrop`, with `signoff/pending` empty, and every own check
passed. The RTL is frozen at commit 1ad1e20 (LANES = 8), and the outline
of 279.7 x 215.1 um was derived from its scan netlist. Release 1.1 (commit
0613d1b, tag v1.1, run 026) and release 1.0 (commit fc873ff, tag v1.0, run
022) stay named and buildable.

Release 1.2 keeps the layout of release 1.1 and corrects two hand-off
views. The timing model is now written from the routed block's own paths,
a late and an early Liberty file per corner with the block's derates
inside, and the model check compares every one of the 1,272 signal port
bits with the routed block at SS, TT and FF: the model lies 0.00 to 0.01
ps on the pessimistic side, where release 1.1's model was up to 33.6 ps
short in setup, 27.4 ps in hold and 253.4 ps late in its earliest
clock-to-output. The `shift` constraints hold `scan_en` at the scan flops
and macro write gates instead of at the port, because OpenSTA passes no
rising edge through the kit's clock gates while their test enable is held;
OpenSTA now times every register in both modes, and its read-back fails on
any unconstrained endpoint. The floorplan check traces the 16 scan chains
on the final database.

The release run is run 027, recorded in `runs/027_release_run.rst`. It
started from a clean checkout of commit e7cdca7 (the flow of release 1.1)
beside the specification's lock, and the checkout moved on to commit
08ff018 during the ECO; that commit adds only views, constraints of
`shift` and checks that no flow stage reads. The flow took 106 minutes
and rebuilt release 1.1's layout byte for byte (the GDS and SPEF differ
only in their date records). The views and read-back took 11 minutes,
sign-off 46 and the own checks 8. Sign-off gave SIGNOFF PASS with 30
checks passed: the lock check compared the project with the
specification's lock, the rebuilt check found the ten committed views
equal to those just built, and the record check found the figures of
`runs/signoff.csv` within its bars. `signoff run --release` on the same
layout, run beside it, also gave SIGNOFF PASS, and `signoff run --record`
then ran alone on that layout and wrote `runs/signoff.csv`.

Closed: function (bench, coverage, mutants, equivalence, gate simulation,
four-state reset, scan shift), size and goals, floorplan, power grid and IR
drop, the DRC deck, lvs, the routed rule check, setup and hold in both
modes at every corner, slew and capacitance, clock-pin slew, insertion,
skew and port skew, the trunk layers and the yield rules, the hand-off
views, the timing model on every port bit and the OpenSTA timing of both
modes under the hand-off SDC.

Open: nothing is pending.

Known weaknesses, not failures of a check:

- Two halves of split leaves read over the 50 ps bar at TT, 57.4 ps
  (`u_tile_buffer/u_row_gate/u_icg_copy11_split`, 16 flops) and 51.7 ps,
  because no free site lies within 9 to 11 um of their sinks' centroids.
  The margin to the 60 ps limit is 2.6 ps, below the 55 ps that was aimed
  at. A second split of such a half, or letting legalization move a few
  neighbours, would lower it.
- Hold margin at FF is 6.3 ps (10.0 ps in release 1.0), in `shift` on
  the path from `scan_in[0]` to the SI of `u_reg_port/reg_rdata[18]`. The
  flow times that path (its constraints leave `scan_en` free, so no
  register is hidden from it), and the ECO's hold repair read every
  endpoint at 10.1 ps or more on its own parasitics; why the path reads
  3.8 ps less after the reroute was not traced.
- The timing model is exact at its table points only. Between them
  figures are interpolated and not compared, and clock ramps other than
  10 ps are derived from the shift measured at one data ramp and load
  (checked at 40 ps, where it matched to 0.01 ps).
- The hand-off `shift` SDC names one reference register for all three
  corners, so its hold slack on port paths reads up to 2.8 ps more than
  sign-off's, which takes the register nearest the mean at each corner.
- The ECO's detailed route keeps a retry that opens the net of a pin named
  by DRT-1231 and starts again, at most three times; it was not needed in
  runs 024 to 027.
- Six-line duplicates remain (listed by the `duplicates` tool) between the
  verdict procedures of the LEF, STA and model read-back scripts, the pin
  order reading of the model generator and the model check, the trunk
  query of `clock_route.tcl` and its bad case, the pin query of the
  abstract and pin-order scripts, the filler step of the route and ECO
  stages, and the leaf-slew query of `leaf_slew.tcl` and the clock
  structure script. The two added in release 1.2 were left in place so
  that the scripts stay those of the release run.

The targets against the release run are given below. Every figure is from
run 027 unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench, 12 runs | all pass | all pass | whole sign-off |
| Mutants, overall and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | whole sign-off |
| Coverage, lines and branches | 90% | 99.6%, 98.9% | whole sign-off |
| Test throughput, cycles per 1,000 quads | 2000 | 1999 | whole sign-off |
| Rewrite throughput, cycles per 1,000 quads | 2000 | 1999 | whole sign-off |
| Refit loop, cycles | 40 | 35 | whole sign-off |
| Die area | 60,170 um2 | 60,163 um2 | whole sign-off |
| Protocol models | no error or deadlock | pass | make model, commit 24b3f94 |
| Four-state reset simulation | no control output unknown after reset | pass | make reset-x |
| Scan chains | 16, within one flop | 16 of 901 to 902 flops, every scan flop on one chain, shift passes on the routed netlist | check-floorplan, make scan-shift |
| Structure, crossings, equivalence, gate simulation | pass | pass on the routed netlist | whole sign-off |
| Setup WNS at SS, after the tree and repair | 0 | +2.3 ps | flow log |
| Global route overflow, without `-allow_congestion` | 0 | 0 | flow log |
| Detailed route violations | 0 | 0, and 0 after each ECO step | flow log |
| Setup WNS, routed, func at SS | 0 | +8.0 ps | whole sign-off |
| Hold WNS, routed, func at FF and SS, shift at FF | 0 | +6.8, +32.1, +6.3 ps | whole sign-off |
| Slew and capacitance, routed | Liberty and SDC limits | 0 pins over | whole sign-off |
| DRC deck | clean | clean | whole sign-off |
| Routed rule check | clean | clean | whole sign-off |
| GDS against the database, lvs | every wire and via | pass | whole sign-off |
| Clock insertion, SS, TT, FF | 350 ps | 298.9, 225.9, 187.5 ps | check-clock |
| Clock skew, all sinks, SS, TT, FF | 80 ps | 71.3, 55.5, 48.8 ps | check-clock |
| Clock-pin slew at TT | 60 ps | 57.4 ps, 0 of 14,430 pins over | whole sign-off and check-clock |
| Port-register skew at SS | 50 ps | 26.4 ps | whole sign-off and check-clock |
| Non-leaf clock wire on M6 and M7 | 90% | 92.2% | check-clock |
| Clock trunks at double spacing | every trunk | 41 of 41 | check-yield |
| Starting utilization over the L | 52% | 52.1% | check-floorplan |
| Cells, fill, taps and macros aside | size bar 100,050 synthesized | 78,846 counted by sign-off, 95,500 routed | whole sign-off |
| SLVT share | 25% | 0% | check-vt |
| Yield rules | padding kept, reserved M7 tracks empty | pass | check-yield |
| Static IR drop, VDD and VSS | 3% | 1.51%, 1.21% | whole sign-off |
| Hand-off views | each read back, committed ones rebuilt equal | all pass, rebuilt 10 of 10 | make views, whole sign-off |
| Timing model against the routed block, 1,272 port bits | never optimistic, at most 20 ps pessimistic | 0.00 to 0.01 ps pessimistic at SS, TT and FF | make views (model check) |
| Hand-off SDC in OpenSTA, func and shift | every register timed, no unconstrained endpoint | 0 and 0 in both modes | make views (read-back) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS | whole sign-off, `--release` |

The planned size is derived in the specification (section 1.1).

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
| `handoff/` | Small hand-off views of the release layout, generated by `make handoff` |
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
stitching, the floorplan check's chain trace on a broken chain, and the
scan shift simulation. Each own check also runs once on
a bad input, which it must reject.

`make` runs the whole flow to `build/zrop/6_final.gds`, one stage at a time,
each saving its database; a stage runs again only when the content of its
inputs changes. After detailed routing the ECO runs in two stages, the
clock step (`6_2_clock.odb`) and the timing step (`6_3_eco.odb`). `make
views` writes the hand-off views (GDS, netlists, SPEF, late and early
Liberty at SS, TT and FF, SDC by mode, the LEF abstract and the pin order)
from the final database, reads each back in the tool that takes it at chip
level and compares the timing models with the routed block on every port
bit, as described in the integration notes. `make handoff` copies the small views
into `handoff/` once their read-back passes. `make signoff` builds the
views, runs the whole sign-off on the final layout, whose rebuilt check
compares `handoff/` with the views just built, and then the own checks on
it (`check-floorplan`, `check-yield`, `check-vt`, `check-clock`,
`scan-shift`, `reset-x`). `make images` draws the layout picture and the
congestion map, and `make model` checks the protocol models (about six
minutes, outside CI). `build/` holds every result and can be a link to a
folder elsewhere. On 8 threads a whole `make signoff` took 171 minutes in
run 027, most of it in detailed routing, the two ECO steps and sign-off.
