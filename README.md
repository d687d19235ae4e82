# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Routed base revision, M2 to M7 (run 24, the RTL of dc5f37b)](doc/images/routed.png)

**The base revision of the current RTL is signed off. The write-reserve
revision of the current RTL is not.** The current RTL is that of commit
dc5f37b, and the current write-reserve patch is that of commit 8697042.

| Revision | Signed-off layout | Last finished layout |
|---|---|---|
| Base | run 24 (runs/24-long-locator.rst), commit dc5f37b: SIGNOFF PASS, `mecc`, 28 checks, recorded (the `mecc` rows of runs/signoff.csv); own checks 6 of 6; views read back | run 25 (runs/25-reserve-sign-off.rst), a clean clone of b52afe3 (the same RTL and base flow): routed through both ECO rounds with 0 router violations, report and GDS written; no sign-off run |
| Write reserve | run 23 (runs/23-decoder-mend.rst), commit 20944fe, whose decoder still accepts a locator longer than the bound (decoder notes, Decision): SIGNOFF PASS, recorded (the `mecc_eco` rows of runs/signoff.csv) | run 24, the patch of commit 8697042 on run 24's base revision: routed with 0 router violations; no sign-off run, own checks or views. The sign-off command's electrical check alone passed on it (`--only electrical`, SIGNOFF PARTIAL, which is no sign-off) |

Run 25 builds both revisions of the current RTL again with `make signoff
SIGNOFF_FLAGS=--record`. The session's landing stopped it while the
write-reserve revision was in its detailed route. A whole `make signoff`
takes about 7 h 50 min.

Release 1.0 is commit 4459350 (tag release-1.0, release run 5,
runs/16-release.rst, SIGNOFF PASS for both revisions). Its decoder reports
some lines beyond the bound as corrected although they are no codeword
(decoder notes, Decision), and its clock tree and views differ from the
current ones (integration notes, Release 1.0).

Every ECO script and patch in the tree (the two timing rounds of the base
revision and the write-reserve patches in eco/) is part of `make signoff`;
none is kept for an earlier layout only.

CI (`.ci/run` on a clean clone with an empty HOME) passed on commit 4fe0047
in 1,059 s (6 of 6 steps).

![Clock tree of clk, run 24 (split-tap H-tree): taps, bottom buffers, leaf drivers and their clusters](doc/images/clock_tree.png)

## RTL

The RTL was frozen at commit 59b1542. Three changes followed. In commit
2e46c5c the tracker's searches became trees and one-hot picks, with every
cycle unchanged (the cycle model agrees in 8 of 8 runs). Commits 20944fe and
dc5f37b set the degree that the solver hands the corrector, so that a line
fails with status 10 when its locator is one degree short of f + L or longer
than the bound allows (2L + f > 16) (decoder notes, Decision). The retry
bench run ends with five such words on a read and on a partial write of mask
0. The twelve bench runs cover 100% of the counted lines and branches (1,058
and 519, with two reasoned exclusions in the ring node, listed in
signoff/mecc.toml), the mutant check catches 27 of 30 and 19 of 20 (the
coverage and mutant checks of the sign-off command on the current RTL and
testbench), and both checks run in CI. Before its last read-back, the
`core_reset` bench run resets the core while the encoder holds two writes,
after which every write must reach the media as a codeword (Greenfly-MECC
testbench, paragraph Core reset while the encoder holds two writes). The
write-reserve revision is a set of patches in eco/ that `make eco-sources`
applies to a copy under build/eco.

## Targets and results

Figures are from run 24 (runs/24-long-locator.rst), the layouts of the RTL
of dc5f37b: "base" is variant `base_eco`, "reserve" is variant `reserve`
laid out with the patch of 8697042. "sign-off" names a check of the
revision's recorded sign-off run, "checks/run.sh" one of the own checks run
beside it. "Not run" means that the check has not run on that layout.

| Target | Specification | Base | Reserve | Run |
|---|---|---|---|---|
| Read throughput | at most 4.0 cycles a line | 4.000 | 4.000 (bench on the ECO RTL) | bench `test=workload`, sign-off (goals) |
| Write throughput | at most 4.0 cycles a line | 4.000 | 4.000 (bench on the ECO RTL) | bench `test=workload`, sign-off (goals) |
| Clean-read latency | at most 7 cycles | 5 | 5 (bench on the ECO RTL) | bench `test=workload`, sign-off (goals) |
| Bench runs | all pass | 12 of 12 on RTL, synthesized and final netlists (bench 16 items, gatesim 24) | 12 of 12 on the ECO RTL (`full,reserve` among them, bench 16 items); gate-level not run on this layout | sign-off (bench, gatesim) |
| Coverage | 90% of lines and branches | 100% (1,058 lines) and 100% (519 branches) | 100% (1,061 lines) and 100% (525 branches), `--only coverage` | sign-off (coverage) |
| Mutants | at least 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20); survivors in doc/verification.rst | 90% (27 of 30) and 95% (19 of 20), the same four survivors | sign-off (mutants) |
| Cell count | about 50,000 (the specification's estimate) | 87,198 synthesized at P = 5 (plan corrected, DR-11); 80,270 placed, buffers and ties aside | not run | sign-off (figures, size) |
| ECO budget | at most 300 cells added, moved or removed | - | 139 (103 added, 0 moved, 36 removed; 2 resized in place) | checks/eco_count.tcl |
| Setup at SS | 0 | +33.8 ps in func (u_host_if/cmd_addr[12] to u_tracker/prev[45][0]) | not run | sign-off (slack) |
| Hold | 0 at every corner | +0.8 ps at FF (host_rsp_ready to u_host_if/host_rsp_valid), +6.5 ps at TT, +9.3 ps at SS | not run | sign-off (slack) |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass: 0 pins over, worst slew 269.3 of 320 ps (FF), worst load 17.71 of 23.04 fF | `--only electrical` (no sign-off): 0 pins over, worst slew 308.2 of 320 ps (SS, eco_cell_112/A1) | sign-off (electrical) |
| Clock slew | 60 ps at TT | 52.1 ps | not run | sign-off (clocks) |
| Frozen tree, placement, pins, outline | as the base | - | not run | sign-off (frozen) |
| Outline | 1.5 tall to 1 wide, 54% start | 176.310 x 264.600 um core, 54.0% at start, 55.9% routed | same core; not run | checks/run.sh outline |
| Die area (goal) | at most 49,400 um2 | 48,575 um2 | 48,575 um2 (same outline) | sign-off (goals) |
| SLVT share | at most 35% of cells | 23.0% | not run | checks/run.sh slvt |
| Scan | every flop on a chain of one clock | 8 chains, 12,940 flops, shift passes on the routed netlist | not run | checks/run.sh scan |
| Clock insertion | 350 ps to every sink | 307.6 ps at SS | not run | checks/run.sh clock |
| Clock skew | 80 ps | 42.8 ps global, 69.8 ps with OCV at SS | not run (signoff/pending) | checks/run.sh clock |
| SRAM hold (DR-12) | at least 0 at FF | 16.5 ps | not run | checks/run.sh sram |
| No unknown control output after reset | Icarus, four-state | passed on RTL and routed netlist | not run | checks/run.sh reset |
| Global route | no overflow | none | - | flow, base |
| Detailed route, DRC, LVS | clean | routing, drc and lvs pass | 0 router violations; sign-off routing, drc and lvs not run | sign-off |
| Static IR drop | 2% per rail | 1.35% VDD (9.44 mV), 1.10% VSS (7.71 mV) | not run | sign-off (ir) |
| Power | (reported) | 62.5 mW at TT | not run | sign-off (power) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | not run | sign-off |
| Views | read back within a few ps | passed at slow, typical and fast, largest arc difference 0.0 ps | not written | checks/views.sh |
| CI | under 180 min | 1,059 s on a clean clone of 4fe0047 |  | `.ci/run` |

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD
and Yosys (read_slang built in), Verilator 5, Python 3, and, for `make model`
only, Debian's `rumur` package, which the target installs.

## Use

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench`: the twelve bench runs on the RTL |
| `make mutants` | the same with the mutant check |
| `make ci` | the test command CI runs (through `.ci/run`): lint, the frozen except list's writer on its cases from tests/cases, bench and mutants, coverage, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, placement |
| `make unit` | the unit benches of the decoder, the codec and the control units |
| `make model` | the code model's self-test, the tracker's Murphi models and the cycle model against the RTL |
| `make flow-step FLOW_STEP=do-cts` | one ORFS stage from its saved input, without the stages before it |
| `make checks` | the own checks of doc/checks.rst on the final database |
| `make checks-negative` | each own check on its failing case from tests/cases |
| `make signoff` | both revisions from a clean checkout: the base routed, then two rounds of its routed timing ECO (variant `base_eco1` with setup repaired to a 40 ps margin, and `base_eco` with hold repaired at the fast corner alone), the write-reserve revision patched into it (variant `reserve`), each revision's whole sign-off run and own checks, and both revisions' views |
| `make eco ECO_FROM=base ECO_TO=base_eco` | the timing ECO on a routed variant, written as a variant of its own with its report and GDS; its routing runs in OpenROAD sessions of its own (flow/eco_route.tcl), started again after a DRT-1231 stop |
| `make eco-sources` | the write-reserve revision's RTL, bench and model: the patches in eco/ applied to a copy under build/eco |
| `make reserve-revision` | the write-reserve ECO on the routed base revision (flow/eco_function.tcl), with its cell count against the budget of 300 and the [frozen] except list that its sign-off configuration includes, written from the edit's printed list (`make eco-function-frozen`) |
| `make views` | hand-off views of the signed-off base revision in build/views/base-revision: GDS, LEF, Liberty a corner, netlists, SPEF, SDC a mode; `make views-check` reads them back |
| `make views VIEWS_REVISION=reserve` | the same for the write-reserve revision, in build/views/write-reserve-revision |
| `make picture-routed`, `make picture-clock` | the routed picture and the clock-tree picture in doc/images |

The documents are in doc/: the plan (plan.rst), the interface specification
(interface.rst), the design review (design_review.rst), the integration notes
for the channel top (integration.rst), and notes on the decoder, the tracker,
the floorplan, the cycle model and the testbench. The
run records are in runs/, and open items in signoff/pending.
