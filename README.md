# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Routed base revision, M2 to M7 (run 11)](doc/images/routed.png)

**Status: not signed off.** Run 11 (runs/11-closure-pass.rst) rebuilt the
block from synthesis with the restructured tracker (commit 2e46c5c), our own
clock tree and the chains restitched by clock leaf, and closed it with the
routed timing ECO. Its whole sign-off run on the base revision
(`signoff run --record`, variant `base_eco2`, figures in runs/signoff.csv)
passes 25 checks. Slack stays open, missing setup by 15.3 ps at 18
endpoints and hold by 0.4 ps at one SRAM input. drc and routing fail on
min-area, via-enclosure and corner-spacing markers over the whole die. Those
come from the ECO, which extracted parasitics before writing its database
and so dropped the router's patch shapes; the flow's own routed variant of
the same run passes drc, lvs and routing. The ECO script now writes first,
and has not been rerun with that fix. The own checks miss the clock
insertion and skew targets and, with the same endpoint, SRAM hold. Every
miss stands in signoff/pending with its cause. The write-reserve revision
(doc/interface.rst, eco/) passes its bench, coverage and mutants, and its
ECO script has passed equiv, rtl and frozen on trial databases, but it has
not yet been routed or signed off.

![Clock tree of clk, run 11: leaf drivers and their clusters](doc/images/clock_tree.png)

## RTL

The RTL was frozen at commit 59b1542. Run 10's report was the reason for one
change since: the tracker's searches became trees and one-hot picks (commit
2e46c5c), with every cycle unchanged (the cycle model agrees in 8 of 8 runs).
The twelve bench runs cover 100% of the counted lines and branches (two
reasoned exclusions in the ring node, listed in signoff/mecc.toml), and the
coverage check runs in CI. The write-reserve revision is a set of patches in
eco/ that `make eco-sources` applies to a copy under build/eco.

## Targets and results

Figures are from run 11 (flow of commit df007c6, base revision after the
timing ECO of commit 0726f25) unless the row says otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| Read throughput | at most 4.0 cycles a line | 4.000 | bench `test=workload`, run 11 sign-off |
| Write throughput | at most 4.0 cycles a line | 4.000 | bench `test=workload`, run 11 sign-off |
| Clean-read latency | at most 7 cycles | 5 | bench `test=workload`, run 11 sign-off |
| Bench runs | all pass | 12 of 12, and on the synthesized and final netlists | run 11 sign-off (bench, gatesim) |
| Coverage | 90% of lines and branches | 100% and 100% | run 11 sign-off |
| Mutants, all modules | at least 85% | 90% (27 of 30) | run 11 sign-off, doc/verification.rst |
| Mutants, control logic | at least 70% | 95% (19 of 20) | run 11 sign-off |
| Cell count | about 50,000 (the specification's estimate) | 87,524 synthesized at P = 5 (plan corrected, DR-11) | run 11 synthesis |
| Setup at SS | 0 | -15.3 ps in func, 18 endpoints; open | run 11 sign-off |
| Hold | 0 at every corner | -0.4 ps at FF, 1 endpoint; open | run 11 sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | run 11 sign-off (electrical) |
| Clock slew | 60 ps at TT | pass (47.7 ps worst at placement) | run 11 sign-off (clocks) |
| Outline | 1.5 tall to 1 wide, 54% start | 176.53 x 264.87 um core, 54.0% at start, 55.6% routed | run 11 (checks/run.sh outline) |
| Die area (goal) | at most 49,400 um2 | 48,682 um2 | run 11 sign-off (goals) |
| SLVT share | at most 35% of cells | 24.0% | run 11 (checks/run.sh slvt) |
| Scan | every flop on a chain of one clock | 8 chains, 12,928 flops, shift passes on the routed netlist | run 11 (checks/run.sh scan) |
| Clock insertion | 350 ps to every sink | 368.9 ps at SS; open | run 11 (checks/run.sh clock) |
| Clock skew | 80 ps | 102.1 ps at SS with OCV; open | run 11 (checks/run.sh clock) |
| SRAM hold (DR-12) | at least 0 at FF | -0.4 ps, 1 pin; open | run 11 (checks/run.sh sram) |
| No unknown control output after reset | Icarus, four-state | passed on RTL and routed netlist | run 11 (checks/run.sh reset) |
| Global route | no overflow | none | run 11 |
| Detailed route | no violation | 0 router violations in the flow; sign-off's routing check passes on the flow's variant and fails after the ECO (41,406 markers, patches dropped); open | run 11 |
| DRC and LVS | clean | LVS passes; DRC fails after the timing ECO (25,923 V1.M2.EN.2, 2,739 M3.S.6, 492 M2.S.6, 14 V1.S.3) and passes on the flow's routed variant; open | run 11 sign-off |
| Static IR drop | 2% per rail | 1.42% VDD (9.97 mV), 1.03% VSS, at 62.3 mW | run 11 sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 passed; failed routing and drc; open slack | run 11 sign-off |
| Views | read back within a few ps | 0.0 ps largest arc difference at slow, typical and fast | run 11 (checks/views.sh on variant base_eco2) |
| CI | under 180 min | 28 min (1,691 s) for `.ci/run` on a clean clone of commit 0726f25 | this session |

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
| `make signoff` | both revisions from a clean checkout: the base to GDS and two rounds of its routed timing ECO (variants `base_eco1` and `base_eco`), the write-reserve revision patched into it (variant `reserve`), each revision's whole sign-off run and own checks, and both revisions' views |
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
