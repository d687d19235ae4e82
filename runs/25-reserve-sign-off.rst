Write-reserve sign-off: both revisions built again
==================================================

The write-reserve revision of the current RTL (commit dc5f37b, with the
patch of commit 8697042) was laid out in run 24 but never signed off, and
its database was lost with the machine: nothing of run 24's build was left
under /var/cache when this session started. Run 25 therefore builds both
revisions again from the start.

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
b52afe3, with build/ linked to an empty folder and an empty HOME, started at
21:23. Commits after dc5f37b change the write-reserve patch's repair
(8697042), documents and comments; none changes what a step of the base
revision reads.

Up to global routing the run repeats run 24 exactly (87,207 cells and
23,935.3 um2 from synthesis, 3,937 hold buffers after the tree, 1,083,522 um
of global routing). The detailed route does not repeat between clones, and
from there on the figures differ.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 21:23 to 21:28
     - 87,207 cells, 23,935.3 um2
   * - Floorplan and placement
     - to 21:49
     -
   * - Tree and repair
     - to 21:58
     - 3,937 hold buffers
   * - Global route
     - to 22:06
     - no overflow (0 / 0 / 0), 1,083,522 um
   * - Detailed route (14 threads)
     - 22:06 to 23:37, 1 h 25 min
     - 0 violations after 6 iterations (31,914 after the first), 918,499
       um, 1,080,213 vias, 37.5 GB peak
   * - Routed base (fill, extraction)
     - to 23:41
     - setup -15.9 ps at SS (4 endpoints), hold -9.8 ps at FF (69
       endpoints), by the first ECO round's own timing
   * - ECO round 1 (28 ps of hold uncertainty at the SRAM clock pins)
     - 23:41 to 00:56
     - 6,069 cells new or changed, 11,493 nets to reroute (and 380 whose
       wires meet their pins' M2 shapes on a gcell line); route 55.7 min,
       38.0 GB peak, 0 violations
   * - ECO round 2 (fast corner, 20 ps at the SRAM clock pins)
     - 00:56 to 01:56
     - 52 cells new or changed, 96 nets to reroute (and 372 on a gcell
       line); route 39.4 min, 38.4 GB peak, 0 violations; fast hold +5.0
       ps and fast setup +238.7 ps after it, by its own timing; report and
       GDS written
   * - ``make reserve-revision`` (in ``make signoff``)
     - 01:56 to
     - patch: 103 cells added (its 95 and 8 buffers), 36 removed, 0 moved,
       1 pin rewired, 220 nets to reroute (and 367 on a gcell line); all
       29,206 compare points agree with the new netlist (2,380 by proof);
       worst slew on the open nets 303.6 ps at ``eco_cell_112/B`` before
       the repair and 268.8 ps at ``eco_cell_112/A1`` after it, on
       estimates; detailed route started at about 02:22, 2,299
       violations after its first iteration and 219 after the second
       (03:04), stopped by the landing

The first round's own timing::

    ECO before slow setup: worst -15.9 ps, total -24.3 ps, 4 endpoints failing
    ECO before fast hold: worst -9.8 ps, total -199.7 ps, 69 endpoints failing
    ECO repaired slow setup: worst 40.1 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO after slow setup: worst 40.5 ps, total 0.0 ps, 0 endpoints failing    (after the route)
    ECO after fast hold: worst 1.1 ps, total 0.0 ps, 0 endpoints failing      (after the route)

and the second round's, before its repair::

    ECO before fast hold: worst 1.1 ps, total 0.0 ps, 0 endpoints failing

Against run 24, the routed base reads 8.5 ps better in setup (-15.9
against -24.4 ps, 4 failing endpoints against 2) and 0.6 ps better in hold
(-9.8 against -10.4 ps). The write-reserve patch came out with run 24's
rebuild's cell counts, its 8 buffers and its slew figures on estimates, and
220 nets to reroute against 222.

What is open
------------

- The session's landing came while the write-reserve revision's detailed
  route was under way, and the stop ends it. Nothing of the write-reserve
  revision of the current RTL is signed off, and neither is run 25's base
  revision (a new layout, since detailed routing does not repeat between
  clones). No sign-off run, own check or view ran in this run.
- If the saved stages in build/ survive into the next session, the rest
  goes on from the saved ``base_eco`` stage: ``make reserve-revision``, then
  ``make signoff-reserve SIGNOFF_FLAGS=--record``, ``make signoff-base
  SIGNOFF_FLAGS=--record`` and both revisions' views. Otherwise ``make
  signoff`` from the start takes about 7 h 50 min (4 h 33 min to the base
  revision's second ECO round here, about 1 h 30 min for the write-reserve
  revision in run 24, 1 h for the base sign-off run and its views, and
  about 45 min for the write-reserve sign-off run), longer than a session.
- Still open from run 24: ``eco_cell_112/A1`` sits about 12 ps inside the
  slew limit once routed (estimates run about 15% under the routed slew on
  the patch's nets), the fourth word kind has no case, random patterns in
  the self-test never give a locator longer than the bound, and the P = 20
  bench runs used a scratch copy of the RTL.
