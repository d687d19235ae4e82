Decoder mend: both revisions built again (under way)
=====================================================

Commit 20944fe changes the decoder's decision (decoder notes, Decision):
the solver hands the corrector the degree f + L, and a line decodes only
when the locator has that degree as well as that many roots. The change
adds a compare of two 5-bit degrees at the start of the search and six
flops, and it changes the laid-out RTL, so both revisions are built again.

Run 23 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
20944fe under the projects' folder, with build/ linked to an empty folder
and an empty HOME, started at 22:52:28. At 23:13, during global placement,
the clone was fast-forwarded to f291a85. The commits between change only
the testbench, the own checks, their cases and documents, which no step
before sign-off reads, so the sign-off runs judge the bench case and the
own checks of f291a85. The machine of this run (15 cores of a 2.0 GHz Xeon)
took 1 h 42 min for the flow's detailed route, where run 21 took 37 min at
the same 14 threads. At this landing the run had finished both base ECO rounds and not reached
the write-reserve revision or sign-off, and the session's stop ends it.

Flow and base revision
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 22:52 to 23:00
     - 6 min 45 s in Yosys (beside the mutant check at -j 4)
   * - Floorplan and placement
     - to 23:24
     - global placement 18 min
   * - Tree and repair
     - to 23:35
     - 4,611 hold buffers
   * - Global route
     - to 23:45
     - no overflow (0 / 0 / 0), 1,090,916 um
   * - Detailed route (14 threads)
     - 23:53 to 01:35, 1 h 42 min
     - 0 violations after 7 iterations (33,298 after the first), 924,972
       um, 37.7 GB peak
   * - Routed base (fill, extraction)
     - to 01:38
     - setup -42.1 ps at SS (38 endpoints), hold -9.3 ps at FF (39
       endpoints), by the first ECO round's own timing
   * - ECO round 1 (28 ps of hold uncertainty at the SRAM clock pins)
     - 01:38 to 03:05
     - 156 hold buffers, 5,363 cells new or changed, 11,020 nets to
       reroute; route 62 min, 38.2 GB peak, 0 violations
   * - ECO round 2 (fast corner, 20 ps at the SRAM clock pins)
     - 03:05 to 04:14
     - 7 hold buffers, 16 cells new or changed, 28 nets to reroute (and
       354 whose wires meet their pins' M2 shapes on a gcell line); route
       50.5 min, 38.2 GB peak, 0 violations; fast hold +4.2 ps and fast
       setup +235.0 ps after it, by its own timing

The first round's own timing::

    ECO before slow setup: worst -42.1 ps, total -657.3 ps, 38 endpoints failing
    ECO before fast hold: worst -9.3 ps, total -92.5 ps, 39 endpoints failing
    ECO repaired slow setup: worst 33.9 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO after slow setup: worst 43.8 ps, total 0.0 ps, 0 endpoints failing    (after the route)
    ECO after fast hold: worst 0.8 ps, total 0.0 ps, 0 endpoints failing      (after the route)

and the second round's, before its repair::

    ECO before fast hold: worst 4.4 ps, total 0.0 ps, 0 endpoints failing

The routed base reads 14 to 20 ps worse in setup than runs 21 and 22
(-22.1 and -27.8 ps) and 6 to 8 ps better in hold. The round's log gives
no path, and whether the mend's compare or the spread of detailed route
between runs (run 21's record, Next) makes the difference has not been
looked into. The compare starts and ends at flops (``held_locator`` to
``search_degree_fits``), one priority encoder and a 5-bit equality deep.

Own checks on the routed base
-----------------------------

``checks/negative.sh clock sram`` on the routed base (variant ``base``)
ran the six clock and SRAM failing cases, and all six failed as expected::

    clock_routed_no_spef: failed as expected: MISS clock_routed_no_spef.odb has 95443 routed nets but no SPEF, so it is not timed at slow
    sram_routed_no_spef: failed as expected: MISS sram_routed_no_spef.odb has 95443 routed nets but no SPEF, so it is not timed at slow
    negative: 6 of 6 cases failed as expected

The same copy without its SPEF, under the scripts of 380bcc6, passed both
checks on placement estimates (insertion 320.2 ps, global skew 49.8 ps, OCV
skew 74.2 ps at SS; SRAM hold 0.0 ps at FF).

What is open
------------

Neither revision of the current RTL has been judged by sign-off. The saved
stages are in the run's build folder: ``base`` (routed base), ``base_eco1`` (the first round) and ``base_eco`` (the second round, routed and extracted; its report and GDS step was running at the stop). A
later session goes on from the last saved stage with the targets that
``make signoff`` calls (``make eco`` for a base round, ``make
reserve-revision``, ``make signoff-base``, ``make signoff-reserve``, ``make
views-base``, ``make views-reserve``), or runs ``make signoff`` again from a
clean clone.
