# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Routed base revision, M2 to M7 (release run)](doc/images/routed.png)

**Status: not signed off; release 1.0 is not made.** The latest run to
judge both revisions is still the first release run (runs/12-release.rst),
and the figures below are its own. The base revision's whole sign-off run
passed 26 checks, routing, drc and lvs among them, and failed slack; the
write-reserve revision failed electrical and had the base's slack misses.
Every miss of that run has had a fix committed since, and no run has yet
judged either revision with them:

* Setup (-7.5 ps in run 12): the first ECO round repairs setup to a 40 ps
  margin. On release run 3's routed base that round and the hold round
  after it passed `signoff run --only slack`, 36 of 36 items, setup +9.0 ps
  and hold +4.8 ps at worst (runs/15-release.rst); in release run 4 a
  round with that margin lost 46 ps to the route (below).
* Hold (-10.1 ps at FF in run 12): a second ECO round repairs hold with the
  fast corner alone, since with the slow and fast corners in one session an
  input delay's reference pin got a latency at the fast corner that is not
  the fast corner's own. On run 12's databases: +5.0, +10.4 and +15.0 ps at
  FF, TT and SS.
* Electrical on the reserve revision: the reserve ECO takes the new flops'
  SE from their neighbour's leaf of the scan_en tree.

The router stops (DRT-1231) that ended release run 3 are understood and
fixed (runs/15-release.rst). A pin with an M2 shape (SI, D, SE, A, B on some
cells) whose own net's wire meets that shape on a gcell line stops a
routing worker whose edge lies on that line, once an ECO leaves violations
there. Each ECO stage now routes in an OpenROAD session of its own from
the database written before the route, reroutes the nets with that pattern
first, and starts a new session after a stop. On release run 3's base the
old stop came back in the first session and the second routed clean; in
release run 4 the first two ECO rounds routed in their first session.

Release run 4 (runs/15-release.rst) started from a clean clone at the
session's start, but the whole `make signoff` of that commit (flow, three
ECO rounds, reserve revision, both sign-off runs) was longer than the
session: it was stopped during the base revision's third round, and neither
revision was judged. Its second round, with the 40 ps margin, ended at -5.5
ps in the ECO's own timing, 46 ps below its estimate, for a cause not yet
read; so setup closure by the margin alone is not shown. `make signoff` has
since been cut to two ECO rounds, and the first round reads the routed base
without the flow's final report; with the reserve revision routed on 14
threads, a whole run is estimated at about five hours on this machine,
which the next release run has to show.

The clock insertion and skew targets stay open (signoff/pending).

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
| CI | under 180 min | 63 min (3,758 s), 5 of 5 steps, for `.ci/run` on a clean clone of commit 1ae9064 with an empty HOME, at the lowest priority beside the fourth release run (runs/15-release.rst) | | `.ci/run` |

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
| `make signoff` | both revisions from a clean checkout: the base routed, then two rounds of its routed timing ECO (variant `base_eco1` with setup repaired to a 40 ps margin, and `base_eco` with hold repaired at the fast corner alone), the write-reserve revision patched into it (variant `reserve`), each revision's whole sign-off run and own checks, and both revisions' views |
| `make eco ECO_FROM=base ECO_TO=base_eco` | the timing ECO on a routed variant, written as a variant of its own with its report and GDS; its routing runs in OpenROAD sessions of its own (flow/eco_route.tcl), started again after a DRT-1231 stop |
| `make eco-sources` | the write-reserve revision's RTL, bench and model: the patches in eco/ applied to a copy under build/eco |
| `make reserve-revision` | the write-reserve ECO on the routed base revision (flow/eco_function.tcl), with its cell count against the budget of 300 |
| `make views VIEWS_VARIANT=base_eco` | hand-off views of a revision: GDS, LEF, Liberty a corner, netlists, SPEF, SDC a mode; `make views-check` reads them back |
| `make picture-routed`, `make picture-clock` | the routed picture and the clock-tree picture in doc/images |

The documents are in doc/: the plan (plan.rst), the interface specification
(interface.rst), the design review (design_review.rst), the integration notes
for the channel top (integration.rst), and notes on the decoder, the tracker,
the floorplan, the cycle model and the testbench. The
run records are in runs/, and open items in signoff/pending.
