Release candidate 1.1: both revisions on the split-tap tree
============================================================

Run 21 was meant to be release 1.1: one ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 5ed870c, placed under the projects' folder so
that sign-off finds the specification's lock, with build/ linked to an empty
folder and an empty HOME. It ran uninterrupted from 08:10:43 to 11:39:49
(3 h 29 min). It is not a release: the base revision gave SIGNOFF PASS, and
the write-reserve revision failed sign-off on one item of the frozen check
alone, because the committed frozen except list named a cell that this
build's edit did not move. Everything below is from that run's logs and
reports. ``.ci/run`` passed 5 of 5 in 1,287 s on a clean clone of 5ed870c
with an empty HOME, beside the run's synthesis and placement.

The flow and the base revision
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 08:10 to 08:15
     - 87,524 cells (sign-off's size figure)
   * - Floorplan and placement
     - to 08:26
     -
   * - Tree and repair
     - to 08:31
     - 5,168 hold buffers
   * - Global route
     - to 08:35
     - no overflow (0 / 0 / 0), 1,109,193 um
   * - Detailed route (14 threads)
     - 36.9 min
     - 0 violations, 38.3 GB peak (DRT-0267)
   * - Routed base (fill, extraction)
     - to 09:17
     - setup -22.1 ps at SS (17 endpoints), hold -17.3 ps at FF (100
       endpoints), by the first ECO round's own timing
   * - ECO round 1 (28 ps of hold uncertainty at the SRAM clock pins)
     - 09:17 to 10:19
     - 1,354 hold buffers, 6,428 cells new or changed, 12,117 nets
       rerouted in 25.8 min (38.6 GB peak), 0 violations
   * - ECO round 2 (fast corner, 20 ps at the SRAM clock pins)
     - to 10:23
     - 51 hold buffers, 574 cells, 872 nets rerouted in 17.8 min (38.3 GB
       peak), 0 violations

The rounds' own timing (both corners loaded, the SRAM uncertainty in force
only for the repair)::

    ECO after slow setup: worst 23.8 ps, total 0.0 ps, 0 endpoints failing    (round 1)
    ECO after fast hold: worst 0.4 ps, total 0.0 ps, 0 endpoints failing      (round 1)
    ECO before fast hold: worst -8.6 ps, total -268.0 ps, 104 endpoints failing (round 2, with 20 ps at the SRAMs)
    ECO after fast hold: worst 3.0 ps, total 0.0 ps, 0 endpoints failing      (round 2)

Run 20's probe of the same flow from run 19's placement gave the routed
base at -23.5 / -16.8 ps and its first round 1,332 hold buffers, so the
flow after placement does not repeat exactly between the probe and a clean
clone; the placement itself did (runs/20-tap-split.rst).

Sign-off of the base revision (``signoff run`` at -j 8 with ``--record``,
10:59 to 11:21)::

    figures: ... synth_cells=87524 die_area_um2=48682 core_area_um2=46756 cell_area_um2=13940
             wire_length_um=9.5118e+05 power_mw=62.73 period_ns=1.111 setup_slack_ns=0.023832
             hold_slack_ns=0.003088 ...
    SIGNOFF PASS mecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup +23.8 ps at SS (``u_tracker/kind[0][0]`` to ``u_remap/map_addr[5]``);
  +173.7 ps at TT, +250.6 ps at FF.
- Hold +3.1 ps at FF on a scan path (``u_chien/error_vector[285]`` to
  ``error_vector[381]/SI``), +10.8 ps at TT, +14.2 ps at SS.
- Clock slew 53.3 ps at TT (``u_tracker/kind[13][1]``), port skew of
  ``clk`` 21.6 ps at SS against 55.6 ps.
- Worst signal slew 269.5 of 320 ps, worst load 15.4 of 23.04 fF.
- Static IR drop 1.42% on VDD (9.97 mV), 1.08% on VSS; 62.73 mW at TT.
- 80,611 cells placed, buffers and ties aside.

The base revision's own checks, 6 of 6 passed::

    Scan shift check passed on 6_final.odb: 8 chains, 12928 flops, 2087 cycles, 3776 bits compared, 0 errors
    SLVT check passed: 22787 of 97199 standard cells are SLVT, 23.4% (limit 35%; ...)
    Outline check passed: core 176.526 x 264.870 um, aspect 1.500, starting utilization 54.0%, final 56.1% ...
    Clock tree check passed at slow: clk 12824 sinks, insertion 310.5 ps, global skew 46.4 ps, OCV skew 72.7 ps, bound 85.8 ps; ...
    Clock tree check measured at fast: clk 12824 sinks, insertion 210.4 ps, global skew 45.2 ps, OCV skew 60.4 ps, bound 69.1 ps; ...
    SRAM hold check passed at fast: 1996 inputs (118 tied off), worst hold slack 15.8 ps at u_line_store/u_wm1/u_macro/wd_in[113] ...

and the reset check (14 control outputs, 0 unknown on RTL and netlist).
The clock tree meets the specification's 350 ps insertion and 80 ps skew
with 39.5 ps and 7.3 ps to spare at SS.

The write-reserve revision
--------------------------

Its edit (10:26 to 10:33) made 96 cells added, 0 moved, 38 removed, 1
resized and 1 rewired; the route of 221 nets took 16.5 min (38.1 GB peak,
0 violations), and the report and GDS ended at 10:59. ``checks/eco_count.tcl``:
96 added, 0 moved, 38 removed, 7 resized in place, 134 of the 300-cell
budget.

Its sign-off run (-j 12, 11:21 to 11:39) passed 28 checks and failed one
item of ``frozen``::

    FAIL  frozen       4 of 5 items passed, 220 s
            fail listed: 1 frozen.except names that match no change: u_tracker/_36131_
    figures: ... cell_area_um2=13947 ... power_mw=62.491 setup_slack_ns=0.023666 hold_slack_ns=0.003169 ... eco_cells=134
    SIGNOFF FAIL mecc_eco (not signed off): 28 passed; failed: frozen; ...

The clock tree, placement, pins and outline items each read 0 changes
outside the list. The committed list was the one that run 20's edit
printed, in which the legalization of the patch moved ``u_tracker/_36131_``
by one site; this build's edit moved no cell and printed run 11's 41 names.
Which neighbours move depends on the base revision that the build makes,
and run 20's and run 21's bases differ (above). Commit 467bcd7 therefore
writes the except list in each build from the list that its own edit
prints (``flow/frozen_except.py``, included by the revision's sign-off
configuration). ``signoff run --only frozen`` with that configuration on
this run's databases passed 5 of 5 items (11:46, output in a probe folder, not
recorded).

Setup +23.7 ps at SS, hold +3.2 ps at FF, clock slew 53.3 ps at TT, 62.49
mW. Its own checks passed 6 of 6; the clock check read 310.8 ps insertion,
46.7 ps global and 72.9 ps OCV skew at SS (210.7, 45.6 and 60.8 ps at FF),
the SRAM hold check +15.8 ps.

Views
-----

Both revisions' views passed ``checks/views.sh`` at slow, typical and fast
(4,696 values a corner, largest arc difference 0.0 ps; clock-to-output at 4
fF, model less block, at most -2.6 / -3.2 / -3.6 ps). Clock insertion in the
models (``Clock insertion in the ... model``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Base revision
     - Write-reserve revision
   * - slow
     - 279.9 ps
     - 280.1 ps
   * - typical
     - 224.6 ps
     - 224.8 ps
   * - fast
     - 193.1 ps
     - 193.3 ps

They are not handed over, since run 21 is not a release.

The run's ``--record`` rewrote the clone's runs/signoff.csv for both
revisions; it is not committed, since the run is not a release. The layout
picture and the clock-tree picture in doc/images are drawn from this run's
base revision (``flow/routed_image.py`` on its ``6_final.gds``,
``flow/clock_tree_dump.tcl`` and ``flow/clock_image.py`` on its
``4_cts.odb``).

Next
----

Run 22 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
467bcd7, started at 11:50 with only CI beside it (``.ci/run`` passed 6 of
6 in 1,090 s on a clean clone of 467bcd7, during run 22's synthesis and
placement). Its record is written when it has ended.

Run 22 does not repeat run 21 after global route. Both clones inserted
5,168 hold buffers at the tree and global-routed 1,109,193 um, but the
detailed routes part from the first iteration (32,726 against 32,115
violations after iteration 0, both 14 threads), and run 22's routed base
reads setup -27.8 ps at SS (23 endpoints) and hold -15.2 ps at FF (107
endpoints) by the first ECO round's own timing, against -22.1 and -17.3 ps
in run 21. So a release's slacks are those of its own run, and the ECO
rounds' margins have to cover the spread between runs of detailed route.
The cause within the router has not been looked for.
