# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Placed design at P = 5: SRAMs in blue, cell density in grey (run 05)](doc/images/placed.png)

**Status: not signed off.** The RTL, the testbench, the models and the flow
through placement are in place, and placed setup is within 45 ps of 1.111 ns
at the slow corner. Clock tree, routing, GDS and the whole sign-off run
have not been made yet, so most sign-off checks have no figure.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read throughput | at most 4.0 cycles a line | 4.000 | bench `test=workload` |
| Write throughput | at most 4.0 cycles a line | 4.000 | bench `test=workload` |
| Clean-read latency | at most 7 cycles | 5 | bench `test=workload` |
| Bench runs | all pass | 12 of 12 | `make bench` |
| Mutants, all modules | at least 85% | 90% (27 of 30) | runs/03-mutants-first.rst |
| Mutants, control logic | at least 70% | 90% (18 of 20) | runs/03-mutants-first.rst |
| Cell count | about 50,000 (estimate) | 88,906 synthesized at P = 5; open | runs/01-trial-synthesis.rst |
| Setup at SS after placement | within 5% of 1.111 ns (-56 ps) | -44.6 ps, TNS -1,380.7 ps | runs/05-placement-p5-issue-pick.rst |
| Outline | 1.5 tall to 1 wide, 54% start | 176.80 x 265.14 um, 54.0% | runs/05-placement-p5-issue-pick.rst |
| SLVT share | at most 35% of cells | 25.8% after placement | runs/05-placement-p5-issue-pick.rst |
| Scan | every flop on a chain of one clock | 8 chains, 12,935 flops | runs/05-placement-p5-issue-pick.rst |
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
