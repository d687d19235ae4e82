# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Placed floorplan](doc/images/placed.png)

**Status: not signed off.** The RTL, the testbench and the flow through
placement are in place. Clock tree, routing, GDS and the whole sign-off run
have not been made yet, so most sign-off checks have no figure.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read throughput | at most 4.0 cycles a line | 4.000 | bench `test=workload` |
| Write throughput | at most 4.0 cycles a line | 4.000 | bench `test=workload` |
| Clean-read latency | at most 7 cycles | 5 | bench `test=workload` |
| Bench runs | all pass | 12 of 12 | `make bench` |
| Mutants, all modules | at least 85% | 80% (24 of 30) before the bench fixes | runs/03-mutants-first.rst |
| Mutants, control logic | at least 70% | 95% (19 of 20) | runs/03-mutants-first.rst |
| Cell count | about 50,000 (estimate) | 94,225 synthesized at P = 10 | runs/01-trial-synthesis.rst |
| Setup at SS after placement | within 5% of 1.111 ns (-56 ps) | -133.6 ps at P = 10 | runs/02-first-placement-p10.rst |
| Outline | 1.5 tall to 1 wide, 54% start | 179.01 x 268.65 um, 54.0% | runs/02-first-placement-p10.rst |
| SLVT share | at most 35% of cells | 23.5% after placement | runs/02-first-placement-p10.rst |
| Clock insertion, skew | 350 ps, 80 ps | not built yet | |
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
| `make ci` | the test command CI runs (through `.ci/run`): lint, bench and mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, placement |
| `make unit` | the unit benches of the decoder, the codec and the control units |
| `make model` | the code model's self-test, the tracker's Murphi models and the cycle model against the RTL |
| `make signoff` | everything to GDS and the whole sign-off run |

The documents are in doc/: the plan (plan.rst), the interface specification
(interface.rst), the design review (design_review.rst), and notes on the
decoder, the tracker, the floorplan, the cycle model and the testbench. The
run records are in runs/, and open items in signoff/pending.
