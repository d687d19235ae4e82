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
checks passed) and SIGNOFF PASS for the write-reserve revision (`mecc_eco`, 29 checks passed). The own checks passed except the clock
tree check: the specification's clock insertion (350 ps) and skew (80 ps)
targets are still missed, at 364.2 ps and 107.7 ps, and stand in
signoff/pending with their cause and six attempts. Against those two
targets the block is not signed off; everything else is closed. `make signoff`
ends with an error for that check alone, after every other part has run.

The run started from a clean clone at abd251a. Its first ECO round's route
met 1.5 million violations, because that round extracted the routed base
in its own edit session, which changes the database's wires; 4459350
extracts it in a session of its own, and `make signoff` was started again
in the same clone, going on from the flow's routed base (4459350 changes no
flow stage up to it). The figures below are from that run.

Setup closes with the least margin: +6.6 ps at SS in sign-off. Release 1.0's
repair after the tree and its ECO rounds estimated wires with the platform's
wire RC, with which a path reads about 60 ps better than with the routed
extraction, and a round lost 16 to 46 ps between estimate and route. Both
now estimate signal nets with wire RC fitted to the routed base's SPEF
(`make wire-fit`, flow/wire_rc.tcl). On release 1.0's routed base, every
net so estimated reads setup at -69.2 ps against -66.7 ps on the SPEF,
where the platform's values read +3.0 ps. No release run has judged the
fitted values yet.

Since release 1.0 the clock check measures insertion, global skew and OCV
skew with the common path's credit (doc/checks.rst); release 1.0's routed
base reads 363.2, 66.3 and 94.7 ps at SS by them. A new tree, an H-tree
with double spacing on M6 and M7, read 329.6, 60.0 and 86.6 ps on a routed
probe (runs/18-clock-structures.rst). Views are made by revision name (`make
views` gives the signed-off base revision).

Release 1.1 has not been built. Run 19, from a clean clone of commit
1b72cd0, failed hold at FF by 5.2 ps at two SRAM write-data pins
(runs/19-release-candidate.rst). Two changes followed, probed in run 20
(runs/20-tap-split.rst): a clock tap that would drive more than 40 fF is
split into drivers of its own at the tap's site (`MECC_CLOCK_TAP_LOAD`),
and both base-revision ECO rounds repair hold at the SRAM inputs against
28 and 20 ps of hold uncertainty at the SRAM clock pins.

Run 21 (runs/21-release-candidate.rst) was one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 5ed870c beside the
specification's lock (3 h 29 min):

- The base revision gave SIGNOFF PASS (28 checks): setup +23.8 ps at SS,
  hold +3.1 ps at FF, clock slew 53.3 ps at TT, 62.73 mW. All 6 own checks
  passed. The clock check read 310.5 ps insertion, 46.4 ps global skew
  and 72.7 ps OCV skew at SS, so the specification's 350 and 80 ps are
  met.
- The write-reserve revision passed 28 checks and failed one item of
  frozen. The committed except list named a cell that run 20's edit had
  moved and this build's edit did not (134 of 300 ECO cells, setup +23.7
  ps, hold +3.2 ps). Its clock check read 310.8, 46.7 and 72.9 ps.
- Since commit 467bcd7, each build writes the except list from the list
  that its own edit prints (`flow/frozen_except.py`). With that list,
  frozen alone passed on run 21's databases.

Run 21 is therefore not a release. Release 1.1 is the next uninterrupted
`make signoff` from a clean clone of 467bcd7 or later, and until then
signoff/pending keeps its clock row. CI: `.ci/run` passed 6 of 6 in
1,090 s on a clean clone of 467bcd7 with an empty HOME, beside run 22's
synthesis and placement (5 of 5 in 1,287 s on 5ed870c, before the
frozen list writer's step).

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
`base_eco`, "reserve" is variant `reserve`.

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
| CI | under 180 min | 48 min (2,872 s), 5 of 5 steps, for `.ci/run` on a clean clone of commit 1186773 (the code of this landing) with an empty HOME, at the lowest priority beside release run 5's sign-off runs; 39 min (2,320 s) on 4459350 | | `.ci/run` |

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
