Release run 5, the extraction trap, and the ECO's wire estimates
================================================================

Three things ran in this session: the fifth ``make signoff`` of both
revisions, in a clean clone of the repository where sign-off finds the locked
limits, with a build folder that started empty; a study of why release run
4's second ECO round lost 46 ps between its estimate and the route
(runs/15-release.rst), on that run's kept databases; and an ECO round with
the estimates that the study gives, on release run 4's routed base.

::

    make signoff SIGNOFF_FLAGS=--record          (from commit abd251a, 21:08)
    make signoff SIGNOFF_FLAGS=--record          (same clone at 4459350, 23:10)

The extraction trap (4459350)
-----------------------------

1ae9064 had the first ECO round read the routed base without the flow's
final report, extracting the database in the round's own edit session. It
was tried then only up to the round's before-repair figures, which matched
the report's SPEF. This run's first round repaired as usual (-72.0 ps, 348
endpoints, to +42.2 ps on estimates, 857 cells) and then routed:

::

    ECO route: 366 nets meet their pins' M2 shapes on a gcell line, their wires are removed
    Completing 10% with 0 violations.
    Completing 30% with 1518059 violations.
    Completing 60% with 2452364 violations.

against 10,955 after the whole first pass in run 4's first round. The
pre-route database that the edit session wrote was 225 MB, against 162 MB
in run 4's first round and 190 MB for the routed base itself: extraction
adds its RC network to the database and rewrites each net's wire (the
reason flow/eco_common.tcl already writes a round's result before
extracting it), and here the edit session extracted first and wrote the
database after. The run was stopped at 23:09, in the route's first pass.

The fix: ``make routed-base`` extracts the routed base in an OpenROAD
session of its own that writes no database (flow/extract.tcl), and an edit
stage without a SPEF now stops with an error instead of extracting. The
same clone was pulled to 4459350 and ``make signoff`` started again at
23:10. The flow's stages were up to date (ORFS: "Nothing to be done" for
synth to route; 4459350 changes no stage up to the routed base), so the run
went on from the routed base of 22:37: the extraction session wrote
6_final.spef at 23:13, and the first round read the same before-repair
figures as the stopped one (-72.0 ps, 348 endpoints; fast hold -8.3 ps).

Why run 4's second round lost 46 ps
-----------------------------------

Read from run 4's kept databases (first and second round), in a scratch
copy of the working checkout, with probe scripts that load a database and
its SPEF at the slow corner:

* The second round's worst endpoint after routing, u_tracker/prev[56][0]
  (-5.5 ps), was the first round's worst (-5.3 ps). Its path differs
  between the two in two changes: the buffer place11059 sized from
  BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_L, and one load moved off
  u_tracker/_39382_ with a pin swap on it. After routing they gained
  nothing: the 34-load net of place11061 still has 64 to 69 ps of wire
  delay to place11059 (slew 196 to 211 ps).
* The repair estimates each net it changes from its Steiner tree with the
  platform's signal wire RC, and every other net keeps its SPEF
  (flow/eco.tcl). On the second round's routed database, estimating only
  the three nets of that path that the changes touched, and nothing else,
  moves the endpoint from -5.5 to +14.5 ps, the worst path then going
  another way. So at least 20 of the 46 ps were the estimate of those nets
  against their routed wires.
* Estimating every signal net (clock nets kept on the SPEF) shows how far
  the estimates are off across the die. Endpoint slack with estimates,
  minus slack with the SPEF, over the endpoints with less than 60 ps of
  slack:

  .. list-table::
     :header-rows: 1

     * - Signal wire RC
       - Database
       - Endpoints
       - Median (ps)
       - 10% to 90% (ps)
     * - platform's
       - run 4, second round
       - 335
       - +59.8
       - +43.9 to +77.9
     * - R and C x 1.25
       - run 4, second round
       - 335
       - -23.6
       - -41.8 to -8.8
     * - R x 1.5, C x 1.08
       - run 4, second round
       - 335
       - +4.6
       - -12.2 to +20.1
     * - R x 1.6, C x 1.08
       - run 4, second round
       - 335
       - -2.9
       - -21.4 to +13.5
     * - R x 1.5, C x 1.08
       - run 4, routed base
       - 983
       - -0.2
       - -37.4 to +25.9
     * - R x 1.6, C x 1.08
       - run 4, routed base
       - 983
       - -6.9
       - -42.5 to +23.4

  The estimated wire capacitance of all signal nets was 151.0 pF against
  163.2 pF extracted (x 1.08 gives 163.1 pF); the resistance scale of 1.5
  centres the slack difference on both databases.

So with the platform's wire RC a path whose nets are all estimated reads
about 60 ps better than it routes. A repair estimates only the nets it
changes, and gains part of that on each path it touches without gaining it
in the route: the rounds of runs 12 to 15 lost 16 to 46 ps between
estimate and route, and this run's first round 36 ps (below).

The calibrated estimate, on run 4's base
----------------------------------------

The repair's estimates with the signal wire RC scaled by 1.5 (R) and 1.08
(C) (``scale_signal_wire_rc`` in flow/eco_common.tcl, with the scales as
MECC_ECO_WIRE_R_SCALE and MECC_ECO_WIRE_C_SCALE in flow/config.mk), and
otherwise the first round of ``make signoff``: ``make eco ECO_FROM=base
ECO_TO=c40 ECO_SETUP_MARGIN=40 ECO_THREADS=4 ECO_REPORT=0`` on release run
4's routed base, in the scratch copy, at a lower priority beside the
release run (22:12 to 23:39; an earlier start had stopped on an error in
the new procedure's log line, fixed before this one):

::

    ECO before slow setup: worst -69.6 ps, total -7233.0 ps, 329 endpoints failing
    ECO signal wire RC at slow: 4.847e+07 ohm/m, 1.872e-10 F/m (scales 1.5, 1.08)
    ECO repaired slow setup: worst 43.2 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 849 new or changed, 0 removed
    ECO nets to reroute: 1735
    ECO route: 391 nets meet their pins' M2 shapes on a gcell line, their wires are removed
    ECO route: 0 violations in 6_0_eco_drc.rpt
    ECO after slow setup: worst 44.3 ps, total 0.0 ps, 0 endpoints failing
    ECO after slow hold: worst 14.7 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast hold: worst 2.7 ps, total 0.0 ps, 0 endpoints failing

The routed result is 1.1 ps better than the estimate. On the same base,
run 4's first round (platform RC, 10 ps margin) went from +10.9 ps on
estimates to -5.3 ps after the route, and on run 3's base the one 40 ps
round of probe m40 from +41.0 to +8.7 ps (runs/15-release.rst).

The hold round on it (``make eco ECO_FROM=c40 ECO_TO=c40h CORNERS=fast
ECO_THREADS=4``, 23:40 to 00:55, with the same scales) found fast hold at
-17.2 ps (373 endpoints) with the fast corner alone, repaired it to +5.0 ps
with 1,356 new or changed cells and 1,926 nets, and routed with no stop to
0 violations; after routing, the ECO's own timing read fast hold at +0.8
ps, and a probe session on its final database and SPEF read slow-corner
setup at +44.3 ps. Sign-off did not judge this database.

The release run had started before these scales, and its rounds used the
platform's wire RC. The scaling is committed after it (1186773) with the
scales at 1, as release 1.0 was built.

The release run
---------------

Beside the flow ran only the probe sessions of the study above (two
threads each, reading databases) until the first ECO probe started at
about 22:05, so the flow was faster than run 4's, which had a probe's
detailed route and CI beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Release run 4
   * - Synthesis
     - 21:08 to 21:14
     - 14:58 to 15:10
   * - Floorplan and global placement
     - to 21:32
     - to 15:48
   * - Tree and repair
     - to 21:41: 4,944 hold buffers
     - to 16:00: 4,944 hold buffers
   * - Global route
     - to 21:48: no overflow, 1,099,563 um
     - to 16:16: no overflow, 1,099,563 um
   * - Detailed route (14 threads)
     - 40.8 min, 0 violations, 19.5 GB peak, 0 antenna violations
     - 72 min, 0 violations, 19.1 GB peak
   * - Routed base for the rounds
     - 22:37 (fill); extraction session to 23:13 after the restart
     - report and GDS to 17:54

Routed base: setup -72.0 ps (348 endpoints), fast hold -8.3 ps (26
endpoints), with both corners in the session.

**First ECO round** (setup margin 40 ps, platform wire RC, 14 threads;
edit 23:13 to 23:26, route 23:26 to 23:55):

::

    ECO repaired slow setup: worst 42.2 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 857 new or changed, 0 removed
    ECO nets to reroute: 2285
    ECO route: 366 nets meet their pins' M2 shapes on a gcell line, their wires are removed
    15,258 violations after the first pass, 0 after the last (17.5 min)
    ECO route: 0 violations in 6_0_eco_drc.rpt
    ECO after slow setup: worst 6.6 ps, total 0.0 ps, 0 endpoints failing
    ECO after slow hold: worst 15.6 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast hold: worst 0.2 ps, total 0.0 ps, 0 endpoints failing

36 ps lost from estimate to route, as the study above predicts for the
platform's wire RC.

**Second ECO round** (fast corner alone, hold; 23:56 to 00:36 with the
report and GDS):

::

    ECO before fast hold: worst -17.3 ps, total -1818.4 ps, 350 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 1310 new or changed, 0 removed
    ECO nets to reroute: 1863
    ECO route: 348 nets meet their pins' M2 shapes on a gcell line, their wires are removed
    0 violations after the last pass (14.4 min)
    ECO after fast hold: worst -0.1 ps, total -0.1 ps, 1 endpoints failing

Neither round stopped on DRT-1231.

**Write-reserve revision** (14 threads, 00:36 to 01:49 with its
synthesis, report and GDS, beside the base revision's sign-off run and
views at a lower priority): routed to 0 violations in its first session;
the ECO's own timing after routing read setup +6.2 ps and fast hold +5.0
ps. ``checks/eco_count.tcl``: 96 cells added, 0 moved, 38 removed and 3
resized in place, 134 of the budget of 300.

Sign-off
--------

``signoff run`` of each revision with ``--record`` (the base at -j 8 from
00:37, beside the reserve revision's build; the reserve at -j 12 from
01:49):

::

    SIGNOFF PASS mecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.006577 hold_slack_ns=0.005037 ...
    SIGNOFF PASS mecc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.006232 hold_slack_ns=0.005037 eco_cells=134 ...

The base took 4,052 s and the reserve about 2,900 s. The worst setup path
of both is u_host_if/cmd_addr[11] to u_tracker/prev[38][3] at SS (+6.6 and
+6.2 ps), the worst hold an SRAM write-data pin at FF (+5.0 ps); every
other check passed, electrical and frozen among them. runs/signoff.csv is
this run's record.

Own checks, on each revision: scan, reset, slvt, outline and sram passed;
clock failed, as listed in signoff/pending (clk: insertion 364.2 ps and
skew 107.7 ps on the base, 364.3 and 107.7 ps on the reserve, against 350
and 80 ps). So ``make signoff`` ended with an error, from that check alone,
at 02:37, after every other part had run. ``make views`` passed at slow,
typical and fast on both revisions, with a largest arc difference of 0.0
ps (doc/integration.rst, Release 1.0).

Times: the flow 1 h 29 min (21:08 to 22:37, before the restart); from the
restart at 23:10, the base revision's rounds to 00:36, the reserve revision
to 01:49, and the sign-off runs to 02:37. The flow, both rounds, the
reserve revision and both sign-off runs together, without the stopped
round, came to about 4 h 55 min.

CI
--

``.ci/run`` on clean clones with an empty HOME, at the lowest priority
beside the run:

* commit 4459350, from 23:40: ``ci: 5 passed, 0 failed`` in 2,320 s
  (39 min);
* commit 1186773, from 01:50: ``ci: 5 passed, 0 failed`` in 2,872 s
  (48 min).

What this leaves open
---------------------

* Clock insertion and skew (signoff/pending): 364.2 and 107.7 ps against
  350 and 80 ps, six attempts; no new attempt in this session.
* Setup margin: +6.6 ps (base) and +6.2 ps (reserve) at SS. The estimate
  scaling would have the rounds aim at real slack; it has one probe round
  and one hold round behind it on release run 4's base, and no sign-off
  run or release run has judged a database built with it.
* The flow's own repair after the tree also estimates with the platform's
  wire RC, which is why the routed base misses setup by about 70 ps before
  the rounds. Not tried.
* The restart: the run's flow stages ran at abd251a and its ECO rounds on
  at 4459350, in one clone, with nothing rebuilt in between; no single
  uninterrupted ``make signoff`` of 4459350 has run.
