Release build of 467bcd7: both revisions passed, not recorded
==============================================================

Run 22 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 467bcd7 under the projects' folder, with build/ linked to an empty
folder and an empty HOME. It ran uninterrupted from 11:50 to 15:11:46 (3 h
22 min), and make ended without an error. It finished after that session's
landing time, and the machine was replaced before the next session, so its
logs, reports and the clone's recorded runs/signoff.csv are lost. The
figures below are those read from its logs and reports at the end of the
run and written into that session's closing note. They cannot be read
again, and run 22 is not a release.

Flow and base revision
----------------------

The routed base read setup -27.8 ps at SS (23 endpoints) and hold -15.2 ps
at FF (107 endpoints) by the first ECO round's own timing. Round 1 inserted
1,508 hold buffers and left setup +18.9 ps and hold -0.5 ps; round 2, with
20 ps of hold uncertainty at the SRAM clock pins, started from -9.3 ps,
inserted 10 hold buffers and ended at +2.7 ps. Detailed route of the flow
took 2,131 s with a 37.6 GB peak.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Write-reserve revision
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (frozen 5 of 5, 41 generated names)
   * - Setup at SS
     - +18.6 ps
     - +18.2 ps
   * - Hold at FF
     - +4.3 ps (``u_line_store/wm_wdata[256]``)
     - +4.1 ps
   * - Clock slew at TT
     - 54.0 ps
     - 54.0 ps
   * - Power at TT
     - 62.73 mW
     - 62.49 mW
   * - Clock check at SS (insertion, global, OCV skew)
     - 311.6, 47.8, 74.0 ps
     - 312.0, 48.1, 74.3 ps
   * - Own checks
     - 6 of 6
     - 6 of 6
   * - ECO cells
     - -
     - 134 of 300 (96 added, 0 moved, 38 removed)

Views of both revisions passed at three corners. The models' clock
insertion was 280.9 / 225.4 / 193.6 ps (base) and 281.3 / 225.7 / 193.9 ps
(write-reserve) at slow, typical and fast.

Run 22 repeated run 21 up to global route (5,168 hold buffers at the tree,
1,109,193 um) but not in detailed route, as the record of run 21 says.

The decoder mend of commit 20944fe changes the laid-out RTL, so run 22's
revisions are superseded whatever their record, and run 23 builds both
again.
