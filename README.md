# Greenfly-MECC

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of a
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes each 64-byte line into an RS(80,64) codeword spread over ten media
dies, and checks and corrects the codewords that the media returns: any
pattern of e symbol errors and f erasures with 2e + f <= 16 is corrected, and a
failed die costs eight erasures. The block is one flat level, `mecc`, built in
ASAP7 for a 900 MHz core clock with nine SRAM macros.

![Routed base revision, M2 to M7 (run 23, the RTL of 20944fe)](doc/images/routed.png)

**The current RTL is not signed off yet.** Commit dc5f37b changes the laid-out
RTL (the solver's degree for a locator longer than the bound, RTL below), so
both revisions are being built again. Run 24 (runs/24-long-locator.rst) is
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of dc5f37b. Its
base revision is routed through both ECO rounds with 0 router violations
(setup +33.3 ps at SS after the first round and hold +3.9 ps at FF after the
second, by the rounds' own timing). The write-reserve revision's build had just
started when this was written, and the sign-off runs and the views had not
run, so no sign-off figure of the current RTL exists yet, and the targets
table still gives run 23's.

Run 23 (runs/23-decoder-mend.rst) built both revisions of the RTL of commit
20944fe, which still accepts such a locator, with `make signoff
SIGNOFF_FLAGS=--record` from a clean clone. The recorded sign-off runs gave
**SIGNOFF PASS** for the base revision (`mecc`, 28 checks passed) and for the
write-reserve revision (`mecc_eco`, 29 checks passed), and their figures are
in runs/signoff.csv. The own checks passed except the clock tree check:
insertion 319.4 ps meets 350 ps, and the OCV skew, 86.3 ps, misses the
specification's 80 ps (signoff/pending, and the run record for the cause).
The table below gives run 23's figures.

Release 1.0 is commit 4459350 (release run 5, runs/16-release.rst, SIGNOFF
PASS for both revisions). It holds the earlier decoder, which reports some
lines beyond the bound as corrected although they are no codeword (decoder
notes, Decision), and so do runs 21 and 22. Between release 1.0 and run 23:

- The clock tree became an H-tree with split taps and double spacing on M6
  and M7 (runs/18-clock-structures.rst, runs/20-tap-split.rst), and the
  repair after the tree and the ECO rounds estimate wires with RC fitted to
  the routed base's SPEF (`make wire-fit`, flow/wire_rc.tcl). Run 21 met the
  clock targets on both revisions (310.5 ps insertion, 46.4 ps global skew
  and 72.7 ps OCV skew at SS on the base revision). Each build writes the
  write-reserve revision's frozen except list from its own edit (commit
  467bcd7).
- Commit 20944fe mends the decoder's decision (RTL, below).
- The own clock and SRAM checks fail a routed database that has no SPEF
  (doc/checks.rst, Clock tree). All six of their failing cases failed as
  expected on run 23's routed base.

Every ECO script and patch in the tree (the two timing rounds of the base
revision and the write-reserve patches in eco/) is part of `make signoff`
and ran on run 23's layout, and the base rounds ran again in run 24; none is
kept for an earlier layout only.

CI: `.ci/run` passed 6 of 6 in 2,510 s on a clean clone of ebcc8f9 with an
empty HOME. It was not run again on the later commits. Its steps ran one by
one on them: lint, the frozen except list's writer, the bench, mutant and
coverage checks, `signoff run --early` and the floorplan and scan check on
run 24's placed base, all passed.

![Clock tree of clk, run 23 (split-tap H-tree): taps, bottom buffers, leaf drivers and their clusters](doc/images/clock_tree.png)

## RTL

The RTL was frozen at commit 59b1542. Three changes followed. Run 10's report
was the reason for the first: the tracker's searches became trees and one-hot
picks (commit 2e46c5c), with every cycle unchanged (the cycle model agrees in
8 of 8 runs). The other two mend the decoder's decision beyond the bound,
where a line that has no codeword within 2e + f <= 16 was reported with
status 01 (decoder notes, Decision). Commit 20944fe hands the corrector the
degree f + L, so that a locator one degree short of it fails, and commit
dc5f37b makes that degree 0, which never decodes, when the locator is longer
than the bound allows (2L + f > 16). The retry bench run ends with five such
words on a read and on a partial write of mask 0, which fail on the RTL
before each mend. The twelve bench runs cover 100% of the counted lines and
branches (1,058 and 519, with two reasoned exclusions in the ring node, listed
in signoff/mecc.toml), the mutant check catches 27 of 30 and 19 of 20 (the
coverage and mutant checks of the sign-off command on commit c482d08), and
both checks run in CI. The write-reserve revision is a set of patches in
eco/ that `make eco-sources` applies to a copy under build/eco.

## Targets and results

Figures are from run 23 (runs/23-decoder-mend.rst), the layout of the RTL of
20944fe, unless the row says otherwise: "base" is variant `base_eco`, "reserve"
is variant `reserve`. "sign-off" names a check of the recorded sign-off run
of that revision, "checks/run.sh" one of the own checks run beside it.

| Target | Specification | Base | Reserve | Run |
|---|---|---|---|---|
| Read throughput | at most 4.0 cycles a line | 4.000 | 4.000 | bench `test=workload`, sign-off (goals) |
| Write throughput | at most 4.0 cycles a line | 4.000 | 4.000 | bench `test=workload`, sign-off (goals) |
| Clean-read latency | at most 7 cycles | 5 | 5 | bench `test=workload`, sign-off (goals) |
| Bench runs | all pass | 12 of 12 on RTL, synthesized and final netlists (bench 16 items, gatesim 24) | 12 of 12 (`full,reserve` among them), on RTL and both netlists (bench 16 items, gatesim 24) | sign-off (bench, gatesim) |
| Coverage | 90% of lines and branches | 100% (1,056 lines) and 100% (517 branches) | 100% (1,059 lines) and 100% (523 branches) | sign-off (coverage) |
| Mutants | at least 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20); survivors in doc/verification.rst | 90% (27 of 30) and 95% (19 of 20), the same four survivors | sign-off (mutants) |
| Cell count | about 50,000 (the specification's estimate) | 87,197 synthesized at P = 5 (plan corrected, DR-11); 80,265 placed, buffers and ties aside | 87,423 in its spliced synthesis netlist; 80,440 placed, buffers and ties aside | sign-off (figures, size) |
| ECO budget | at most 300 cells added, moved or removed | - | 132 (95 added, 0 moved, 37 removed; 0 resized in place) | checks/eco_count.tcl |
| Setup at SS | 0 | +35.2 ps in func (media_wr_ready to u_tracker/write_done[40]) | +15.4 ps in func (u_regs/control[4], an ECO flop, to u_tracker/below_tail[21]) | sign-off (slack) |
| Hold | 0 at every corner | +4.2 ps at FF (u_chien/held_entry[1] to search_entry[1]), +9.4 ps at TT, +16.7 ps at SS | +5.0 ps at FF, +9.8 ps at TT, +16.7 ps at SS | sign-off (slack) |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass: 0 pins over, worst slew 284.2 of 320 ps (FF), worst load 16.97 of 23.04 fF | pass: 0 pins over, worst slew 284.2 of 320 ps (FF), worst load 16.97 of 23.04 fF | sign-off (electrical) |
| Clock slew | 60 ps at TT | 51.2 ps | 51.2 ps | sign-off (clocks) |
| Frozen tree, placement, pins, outline | as the base | - | pass: 0 changes to the tree, placement, pins and outline outside the listed names (3 tree and 37 placement names) | sign-off (frozen) |
| Outline | 1.5 tall to 1 wide, 54% start | 176.310 x 264.600 um core, 54.0% at start, 55.9% routed | same core, 56.0% routed | checks/run.sh outline |
| Die area (goal) | at most 49,400 um2 | 48,575 um2 | 48,575 um2 | sign-off (goals) |
| SLVT share | at most 35% of cells | 23.1% | 23.1% | checks/run.sh slvt |
| Scan | every flop on a chain of one clock | 8 chains, 12,940 flops, shift passes on the routed netlist | 8 chains, 12,943 flops, shift passes | checks/run.sh scan |
| Clock insertion | 350 ps to every sink | 319.4 ps at SS | 319.6 ps at SS | checks/run.sh clock |
| Clock skew | 80 ps | 61.5 ps global, 86.3 ps with OCV at SS; open | 61.5 ps global, 86.3 ps with OCV; open | checks/run.sh clock |
| SRAM hold (DR-12) | at least 0 at FF | 14.4 ps | 14.2 ps | checks/run.sh sram |
| No unknown control output after reset | Icarus, four-state | passed on RTL and routed netlist | passed on RTL and routed netlist | checks/run.sh reset |
| Global route | no overflow | none | - | flow, base |
| Detailed route, DRC, LVS | clean | routing, drc and lvs pass | routing, drc and lvs pass | sign-off |
| Static IR drop | 2% per rail | 1.33% VDD (9.34 mV), 1.03% VSS | 1.33% VDD (9.33 mV), 1.03% VSS | sign-off (ir) |
| Power | (reported) | 62.6 mW at TT | 62.3 mW at TT | sign-off (power) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | sign-off |
| Views | read back within a few ps | passed at slow, typical and fast, largest arc difference 0.0 ps | passed at slow, typical and fast, largest arc difference 0.0 ps | checks/views.sh |
| CI | under 180 min | 42 min (2,510 s), 6 of 6 steps, on a clean clone of ebcc8f9 with an empty HOME (not run on the later commits) | | `.ci/run` |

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
