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
clean clone: the flow's stages at commit a0555e7, then the ECO stages,
sign-off runs, own checks and views at commits up to 292da77, each pulled
in before the stage that reads it (listed in the run's record).

* Base revision: its whole sign-off run (`--record`, figures in
  runs/signoff.csv) passes 26 checks, routing, drc and lvs among them, and
  fails slack: setup by 7.5 ps at 9 endpoints, hold by 10.1 ps at FF and
  3.7 ps at TT on input ports' paths.
* Write-reserve revision: patched into the base by script (134 cells of the
  300 budget). It passes 26 checks, equiv, rtl and frozen among them. It
  fails electrical on its new flops' scan enable, which the script took
  from the wrong net, and has the base's slack misses (setup -5.2 ps).
* Own checks: they pass on both revisions apart from the clock insertion
  and skew targets.

Every miss stands in signoff/pending with its figure, cause and attempts.
Two fixes came after the release run and are committed, not yet built into
both revisions:

* Hold: with the slow and fast corners in one session, as the flow and the
  ECO load them, an input delay's reference pin got a latency at the fast
  corner that is not the fast corner's own, which hid 24.5 ps on those
  paths. An ECO round with the fast corner alone, tried on the release
  run's base revision, met hold at FF, TT and SS (+5.0, +10.4, +15.0 ps by
  `signoff run --only slack`), and is now the base revision's third round.
* Scan enable: the reserve ECO now takes the new flops' SE from their
  neighbour's leaf of the scan_en tree.

Setup stays open at -7.5 ps: each ECO round repairs on Steiner estimates of
the nets it changes, and those nets came out 18 to 33 ps slower once
routed.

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
| Read throughput | at most 4.0 cycles a line | 4.000 | 4.000 | bench `test=workload`, sign-off |
| Write throughput | at most 4.0 cycles a line | 4.000 | 4.000 | bench `test=workload`, sign-off |
| Clean-read latency | at most 7 cycles | 5 | 5 | bench `test=workload`, sign-off |
| Bench runs | all pass | 12 of 12 on RTL, synthesized and final netlists (bench 16 items, gatesim 24) | 12 of 12 (`full,reserve` among them), and on both netlists | sign-off (bench, gatesim) |
| Coverage | 90% of lines and branches | 100% and 100% | 100% (1,050 lines) and 100% (521 branches) | sign-off (coverage) |
| Mutants | at least 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20); survivors in doc/verification.rst | 90% and 95% | sign-off (mutants) |
| Cell count | about 50,000 (the specification's estimate) | 87,524 synthesized at P = 5 (plan corrected, DR-11) | 87,189 in its spliced synthesis netlist | sign-off (figures) |
| ECO budget | at most 300 cells added, moved or removed | - | 134 (96 added, 0 moved, 38 removed) | checks/eco_count.tcl |
| Setup at SS | 0 | -7.5 ps in func, 9 endpoints; open | -5.2 ps, 4 endpoints; open | sign-off (slack) |
| Hold | 0 at every corner | -10.1 ps at FF (146 endpoints), -3.7 ps at TT (12); open | -10.2 ps at FF (151), -3.8 ps at TT (10); open | sign-off (slack) |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | fail: 430 ps slew on the new flops' SE pins (script fixed, not rebuilt) | sign-off (electrical) |
| Clock slew | 60 ps at TT | pass | pass | sign-off (clocks) |
| Frozen tree, placement, pins, outline | as the base | - | pass, 0 changes outside the 41 listed names | sign-off (frozen) |
| Outline | 1.5 tall to 1 wide, 54% start | 176.526 x 264.870 um core, 54.0% at start, 55.6% routed | same core, 55.6% routed | checks/run.sh outline |
| Die area (goal) | at most 49,400 um2 | 48,682 um2 | 48,682 um2 | sign-off (goals) |
| SLVT share | at most 35% of cells | 24.2% | 24.2% | checks/run.sh slvt |
| Scan | every flop on a chain of one clock | 8 chains, 12,928 flops, shift passes on the routed netlist | 8 chains, 12,931 flops, shift passes | checks/run.sh scan |
| Clock insertion | 350 ps to every sink | 364.0 ps at SS; open | 364.2 ps; open | checks/run.sh clock |
| Clock skew | 80 ps | 108.1 ps at SS with OCV; open | 108.3 ps; open | checks/run.sh clock |
| SRAM hold (DR-12) | at least 0 at FF | 5.0 ps | 5.0 ps | checks/run.sh sram |
| No unknown control output after reset | Icarus, four-state | passed on RTL and routed netlist | passed on RTL and routed netlist | checks/run.sh reset |
| Global route | no overflow | none | - | flow, base |
| Detailed route, DRC, LVS | clean | routing, drc and lvs pass | routing, drc and lvs pass | sign-off |
| Static IR drop | 2% per rail | 1.42% VDD (9.97 mV), 1.03% VSS | 1.42% VDD, 1.02% VSS | sign-off (ir) |
| Power | (reported) | 62.5 mW | 62.3 mW | sign-off (power) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 passed; failed slack | SIGNOFF FAIL, 26 passed; failed electrical; open slack | sign-off |
| Views | read back within a few ps | passed at slow, typical and fast, largest arc difference 0.0 ps | passed at slow, typical and fast, 0.0 ps | checks/views.sh |
| CI | under 180 min | 36 min (2,162 s), 5 of 5 steps, for `.ci/run` on a clean clone of commit 3791ae9 with an empty HOME | | `.ci/run` |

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
