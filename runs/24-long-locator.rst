Long locator: both revisions built again
========================================

Commit dc5f37b changes the solver's degree (decoder notes, Decision): when
the error steps end with k below zero, the locator is longer than the bound
allows (2L + f > 16), and the solver now hands the corrector degree 0, which
never decodes. Before, such a locator of degree 13 could split into 13 roots
among the 80 positions, and a word with one failed die and five errors was
corrected to a codeword at 2e + f = 18 and reported with status 01. The
change is a 2-to-1 select on the five degree bits, and it changes the
laid-out RTL, so both revisions are built again. Synthesis gave 87,207
cells, 10 more than run 23 (87,197).

Run 24 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
dc5f37b, with build/ linked to an empty folder and an empty HOME, started at
14:37:53. The commits after dc5f37b (the model, the decoder unit vectors,
the bench case and documents) change nothing that a step before sign-off
reads.

Checks on the RTL
-----------------

Before the layout, on the RTL and bench of the commits named:

.. list-table::
   :header-rows: 1

   * - Check
     - Before dc5f37b
     - After
   * - Retry bench run with the three words (Verilator, ``+test=retry``,
       P = 5)
     - 3,344 passed, 36 failed, BENCH FAIL
     - 3,365 passed, 0 failed, BENCH PASS
   * - The same at P = 20 (default changed in a scratch copy)
     - 3,327 passed, 36 failed
     - 3,348 passed, 0 failed
   * - Decoder unit bench (134 vectors, P = 5, 10 and 20)
     - 24 errors, all on the six new vectors
     - passed
   * - Model self-test with the three words
     - 3 decoded outside the bound, failed
     - passed
   * - Bench check (c482d08)
     -
     - 16 of 16 items, all twelve runs BENCH PASS
   * - Coverage check (c482d08)
     -
     - 1,058 of 1,058 lines, 519 of 519 branches
   * - Mutant check (c482d08)
     -
     - 27 of 30, 19 of 20, the same four survivors
   * - ``signoff run --early`` on run 24's placed base, and the floorplan
       and scan check
     -
     - 5 checks passed; floorplan check passed

Flow and base revision
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 14:38 to 14:45
     - 87,207 cells, 23,935.3 um2
   * - Floorplan and placement
     - to 15:09
     - global placement 18 min
   * - Tree and repair
     - to 15:19
     - 3,937 hold buffers
   * - Global route
     - to 15:27
     - no overflow (0 / 0 / 0), 1,083,522 um
   * - Detailed route (14 threads)
     - 15:27 to 16:51, 1 h 25 min
     - 0 violations after 6 iterations (31,887 after the first), 918,409
       um, 1,079,340 vias, 38.0 GB peak
   * - Routed base (fill, extraction)
     - to 16:54
     - setup -24.4 ps at SS (2 endpoints), hold -10.4 ps at FF (67
       endpoints), by the first ECO round's own timing
   * - ECO round 1 (28 ps of hold uncertainty at the SRAM clock pins)
     - 16:54 to 18:31
     - 6,187 cells new or changed, 11,675 nets to reroute (and 375 whose
       wires meet their pins' M2 shapes on a gcell line); route 74.8 min,
       38.8 GB peak, 0 violations
   * - ECO round 2 (fast corner, 20 ps at the SRAM clock pins)
     - 18:32 to 19:31
     - 64 cells new or changed, 99 nets to reroute (and 382 on a gcell
       line); route 48.7 min, 39.1 GB peak, 0 violations; fast hold +3.9
       ps and fast setup +248.5 ps after it, by its own timing

The first round's own timing::

    ECO before slow setup: worst -24.4 ps, total -26.9 ps, 2 endpoints failing
    ECO before fast hold: worst -10.4 ps, total -203.9 ps, 67 endpoints failing
    ECO repaired slow setup: worst 40.1 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO after slow setup: worst 33.3 ps, total 0.0 ps, 0 endpoints failing    (after the route)
    ECO after fast hold: worst 2.3 ps, total 0.0 ps, 0 endpoints failing      (after the route)

and the second round's, before its repair::

    ECO before fast hold: worst 4.1 ps, total 0.0 ps, 0 endpoints failing

Against run 23, the routed base reads 17.7 ps better in setup (-24.4
against -42.1 ps, 2 failing endpoints against 38) and 1.1 ps worse in hold
(-10.4 against -9.3 ps). Which paths fail was not read for this run.

Where the run stands
--------------------

The base revision's second round ended at 19:31, and the ``base_eco``
report and GDS step ended at 19:39 with its SDC copied to ``6_final.sdc``.
``make reserve-revision`` started at 19:40 and was still running when this
record was written, and the stop that followed ends it. The sign-off runs of
both revisions with the own checks and the views have not run, so no
sign-off figure of run 24 exists yet. The steps go on from the saved
``base_eco`` stage in the same clone and build folder, starting again with
``make reserve-revision``, as in run 23's second session.

What is open
------------

- Neither revision of the current RTL has a sign-off run yet.
- The fourth word kind (a word beyond the bound that happens to decode to
  the line that was written) has no case of its own, because only its error
  positions are known, not its received symbols.
- Random patterns in the model's self-test never gave a locator longer than
  the bound, so only the three kept words test it.
- The P = 20 bench runs used a scratch copy of the RTL with the default
  changed, since the bench takes P from ``mecc``'s default.
- The write-reserve bench on the current RTL ran with a copy of the
  sign-off configuration that leaves out the frozen except list, which only
  a routed build writes.
- ``.ci/run`` was not run on these commits. Its steps ran one by one
  instead: lint (dc5f37b), the frozen except list's writer on its cases,
  the bench, mutant and coverage checks (c482d08), and
  ``signoff run --early`` and the floorplan and scan check on run 24's
  placed base.
