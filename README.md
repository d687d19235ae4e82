# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Routed base revision, M2 to M7 (release run)](doc/images/routed.png)

**Status: not signed off; release 1.0 is not made.** The release run
(runs/12-release.rst) built both revisions with one `make signoff` in a
clean clone, from the flow's stages at commit a0555e7 through the ECO
stages, sign-off runs and views at commit 22613d3; the commits pulled in
between are listed in the run's record. The base revision's whole sign-off
run (`--record`, figures in runs/signoff.csv) passes 26 checks, routing, drc
and lvs among them, and fails slack: setup by 7.5 ps at 9 endpoints and
hold by 10.1 ps at FF and 3.7 ps at TT on input ports' paths. The
write-reserve revision RESERVE_STATUS The own checks pass apart from the
clock insertion and skew targets. Every miss stands in signoff/pending with
its figure, cause and attempts. The hold misses have a cause that is found
and not yet repaired: with the slow and fast corners in one session, as
the flow and the ECO load them, an input delay's reference pin gets a
latency at the fast corner that is not the fast corner's own, and hid 24.5
ps on those paths.

![Clock tree of clk, release run: leaf drivers and their clusters](doc/images/clock_tree.png)

## RTL

The RTL was frozen at commit 59b1542. Run 10's report was the reason for one
change since: the tracker's searches became trees and one-hot picks (commit
2e46c5c), with every cycle unchanged (the cycle model agrees in 8 of 8 runs).
The twelve bench runs cover 100% of the counted lines and branches (two
reasoned exclusions in the ring node, listed in signoff/mecc.toml), and the
coverage check runs in CI. The write-reserve revision is a set of patches in
eco/ that `make eco-sources` applies to a copy under build/eco.

## Targets and results

Figures are from the release run (runs/12-release.rst) unless the row says
otherwise: "base" is variant `base_eco`, "reserve" is variant `reserve`.

| Target | Specification | Base | Reserve | Run |
|---|---|---|---|---|
| Read throughput | at most 4.0 cycles a line | 4.000 | R_THR_RD | bench `test=workload`, sign-off |
| Write throughput | at most 4.0 cycles a line | 4.000 | R_THR_WR | bench `test=workload`, sign-off |
| Clean-read latency | at most 7 cycles | 5 | R_LAT | bench `test=workload`, sign-off |
| Bench runs | all pass | 12 of 12 on RTL, synthesized and final netlists (bench 16 items, gatesim 24) | R_BENCH | sign-off (bench, gatesim) |
| Coverage | 90% of lines and branches | 100% and 100% | R_COV | sign-off (coverage) |
| Mutants | at least 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20); survivors in doc/verification.rst | R_MUT | sign-off (mutants) |
| Cell count | about 50,000 (the specification's estimate) | 87,524 synthesized at P = 5 (plan corrected, DR-11) | R_CELLS | sign-off (figures) |
| ECO budget | at most 300 cells added, moved or removed | - | R_BUDGET | checks/eco_count.tcl |
| Setup at SS | 0 | -7.5 ps in func, 9 endpoints; open | R_SETUP | sign-off (slack) |
| Hold | 0 at every corner | -10.1 ps at FF (146 endpoints), -3.7 ps at TT (12); open | R_HOLD | sign-off (slack) |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | R_ELEC | sign-off (electrical) |
| Clock slew | 60 ps at TT | pass | R_CLKS | sign-off (clocks) |
| Frozen tree, placement, pins, outline | as the base | - | R_FROZEN | sign-off (frozen) |
| Outline | 1.5 tall to 1 wide, 54% start | 176.526 x 264.870 um core, 54.0% at start, 55.6% routed | R_OUTLINE | checks/run.sh outline |
| Die area (goal) | at most 49,400 um2 | 48,682 um2 | R_DIE | sign-off (goals) |
| SLVT share | at most 35% of cells | 24.2% | R_SLVT | checks/run.sh slvt |
| Scan | every flop on a chain of one clock | 8 chains, 12,928 flops, shift passes on the routed netlist | R_SCAN | checks/run.sh scan |
| Clock insertion | 350 ps to every sink | 364.0 ps at SS; open | R_INS | checks/run.sh clock |
| Clock skew | 80 ps | 108.1 ps at SS with OCV; open | R_SKEW | checks/run.sh clock |
| SRAM hold (DR-12) | at least 0 at FF | 5.0 ps | R_SRAM | checks/run.sh sram |
| No unknown control output after reset | Icarus, four-state | passed on RTL and routed netlist | R_RESET | checks/run.sh reset |
| Global route | no overflow | none | - | flow, base |
| Detailed route, DRC, LVS | clean | routing, drc and lvs pass | R_ROUTE | sign-off |
| Static IR drop | 2% per rail | 1.42% VDD (9.97 mV), 1.03% VSS | R_IR | sign-off (ir) |
| Power | (reported) | 62.5 mW | R_POWER | sign-off (power) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 passed; failed slack | R_VERDICT | sign-off |
| Views | read back within a few ps | V_BASE | V_RES | checks/views.sh |
| CI | under 180 min | CI_FIG | | `.ci/run` |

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
| `make ci` | the test command CI runs (through `.ci/run`): lint, bench and mutants, coverage, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, placement |
| `make unit` | the unit benches of the decoder, the codec and the control units |
| `make model` | the code model's self-test, the tracker's Murphi models and the cycle model against the RTL |
| `make flow-step FLOW_STEP=do-cts` | one ORFS stage from its saved input, without the stages before it |
| `make checks` | the own checks of doc/checks.rst on the final database |
| `make checks-negative` | each own check on its failing case from tests/cases |
| `make signoff` | both revisions from a clean checkout: the base to GDS and three rounds of its routed timing ECO (variants `base_eco1`, `base_eco2`, and `base_eco` with hold repaired at the fast corner alone), the write-reserve revision patched into it (variant `reserve`), each revision's whole sign-off run and own checks, and both revisions' views |
| `make eco ECO_FROM=base ECO_TO=base_eco` | the timing ECO on a routed variant, written as a variant of its own with its report and GDS |
| `make eco-sources` | the write-reserve revision's RTL, bench and model: the patches in eco/ applied to a copy under build/eco |
| `make reserve-revision` | the write-reserve ECO on the routed base revision (flow/eco_function.tcl), with its cell count against the budget of 300 |
| `make views VIEWS_VARIANT=base_eco` | hand-off views of a revision: GDS, LEF, Liberty a corner, netlists, SPEF, SDC a mode; `make views-check` reads them back |
| `make picture-routed`, `make picture-clock` | the routed picture and the clock-tree picture in doc/images |

The documents are in doc/: the plan (plan.rst), the interface specification
(interface.rst), the design review (design_review.rst), the integration notes
for the channel top (integration.rst), and notes on the decoder, the tracker,
the floorplan, the cycle model and the testbench. The
run records are in runs/, and open items in signoff/pending.
