Runs
====

Every physical run of ``mecc``, newest last. Slack is at the slow corner with
ideal clocks before the tree and propagated clocks after it, hold at the fast
corner. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 trial synthesis, P = 10
     - tracker of 01:08, not committed
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 12,704.6
   * - 02 first placement, P = 10
     - same
     - detailed placement
     - -133.6
     - -40,573
     - -11.5
     - 0.58% of tiles (placer estimate)
     - -
     - 13,779
   * - 04 placement, P = 5
     - ca686b4
     - detailed placement
     - -174.3
     - -4,933
     - -12.0
     - not read
     - -
     - 12,961.5
   * - 05 placement, P = 5, split issue pick
     - f266744
     - detailed placement
     - -44.6
     - -1,380.7
     - -13.3
     - not read
     - -
     - 12,954.3
   * - 06 clock tree probes on run 05
     - f266744
     - clock tree, scratch sessions
     - -238.7 to -296.2 (propagated)
     - not read
     - -171.3 (propagated)
     - -
     - -
     - not read
   * - 07 first full pass
     - 59b1542
     - global route; detailed route stopped (DRT-0255 at SRAM pins)
     - -274.2 (propagated)
     - not read
     - -151.3 (propagated)
     - none
     - -
     - not read
   * - 08 placement with the run-07 fixes, tree probe
     - 59b1542
     - detailed placement; tree without repair in a probe
     - -303.6 (propagated, probe)
     - not read
     - -92.2 (propagated, probe)
     - -
     - -
     - not read
   * - 09 clock-tree study on run 07
     - 59b1542
     - clock tree, scratch sessions
     - -219.7 to -288.5 (propagated)
     - not read
     - not read
     - -
     - -
     - not read
   * - 10 routed pass, whole sign-off run
     - 59b1542
     - GDS; sign-off FAIL (slack, electrical, clocks, rtl)
     - -60.1 (sign-off, SS)
     - -791.8
     - -11.7 (sign-off, FF)
     - none
     - 0 router violations, DRC passes
     - 14,135.7
   * - 11 closure pass: restructured tracker, own tree, routed ECO
     - 2e46c5c (RTL), df007c6 (flow), 0726f25 (ECO)
     - GDS of the base revision after the routed timing ECO; sign-off FAIL (routing, drc; slack open)
     - -15.3 (sign-off, SS)
     - -145.2
     - -0.4 (sign-off, FF)
     - none
     - 0 in the flow; 41,406 routing and 29,168 DRC markers after the ECO
     - 13,706
   * - 12 release run: both revisions from a clean clone, two ECO rounds
     - 2e46c5c (RTL), a0555e7 (flow), 292da77 (ECO, sign-off and views)
     - GDS of both revisions; sign-off FAIL on slack (base), on electrical with slack open (reserve)
     - -7.5 (sign-off, SS)
     - -26.6
     - -10.1 (sign-off, FF)
     - none
     - 0 router violations; routing, DRC and LVS pass on both revisions
     - 13,684
   * - 13 second release run, interrupted; margin probes on run 12
     - 2e46c5c (RTL), e8e2195 (flow and ECO)
     - first ECO round's detailed route, when the machine was shut down; probes: base revision judged for slack only
     - -67.3 (routed base, before the first round); probe: +6.4 (sign-off, SS)
     - not kept
     - probe: +5.0 (sign-off, FF)
     - none
     - 0 router violations in the flow
     - not read
   * - 14 third release run, from a clean clone; stopped in the first ECO round
     - 2e46c5c (RTL), bbb778e and b168e6d (flow and ECO)
     - routed base (flow); the first ECO round's route ended with 7,065 violations
     - -67.0 (routed base, before the first round)
     - -6,832.0
     - -9.8 (routed base, FF, before the first round)
     - none
     - 0 router violations in the flow; 7,065 after the first ECO round
     - not read
   * - 15 fourth release run, from a clean clone; stopped at the session's end during the base revision's ECO rounds; DRT-1231 probe on run 14's base
     - 2e46c5c (RTL), bbe52b1 (flow) and 67f0160 (ECO)
     - the base revision's third ECO round; probe: one round with a 40 ps margin and a hold round on run 14's base
     - -69.6 (routed base, before the rounds); -5.3 after the first round, -5.5 after the second (ECO's own timing); probe: +8.7 after its one round, +9.0 in sign-off's slack check after its hold round
     - -7,233.0 (routed base)
     - -9.3 (routed base, FF); +2.7 after the first round, +4.5 after the second; probe: -0.5 after its hold round, +4.8 in sign-off's slack check
     - none
     - 0 router violations in the flow and in every ECO round
     - not read
   * - 16 fifth release run, from a clean clone; restarted once in the first ECO round; the run of release 1.0; probe: the ECO's wire estimates scaled to the extraction on run 15's base
     - 2e46c5c (RTL), abd251a (flow) and 4459350 (ECO)
     - both revisions: SIGNOFF PASS; probe: one calibrated 40 ps round and a hold round on run 15's base
     - -72.0 (routed base, before the rounds); +6.6 after the first round (ECO's own timing); +6.6 (sign-off, SS); reserve +6.2 (sign-off, SS); probe: +43.2 on estimates and +44.3 after its route
     - -7,392.7 (routed base)
     - -8.3 (routed base, FF); -0.1 after the hold round (ECO's own timing); +5.0 (sign-off, FF); reserve +5.0 (sign-off, FF); probe: +0.8 after its hold round
     - none
     - 0 router violations in the flow and in every ECO round after the restart; sign-off routing, drc and lvs pass
     - 13,731.9 (base, sign-off)
   * - 18 clock structures: release 1.0's routed base by the new clock check; probes A, B and C at the tree on the committed placement; A routed in a copy of the repository
     - 2e46c5c (RTL), a1ab1b2 and 60e536a (flow)
     - A: routed base (no ECO round); B and C: clock tree
     - A: -27.0 (routed base, before any ECO round)
     - not read
     - A: -26.9 (SRAM hold check, FF, before any ECO round)
     - none (A)
     - 0 router violations (A)
     - not read
   * - 19 release candidate 1.1 from a clean clone; base revision failed hold, write-reserve route killed for memory; probes: further hold rounds on its databases
     - 2e46c5c (RTL), 1b72cd0 (flow and ECO)
     - base revision: sign-off run (SIGNOFF FAIL, slack); write-reserve revision: detailed route killed
     - -23.7 (routed base, before the rounds); +19.6 after the first round (ECO's own timing); +19.5 (sign-off, SS)
     - -351.2 (routed base)
     - -20.0 (routed base, FF); -5.2 after the hold round (ECO's own timing); -5.2 (sign-off, FF); probe: -4.8 after a third round (sign-off's slack check)
     - none
     - 0 router violations in the flow and in both rounds; sign-off routing, drc and lvs pass
     - 13,726 (base, sign-off)
   * - 20 split clock taps and SRAM hold margin: probe from run 19's placement in a copy of the repository, both base ECO rounds and the write-reserve revision, sign-off runs not recorded
     - 2e46c5c (RTL), aed03df (flow and ECO)
     - base revision: sign-off run (SIGNOFF PASS, not recorded); write-reserve revision: sign-off run (SIGNOFF FAIL on frozen, one moved cell missing from the list, which 3218ff7 adds; frozen alone then passed)
     - -23.5 (routed base, before the rounds); +25.2 after the first round (ECO's own timing); +25.2 (sign-off, SS)
     - -256.8 (routed base)
     - -16.8 (routed base, FF); +4.0 after the hold round (ECO's own timing); +5.3 (sign-off, FF)
     - none
     - 0 router violations in the flow and in both rounds; sign-off routing, drc and lvs pass
     - 13,942 (base, sign-off)
   * - 21 release candidate 1.1 from a clean clone; base revision SIGNOFF PASS, write-reserve revision failed frozen on one listed name that its edit did not move
     - 2e46c5c (RTL), 5ed870c (flow and ECO)
     - base revision: sign-off run (SIGNOFF PASS, recorded in the clone only); write-reserve revision: sign-off run (SIGNOFF FAIL on frozen; with 467bcd7's generated list, frozen alone then passed)
     - -22.1 (routed base, before the rounds); +23.8 after the first round (ECO's own timing); +23.8 (sign-off, SS); reserve +23.7
     - -218.1 (routed base)
     - -17.3 (routed base, FF); +3.0 after the hold round (ECO's own timing); +3.1 (sign-off, FF); reserve +3.2
     - none
     - 0 router violations in the flow, both rounds and the reserve; sign-off routing, drc and lvs pass
     - 13,940 (base, sign-off); 13,947 (reserve)
   * - 22 release build of 467bcd7 from a clean clone; both revisions SIGNOFF PASS, logs lost with the machine before they were recorded
     - 2e46c5c (RTL), 467bcd7 (flow and ECO)
     - base revision: sign-off run (SIGNOFF PASS, not recorded); write-reserve revision: sign-off run (SIGNOFF PASS, not recorded)
     - -27.8 (routed base, before the rounds); +18.9 after the first round (ECO's own timing); +18.6 (sign-off, SS); reserve +18.2
     - -
     - -15.2 (routed base, FF); +2.7 after the hold round (ECO's own timing); +4.3 (sign-off, FF); reserve +4.1
     - none
     - 0 router violations; sign-off routing, drc and lvs pass
     - 13,943 (base, sign-off); 13,950 (reserve)
   * - 23 decoder mend, both revisions built again from a clean clone, continued in a second session from the saved second ECO round; both revisions SIGNOFF PASS, recorded
     - 20944fe (RTL, flow and ECO)
     - base revision: sign-off run (SIGNOFF PASS, 28 checks); write-reserve revision: sign-off run (SIGNOFF PASS, 29 checks); own checks 5 of 6 on each (clock tree OCV skew 86.3 ps over 80)
     - -42.1 (routed base, before the rounds); +43.8 after the first round (ECO's own timing); +35.2 (sign-off, SS); reserve +15.4
     - -657.3 (routed base)
     - -9.3 (routed base, FF); +0.8 after the first round, +4.2 after the hold round (ECO's own timing); +4.2 (sign-off, FF); reserve +5.0
     - none
     - 0 router violations in the flow, both rounds and the write-reserve ECO; sign-off routing, drc and lvs pass
     - 13,799.7 (base, sign-off); 13,806.3 (reserve)
   * - 24 locator longer than the bound, both revisions built again from a clean clone, continued in a second session from the saved second ECO round; base revision SIGNOFF PASS, recorded; write-reserve revision failed its slew limit and was laid out again with the patch's nets repaired (8697042)
     - dc5f37b (RTL, flow and ECO); 8697042 (write-reserve patch)
     - base revision: sign-off run (SIGNOFF PASS, 28 checks, recorded); own checks 6 of 6 (clock tree OCV skew 69.8 ps); write-reserve revision, first layout: sign-off run FAIL (electrical, 1 pin at 352.4 ps of slew at SS), stopped; rebuilt layout routed with 0 violations (ECO count 139 of 300), no sign-off run; its database was lost with the machine
     - -24.4 (routed base, before the rounds); +33.3 after the first round (ECO's own timing); +33.8 (sign-off, SS)
     - -26.9 (routed base)
     - -10.4 (routed base, FF); +2.3 after the first round, +3.9 after the hold round (ECO's own timing); +0.8 (sign-off, FF)
     - none
     - 0 router violations in the flow, both rounds and the write-reserve ECO; sign-off routing, drc and lvs pass (base)
     - 13,774.8 (base, sign-off)
   * - 25 write-reserve sign-off, both revisions built again from a clean clone of b52afe3 (run 24's saved stages were lost with the machine); stopped by the session's landing
     - dc5f37b (RTL, flow and ECO); 8697042 (write-reserve patch)
     - base revision through both ECO rounds (report and GDS); write-reserve revision patched and in detailed route; no sign-off run
     - -15.9 (routed base, before the rounds); +40.5 after the first round (ECO's own timing)
     - -24.3 (routed base)
     - -9.8 (routed base, FF); +1.1 after the first round, +5.0 after the hold round (ECO's own timing)
     - none
     - 0 router violations in the flow and both rounds
     - -
   * - 26 write-reserve sign-off, both revisions built again from a clean clone of 967ac4a in one session, ``make signoff``'s steps one by one; both revisions SIGNOFF PASS, recorded
     - dc5f37b (RTL, flow and ECO); 8697042 (write-reserve patch)
     - base revision: sign-off run (SIGNOFF PASS, 28 checks, recorded); write-reserve revision: sign-off run (SIGNOFF PASS, 29 checks, recorded, ECO count 139 of 300); own checks 6 of 6 on each (clock tree OCV skew 73.4 ps on each); views read back on each
     - -30.1 (routed base, before the rounds); +29.3 after the first round (ECO's own timing); +29.2 (sign-off, SS); reserve +29.1
     - -55.9 (routed base)
     - -10.1 (routed base, FF); +0.9 after the first round, +3.6 after the hold round (ECO's own timing); +1.5 (sign-off, FF); reserve +0.8
     - none
     - 0 router violations in the flow, both rounds and the write-reserve ECO; sign-off routing, drc and lvs pass on both
     - 13,773.7 (base, sign-off); 13,781.4 (reserve)
