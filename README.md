# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Placed design at P = 5: SRAMs in blue, cell density in grey (run 05)](doc/images/placed.png)

**Status: not signed off.** The RTL is frozen at commit 59b1542 (see below).
The first full pass (runs/07-first-full-pass.rst) placed the design, built
the clock tree without timing repair and routed it globally with no overflow.
Detailed routing then stopped on SRAM pins that lay between M4 tracks. The
design has been placed again with that and the other fixes
(runs/08-placement-fixes.rst), which is where the next pass starts. Setup after the tree is -274 ps and SRAM hold
-120 ps before any repair, and the clock insertion and skew targets are
missed. No GDS exists yet and the whole sign-off run has not been made, so
most sign-off checks have no figure. Every known miss stands in
signoff/pending.

## RTL freeze

The RTL is frozen at commit 59b1542. The twelve bench runs cover 100% of the
counted lines and branches (two reasoned exclusions in the ring node, listed
in signoff/mecc.toml), and the coverage check runs in CI. From here on an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read throughput | at most 4.0 cycles a line | 4.000 | bench `test=workload` |
| Write throughput | at most 4.0 cycles a line | 4.000 | bench `test=workload` |
| Clean-read latency | at most 7 cycles | 5 | bench `test=workload` |
| Bench runs | all pass | 12 of 12 | `make bench` |
| Coverage | 90% of lines and branches | 100% and 100% (99.8% and 99.6% without exclusions) | `make coverage` |
| Mutants, all modules | at least 85% | 90% (27 of 30) | `make mutants`, doc/verification.rst |
| Mutants, control logic | at least 70% | 95% (19 of 20) | `make mutants`, doc/verification.rst |
| Cell count | about 50,000 (estimate) | 89,517 synthesized at P = 5; open | runs/07-first-full-pass.rst |
| Setup at SS after placement | within 5% of 1.111 ns (-56 ps) | -44.6 ps, TNS -1,380.7 ps | runs/05-placement-p5-issue-pick.rst |
| Setup at SS after the tree | 0 | -274.2 ps before repair; open | runs/07-first-full-pass.rst |
| Outline | 1.5 tall to 1 wide, 54% start | 176.85 x 265.41 um, 54.0% | runs/08-placement-fixes.rst |
| SLVT share | at most 35% of cells | 24.5% after the tree | runs/07-first-full-pass.rst |
| Scan | every flop on a chain of one clock | 8 chains, 12,935 flops, shift passes | runs/08-placement-fixes.rst |
| Clock insertion | 350 ps to every sink | 540.6 ps (flops), 513.0 ps (SRAMs) at SS; open | runs/08-placement-fixes.rst |
| Clock skew | 80 ps | 165.2 ps over the flops at SS with OCV; open | runs/08-placement-fixes.rst |
| SRAM hold (DR-12) | at least 0 at FF | -73.4 ps before repair; open | runs/08-placement-fixes.rst |
| No unknown control output after reset | Icarus, four-state | passed on RTL and placed netlist | runs/08-placement-fixes.rst |
| Global route | no overflow | none | runs/07-first-full-pass.rst |
| Detailed route | no violation | stopped on SRAM pin access (DRT-0255); floorplan fixed | runs/07-first-full-pass.rst |
| Static IR drop | 2% per rail | not run yet | |
| Sign-off | SIGNOFF PASS | not run yet | |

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
| `make signoff` | everything to GDS, the whole sign-off run and the own checks |

The documents are in doc/: the plan (plan.rst), the interface specification
(interface.rst), the design review (design_review.rst), and notes on the
decoder, the tracker, the floorplan, the cycle model and the testbench. The
run records are in runs/, and open items in signoff/pending.
