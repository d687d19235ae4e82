Release run 4, and the DRT-1231 stops traced to their cause
===========================================================

Two things ran side by side in this session: a probe of the ECO rounds'
routing on release run 3's routed base (runs/14-release.rst), which found
why its router stopped and tried the fix, and the fourth ``make signoff``
of both revisions, in a clean clone of the repository where sign-off finds
the locked limits, with a build folder that started empty:

::

    make signoff SIGNOFF_FLAGS=--record          (from commit bbe52b1, 14:57)

Why the router stopped
----------------------

Release run 3's first ECO round stopped three times with DRT-1231 ("Pin
... does not have access point"), on the SI pins of three flops that no
changed cell touched. Read from run 3's routed base (flow/eco_common.tcl
was not involved; a scratch OpenROAD script read the database):

* The three flops are SDFHx1_ASAP7_75t_L, orientation MX. Their SI pin has
  an M2 shape (x 0.467 to 0.590 um in the cell) besides its M1 shapes, and
  its preferred access point is at x 0.495 um.
* On each of the three, the M2 wire of the pin's own net has a point on a
  vertical gcell line (step 0.570 um) inside that M2 shape, to the right of
  the access point: x 110.580 um for raw_wdata[191] (gcell line 194),
  124.830 um for land_syndromes[116] (219) and 57.000 um for rr_wdata[31]
  (100).

The router's workers have their edges on gcell lines. In OpenROAD's
detailed router (FlexDRWorker, ``initNet_term_helper``), a worker that
holds a net's wire touching a pin takes the pin as a term of the net, and
then keeps only those of its access points that lie inside the worker's
box. Where the wire meets the pin on the worker's edge and every access
point lies beyond it, none is left, and the router stops with DRT-1231.
Later passes rip up and reroute around violations, so the pattern can lie
in a clean route unharmed, and is reached when an ECO leaves violations all
over the die (8,139 after the first pass of run 3's first round). This
reading of the router comes from its published source, not from a trace of
the run.

A scan of run 3's routed base for that pattern (a pin with an M2 shape,
a wire of its own net with a point on a gcell line inside the shape)
found 73 pins, the three stopped pins among them: 22 SI, 17 D, 16 SE,
11 B and 7 A pins. Counting also an M2 segment that crosses a gcell
line inside the shape, the scan that the flow now runs
(``gcell_line_pin_nets``) finds 389 nets there, the 73 among them, in
21 s; 385 without the clock nets, which it leaves alone.

The fix (67f0160)
-----------------

* Each ECO stage (the timing rounds and the reserve ECO) ends its edits
  with the changed nets' global routes and writes the database before the
  route (``*_preroute.odb``). Detailed routing, antennas, fill, the
  database and the extraction run in a session of their own
  (flow/eco_route.tcl), started by the make recipe.
* That session first removes the wires of the nets that the scan finds,
  so that the router takes them from their guides.
* A session that stops on DRT-1231 appends the stopped pins to the stage's
  list of stops and ends; the recipe starts a new session from the same
  database, which also removes the listed pins' nets' wires. Up to four
  sessions; any other failure ends the recipe.
* The scan-input step of b168e6d is dropped, since it did not prevent the
  stops.

**Probe on run 3's routed base.** ``make eco ECO_FROM=base ECO_TO=e1
ECO_THREADS=14 ECO_REPORT=0`` in a scratch copy of the working checkout,
with the base variant linked to run 3's, from 15:03. The fix's first form
was in place for the first session and the scan for the second:

::

    ECO repaired slow setup: worst 11.2 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 792 new or changed, 0 removed
    ECO nets to reroute: 2068
    session 1 (15:17 to 15:44): 8,139 violations after the first pass, as in
      run 3's first attempt; then the same stop
      [ERROR DRT-1231] Pin u_line_store/raw_wdata\[191\]$_DFFE_PP_/SI does not have access point
    session 2 (15:46 to 16:40):
      ECO route: DRT-1231 earlier on u_line_store/raw_wdata\[191\]$_DFFE_PP_/SI, the wire of u_line_store/_1358_ is removed
      ECO route: 358 nets meet their pins' M2 shapes on a gcell line, their wires are removed
      passes: 9,327, 583, ..., 3, 3, 0 violations
      ECO route: 0 violations in 6_0_eco_drc.rpt
      0 antenna violations
    ECO after slow setup: worst -9.9 ps, total -87.1 ps, 19 endpoints failing
    ECO after slow hold: worst 14.4 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast hold: worst 2.3 ps, total 0.0 ps, 0 endpoints failing

The fresh session repeated run 3's route to the same count and the same
stop, so the route is repeatable from the written database. The second
session got through the pass where every earlier attempt had stopped and
routed clean. The second round on this database was started and stopped
before its route, to keep the memory for the release run (two detailed
routes of this design take about 40 GB of the machine's 47).

The round's setup after routing (-9.9 ps) is 21 ps below its estimate,
within the 18 to 33 ps that the rounds of runs 12 and 13 lost; the second
round's margin of 40 ps is set for that.

The release run
---------------

67f0160 was pulled into the clone at 16:31, while the flow's detailed
route ran and before any ECO round started. It changes only the ECO
stages' scripts and the Makefile's reserve-revision and signoff-reserve
targets, which no flow stage reads; the running make had read the
Makefile before, so the pull reached the rounds (each a make of its own)
and not the flow.

The scratch probe ran beside the flow until 16:40, and CI beside it from
16:32 (below), so the flow's times are longer than run 3's.

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Release run 3
   * - Synthesis
     - 14:58 to 15:10
     - 08:38 to 08:48
   * - Floorplan and global placement
     - to 15:48
     - to 09:10
   * - Tree and repair
     - to 16:00: 4,944 hold buffers
     - to 09:23: 4,944 hold buffers
   * - Global route
     - to 16:16: no overflow, 1,099,563 um
     - to 09:33: no overflow, 1,099,563 um
   * - Detailed route (14 threads)
     - 72 min, 0 violations, 19.1 GB peak, 0 antenna violations; 32,341 violations after the first pass
     - 46.5 min, 0 violations, 19.2 GB peak; 32,628 after the first pass
   * - Report and GDS
     - to 17:54
     - to 10:44

The flow repeated run 3 to global route (the same hold buffers and wire
length). The detailed route took another course from its first pass, as
it had between runs 12 and 14, so the routed base differs by a few ps.

**First ECO round** (14 threads, from 17:54):

::

    ECO before slow setup: worst -69.6 ps, total -7233.0 ps, 329 endpoints failing
    ECO before fast hold: worst -9.3 ps, total -54.5 ps, 28 endpoints failing
    ECO repaired slow setup: worst 10.9 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 816 new or changed, 0 removed
    ECO nets to reroute: 2149
    routing session 1 (18:06 to 18:44):
      ECO route: 391 nets meet their pins' M2 shapes on a gcell line, their wires are removed
      10,955 violations after the first pass, 0 after the last
      ECO route: 0 violations in 6_0_eco_drc.rpt
    ECO after slow setup: worst -5.3 ps, total -13.1 ps, 5 endpoints failing
    ECO after slow hold: worst 14.7 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast hold: worst 2.7 ps, total 0.0 ps, 0 endpoints failing

No stop: the round routed in its first session, on a routed base other than
the probe's.

**Second ECO round** (setup margin 40 ps, 14 threads, from 18:46):

::

    ECO repaired slow setup: worst 40.5 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 85 new or changed, 0 removed
    ECO nets to reroute: 258
    routing session 1 (19:03 to 19:59):
      ECO route: 358 nets meet their pins' M2 shapes on a gcell line, their wires are removed
      4,740 violations after the first pass, 0 after the last
      ECO route: 0 violations in 6_0_eco_drc.rpt
    ECO after slow setup: worst -5.5 ps, total -6.0 ps, 2 endpoints failing
    ECO after slow hold: worst 14.7 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast hold: worst 4.5 ps, total 0.0 ps, 0 endpoints failing

Again no stop. But the round lost 46 ps from its estimate to the route,
more than any round before (18 to 33 ps in runs 12 to 14, 16 ps in this
run's first round), and ended below zero. Its paths were not read in this
session, so the cause is open: the repair's Steiner estimates of the nets
it changed, or the 358 nets that the route took up again only for the
gcell-line pattern, whose new wires no estimate saw, are the two
candidates.

The third round (fast corner, hold) started at about 20:00 and was stopped
with the session, as were the reserve revision and both sign-off runs,
which this run did not reach.

One round with a 40 ps margin
-----------------------------

A probe of the structure that 1ae9064 gives ``make signoff``: on release
run 3's routed base, in the scratch copy, at 4 threads and a lower
priority beside the release run (``make eco ECO_FROM=base ECO_TO=m40
ECO_SETUP_MARGIN=40 ECO_THREADS=4 ECO_REPORT=0``, 16:58 to 19:00):

::

    ECO repaired slow setup: worst 41.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 806 new or changed, 0 removed
    ECO nets to reroute: 2120
    routing session 1: 356 nets taken up for the gcell-line pattern;
      13,023 violations after the first pass, 0 after the last, no stop
    ECO after slow setup: worst 8.7 ps, total 0.0 ps, 0 endpoints failing
    ECO after slow hold: worst 14.6 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast hold: worst 2.4 ps, total 0.0 ps, 0 endpoints failing

That one round did what the first two rounds of runs 12 to 15 did, with 14
cells more than the 10 ps round on the same base (806 against 792). The
hold round on it (``make eco ECO_FROM=m40 ECO_TO=m40h CORNERS=fast
ECO_THREADS=8``, from 19:03) found fast hold at -18.1 ps (375 endpoints)
with the fast corner alone, repaired it to +5.0 ps with 1,408 new or
changed cells and 1,973 nets, and routed with no stop.
After routing, the ECO's own timing read fast hold at -0.5 ps on one
endpoint (run 12's hold round ended at -0.2 ps on one, and sign-off then
read +5.0 ps at FF on it).

What this leaves open
---------------------

* Setup after the ECO. A 40 ps margin gave +8.7 ps once (the probe) and
  -5.5 ps once (this run's second round, from a database at -5.3 ps). Why
  the second round lost 46 ps was not read.
* The whole ``make signoff``: no run has yet gone past the base
  revision's rounds with the fixes of runs 13 to 15, so neither revision
  has a sign-off verdict after run 12.

CI
--

``.ci/run`` on a clean clone with an empty HOME, at the lowest priority
beside this run and the probes:

* commit 67f0160, from 16:32: ``ci: 5 passed, 0 failed`` in 3,887 s
  (65 min);
* commit 1ae9064, from 19:02: ``ci: 5 passed, 0 failed`` in 3,758 s
  (63 min).

Sign-off on the two-round probe
-------------------------------

``signoff run signoff/mecc.toml -j 8 -D variant=m40h --only slack`` in the
scratch copy (544 s, from 20:27), on the hold round's database after the
flow's report and GDS steps:

::

    PASS  slack        36 of 36 items passed, 544 s
    figures: period_ns=1.111 setup_slack_ns=0.008968 hold_slack_ns=0.004773

So the two rounds of 1ae9064, on release run 3's routed base, passed every
item of sign-off's slack check: setup +9.0 ps and hold +4.8 ps at worst.
Only slack was judged on that database; it is a probe, not a release run.
