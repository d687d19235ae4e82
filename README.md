# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Routed base revision, M2 to M7 (run 26, the RTL of dc5f37b)](doc/images/routed.png)

**Both revisions of the current RTL are signed off.** The current RTL is
that of commit dc5f37b, and the current write-reserve patch is that of
commit 8697042. Both layouts come from run 26 (runs/26-reserve-sign-off.rst),
`make signoff`'s recipe step by step from a clean clone of 967ac4a: the
write-reserve revision is patched into that run's base revision.

| Revision | Signed-off layout |
|---|---|
| Base | run 26, clean clone of commit 967ac4a (RTL of dc5f37b), variant `base_eco`: SIGNOFF PASS, `mecc`, 28 checks, recorded (the `mecc` rows of runs/signoff.csv); own checks 6 of 6; views read back at slow, typical and fast |
| Write reserve | run 26, clean clone of commit 967ac4a (RTL of dc5f37b, patch of 8697042), variant `reserve`, patched into run 26's base revision: SIGNOFF PASS, `mecc_eco`, 29 checks, recorded (the `mecc_eco` rows of runs/signoff.csv); own checks 6 of 6; ECO count 139 of 300; views read back at slow, typical and fast |

`make signoff`'s steps took 3 h 43 min in run 26.

Release 1.0 is commit 4459350 (tag release-1.0, release run 5,
runs/16-release.rst, SIGNOFF PASS for both revisions). Its decoder reports
some lines beyond the bound as corrected although they are no codeword
(decoder notes, Decision), and its clock tree and views differ from the
current ones (integration notes, Release 1.0).

Every ECO script and patch in the tree (the two timing rounds of the base
revision and the write-reserve patches in eco/) is part of `make signoff`;
none is kept for an earlier layout only.

CI (`.ci/run` on a clean clone with an empty HOME) passed on commit 32203ca
in 1,410 s (6 of 6 steps).

![Clock tree of clk, run 26 (split-tap H-tree): taps, bottom buffers, leaf drivers and their clusters](doc/images/clock_tree.png)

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

Figures are from run 26 (runs/26-reserve-sign-off.rst), the layouts of the
RTL of dc5f37b: "base" is variant `base_eco`, "reserve" is variant `reserve`
laid out with the patch of 8697042. "sign-off" names a check of the
revision's recorded sign-off run, "checks/run.sh" one of the own checks run
beside it.

| Target | Specification | Base | Reserve | Run |
|---|---|---|---|---|
| Read throughput | at most 4.0 cycles a line | 4.000 | 4.000 | bench `test=workload`, sign-off (goals) |
| Write throughput | at most 4.0 cycles a line | 4.000 | 4.000 | bench `test=workload`, sign-off (goals) |
| Clean-read latency | at most 7 cycles | 5 | 5 | bench `test=workload`, sign-off (goals) |
| Bench runs | all pass | 12 of 12 on RTL, synthesized and final netlists (bench 16 items, gatesim 24) | 12 of 12 on the ECO RTL, synthesized and final netlists (`full,reserve` among them; bench 16 items, gatesim 24) | sign-off (bench, gatesim) |
| Coverage | 90% of lines and branches | 100% (1,058 lines) and 100% (519 branches) | 100% (1,061 lines) and 100% (525 branches) | sign-off (coverage) |
| Mutants | at least 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20); survivors in doc/verification.rst | 90% (27 of 30) and 95% (19 of 20), the same four survivors | sign-off (mutants) |
| Cell count | about 50,000 (the specification's estimate) | 87,198 synthesized at P = 5 (plan corrected, DR-11); 80,270 placed, buffers and ties aside | 87,424 synthesized; 80,445 placed, buffers and ties aside | sign-off (figures, size) |
| ECO budget | at most 300 cells added, moved or removed | - | 139 (103 added, 0 moved, 36 removed; 2 resized in place) | sign-off (goals), checks/eco_count.tcl |
| Setup at SS | 0 | +29.2 ps in func (u_host_if/cmd_addr[12] to u_tracker/prev[1][3]) | +29.1 ps, the same path | sign-off (slack) |
| Hold | 0 at every corner | +1.5 ps at FF (media_rd_tag[2] to u_syndrome/lookup_tag[2]), +6.1 ps at TT, +5.7 ps at SS | +0.8 ps at FF (the same path), +6.5 ps at TT, +5.1 ps at SS | sign-off (slack) |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass: 0 pins over, worst slew 271.7 of 320 ps (SS), worst load 18.29 of 23.04 fF (FF) | pass: 0 pins over, worst slew 305.2 of 320 ps (SS, eco_cell_112/A1), worst load 18.29 of 23.04 fF (FF) | sign-off (electrical) |
| Clock slew | 60 ps at TT | 51.9 ps | 51.9 ps | sign-off (clocks) |
| Frozen tree, placement, pins, outline | as the base | - | 0 changes outside the 39 listed names | sign-off (frozen) |
| Outline | 1.5 tall to 1 wide, 54% start | 176.310 x 264.600 um core, 54.0% at start, 55.9% routed | the same | checks/run.sh outline |
| Die area (goal) | at most 49,400 um2 | 48,575 um2 | 48,575 um2 | sign-off (goals) |
| SLVT share | at most 35% of cells | 23.0% | 23.0% | checks/run.sh slvt |
| Scan | every flop on a chain of one clock | 8 chains, 12,940 flops, shift passes on the routed netlist | 8 chains, 12,943 flops, shift passes on the routed netlist | checks/run.sh scan |
| Clock insertion | 350 ps to every sink | 310.9 ps at SS | 311.1 ps at SS | checks/run.sh clock |
| Clock skew | 80 ps | 46.3 ps global, 73.4 ps with OCV at SS | 46.4 ps global, 73.4 ps with OCV at SS | checks/run.sh clock |
| SRAM hold (DR-12) | at least 0 at FF | 17.0 ps | 17.0 ps | checks/run.sh sram |
| No unknown control output after reset | Icarus, four-state | passed on RTL and routed netlist | passed on RTL and routed netlist | checks/run.sh reset |
| Global route | no overflow | none | - | flow, base |
| Detailed route, DRC, LVS | clean | routing, drc and lvs pass | routing, drc and lvs pass | sign-off |
| Static IR drop | 2% per rail | 1.35% VDD (9.44 mV), 1.10% VSS (7.71 mV) | 1.35% VDD (9.43 mV), 1.10% VSS (7.70 mV) | sign-off (ir) |
| Power | (reported) | 62.5 mW at TT | 62.2 mW at TT | sign-off (power) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | sign-off |
| Views | read back within a few ps | passed at slow, typical and fast, largest arc difference 0.0 ps | passed at slow, typical and fast, largest arc difference 0.0 ps | checks/views.sh |
| CI | under 180 min | 1,410 s on a clean clone of 32203ca |  | `.ci/run` |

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
run records are in runs/. Open items of the sign-off command stand in
signoff/pending when there are any; after run 26 there are none, and the
file is gone.
