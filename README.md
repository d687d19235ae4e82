# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Routed base revision, M2 to M7 (run 21, release candidate)](doc/images/routed.png)

**Release 1.0 is commit 4459350.** Its `make signoff`, release run 5
(runs/16-release.rst), gave SIGNOFF PASS for the base revision (`mecc`, 28
checks passed) and for the write-reserve revision (`mecc_eco`, 29 checks
passed). Its own checks passed except the clock tree check, which read
364.2 ps insertion and 107.7 ps skew against the specification's 350 and
80 ps (signoff/pending). The table below gives that run's figures unless a
row says otherwise.

Since release 1.0:

- The clock tree is an H-tree with split taps and double spacing on M6 and
  M7 (runs/18-clock-structures.rst, runs/20-tap-split.rst), and the repair
  after the tree and the ECO rounds estimate wires with RC fitted to the
  routed base's SPEF (`make wire-fit`, flow/wire_rc.tcl). Run 21, one `make
  signoff` from a clean clone of 5ed870c, met the clock targets on both
  revisions (310.5 ps insertion, 46.4 ps global skew and 72.7 ps OCV skew
  at SS on the base revision) and gave SIGNOFF PASS for the base revision
  (runs/21-release-candidate.rst). Each build now writes the write-reserve
  revision's frozen except list from its own edit (commit 467bcd7). Run 22
  from 467bcd7 passed sign-off for both revisions, but its logs were lost
  with the machine before they were recorded (runs/22-release-build.rst).
- Commit 20944fe mends the decoder's decision (RTL, below). It changes the
  laid-out RTL, so release 1.0 and runs 21 and 22 hold the earlier decoder,
  and no layout of the current RTL has been signed off.
- Run 23 (runs/23-decoder-mend.rst) builds both revisions of the current RTL
  by `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 20944fe.
  Its routed base had no global-route overflow and 0 router
  violations, and read setup -42.1 ps and hold -9.3 ps. The first ECO round
  left setup +43.8 ps and fast hold +0.8 ps by its own timing, and the
  second +4.2 ps of fast hold, both rounds with 0 router violations. At this
  landing the run had not built the write-reserve revision, so neither
  revision has been judged by sign-off yet, and the stop ends the run.
- The own clock and SRAM checks fail a routed database that has no SPEF
  (doc/checks.rst, Clock tree). All six of their failing cases failed as
  expected on run 23's routed base.

CI: `.ci/run` passed 6 of 6 in 2,798 s on a clean clone of 0afadbc with an
empty HOME, at the lowest priority beside run 23's detailed route. The
later commits change documents and run records only.

![Clock tree of clk, run 21 (split-tap H-tree): taps, bottom buffers, leaf drivers and their clusters](doc/images/clock_tree.png)

## RTL

The RTL was frozen at commit 59b1542. Two changes followed. Run 10's report
was the reason for the first: the tracker's searches became trees and one-hot
picks (commit 2e46c5c), with every cycle unchanged (the cycle model agrees in
8 of 8 runs). The second mends the decoder's decision (commit 20944fe):
beyond the bound, a locator one degree short of f + L with as many roots as
its degree was accepted, and a line that is no codeword was reported with
status 01 (decoder notes, Decision). The solver now hands the corrector the
degree f + L, and a line decodes only when the locator has it. The retry
bench run ends with two such words on a read and on a partial write of mask
0, which fail on the earlier RTL. The twelve bench runs cover 100% of the
counted lines and branches (1,056 and 517, with two reasoned exclusions in
the ring node, listed in signoff/mecc.toml), the mutant check catches 27 of
30 and 19 of 20 (`make coverage` and `make mutants` on commit 70d2f8e's
RTL), and both checks run in CI. The write-reserve revision is a set of patches in
eco/ that `make eco-sources` applies to a copy under build/eco.

## Targets and results

Figures are from release run 5 (runs/16-release.rst), the run of release
1.0 (commit 4459350), unless the row says otherwise: "base" is variant
`base_eco`, "reserve" is variant `reserve`. That RTL has the earlier
decoder. The mended RTL's bench, coverage and mutant figures are under RTL
above, and its physical figures await run 23's sign-off.

| Target | Specification | Base | Reserve | Run |
|---|---|---|---|---|
| Read throughput | at most 4.0 cycles a line | 4.000 | 4.000 | bench `test=workload`, sign-off (goals) |
| Write throughput | at most 4.0 cycles a line | 4.000 | 4.000 | bench `test=workload`, sign-off (goals) |
| Clean-read latency | at most 7 cycles | 5 | 5 | bench `test=workload`, sign-off (goals) |
| Bench runs | all pass | 12 of 12 on RTL, synthesized and final netlists (bench 16 items, gatesim 24) | 12 of 12 (`full,reserve` among them), on RTL and both netlists (bench 16 items, gatesim 24) | sign-off (bench, gatesim) |
| Coverage | 90% of lines and branches | 100% (1,047 lines) and 100% (515 branches) | 100% (1,050 lines) and 100% (521 branches) | sign-off (coverage) |
| Mutants | at least 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20); survivors in doc/verification.rst | 90% (27 of 30) and 95% (19 of 20) | sign-off (mutants) |
| Cell count | about 50,000 (the specification's estimate) | 87,524 synthesized at P = 5 (plan corrected, DR-11); 80,611 placed, buffers and ties aside | 87,189 in its spliced synthesis netlist; 80,221 placed, buffers and ties aside | sign-off (figures, size) |
| ECO budget | at most 300 cells added, moved or removed | - | 134 (96 added, 0 moved, 38 removed; 3 resized in place) | checks/eco_count.tcl |
| Setup at SS | 0 | +6.6 ps in func (u_host_if/cmd_addr[11] to u_tracker/prev[38][3]) | +6.2 ps in func (the same path) | sign-off (slack) |
| Hold | 0 at every corner | +5.0 ps at FF (an SRAM write-data pin), +10.5 ps at TT, +15.6 ps at SS | +5.0 ps at FF, +10.5 ps at TT, +15.6 ps at SS | sign-off (slack) |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass: 0 pins over, worst slew 270.6 of 320 ps, worst load 18.0 of 23.04 fF | pass: 0 pins over, worst slew 299.6 of 320 ps (an ECO cell), worst load 18.0 of 23.04 fF | sign-off (electrical) |
| Clock slew | 60 ps at TT | 50.8 ps | 50.8 ps | sign-off (clocks) |
| Frozen tree, placement, pins, outline | as the base | - | pass: 0 changes to the tree, placement, pins and outline outside the listed names | sign-off (frozen) |
| Outline | 1.5 tall to 1 wide, 54% start | 176.526 x 264.870 um core, 54.0% at start, 55.7% routed | same core, 55.7% routed | checks/run.sh outline |
| Die area (goal) | at most 49,400 um2 | 48,682 um2 | 48,682 um2 | sign-off (goals) |
| SLVT share | at most 35% of cells | 24.3% | 24.3% | checks/run.sh slvt |
| Scan | every flop on a chain of one clock | 8 chains, 12,928 flops, shift passes on the routed netlist | 8 chains, 12,931 flops, shift passes | checks/run.sh scan |
| Clock insertion | 350 ps to every sink | 364.2 ps at SS; open | 364.3 ps; open | checks/run.sh clock |
| Clock skew | 80 ps | 107.7 ps at SS with OCV; open | 107.7 ps; open | checks/run.sh clock |
| SRAM hold (DR-12) | at least 0 at FF | 5.0 ps | 5.0 ps | checks/run.sh sram |
| No unknown control output after reset | Icarus, four-state | passed on RTL and routed netlist | passed on RTL and routed netlist | checks/run.sh reset |
| Global route | no overflow | none | - | flow, base |
| Detailed route, DRC, LVS | clean | routing, drc and lvs pass | routing, drc and lvs pass | sign-off |
| Static IR drop | 2% per rail | 1.42% VDD (9.97 mV), 1.03% VSS | 1.42% VDD (9.97 mV), 1.02% VSS | sign-off (ir) |
| Power | (reported) | 62.6 mW at TT | 62.4 mW at TT | sign-off (power) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | sign-off |
| Views | read back within a few ps | passed at slow, typical and fast, largest arc difference 0.0 ps | passed at slow, typical and fast, largest arc difference 0.0 ps | checks/views.sh |
| CI | under 180 min | 39 min (2,320 s) on 4459350; on the current code 47 min (2,798 s), 6 of 6 steps, on a clean clone of 0afadbc with an empty HOME, at the lowest priority beside run 23's detailed route | | `.ci/run` |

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
