Release candidate 1.1: the H-tree through the ECO rounds
=========================================================

Run 19 was meant to be release 1.1: one ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 1b72cd0 (the H-tree of run 18's structure A,
wire estimates fitted to release 1.0's extraction), started at 21:10 with an
empty HOME and nothing else on the machine. It is not a release. The base
revision failed sign-off on fast-corner hold by 5.2 ps at two SRAM
write-data pins, and the kernel killed the write-reserve revision's detailed
route for memory, so the reserve revision was never built. Everything below
is from that run's logs and databases unless a line names a probe.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 21:10 to 21:15
     - 87,524 cells (sign-off's size figure)
   * - Floorplan and placement
     - to 21:27
     -
   * - Tree and repair
     - to 21:32
     - 5,059 hold buffers
   * - Global route
     - to 21:37
     - no overflow, 1,109,447 um
   * - Detailed route (14 threads)
     - 41.8 min
     - 0 violations, 37.7 GB peak (DRT-0267)
   * - Routed base (fill, extraction)
     - to 22:21
     - setup -23.7 ps at SS (28 endpoints), hold -20.0 ps at FF (192
       endpoints), by the first ECO round's own timing with both corners
       loaded

The base revision took 2 h 18 min, from the clone to the second round's
GDS at 23:28.

Clock tree on the routed base
-----------------------------

The clock check (doc/checks.rst) on the routed base and its SPEF, run as a
probe beside the first ECO round, and the same check in the base revision's
own checks after both rounds:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Insertion (ps)
     - Global skew (ps)
     - OCV skew (ps)
     - Bound (ps)
   * - Routed base, SS
     - 315.9
     - 56.1
     - 81.8
     - 94.1
   * - Base revision (``base_eco``), SS
     - 315.8
     - 56.3
     - 81.9
     - 94.2
   * - Base revision (``base_eco``), FF
     - 210.5
     - 44.1
     - 61.0
     - 68.0

Against run 18's routed probe of the same structure (7 threads; 329.6,
60.0 and 86.6 ps), the insertion delay is 13.8 ps lower and the OCV skew
4.7 ps lower; the release run routed with 14 threads and its repair after
the tree differed. Insertion and global skew meet the specification's 350
and 80 ps; the OCV skew misses by 1.9 ps. The worst pair is the same as
in run 18: ``u_tracker/line[15][5]`` late at 315.9 ps and
``u_encoder/media_wr_data[53]`` early at 221.7 ps (late 259.7 ps), parting
below the first H-tree level (``clkbuf_clk_0_0``, common-path credit 12.4
ps). ``signoff run`` judged the clocks item on the base revision: 16 of 16
passed, clock slew 56.6 ps at TT (``u_tracker/line[22][19]``).

Why the late end is late. A probe session read the arrivals of the 150
bottom buffers (clock nets ``clknet_clk_bottom_*``) at SS from the routed
base. The bottom buffers' inputs arrive between 192.2 and 220.5 ps. By the
level-2 tap that drives them:

.. list-table::
   :header-rows: 1

   * - Tap net
     - Bottom buffers
     - Input arrival, min to max (ps)
   * - ``clknet_clk_2_11``
     - 20
     - 208.5 to 220.5
   * - ``clknet_clk_2_14``
     - 13
     - 198.7 to 217.1
   * - ``clknet_clk_2_6``, ``_9``, ``_12``
     - 13, 12, 13
     - 200.8 to 210.5
   * - the other eleven taps
     - 2 to 12
     - 192.2 to 214.2

Each bottom buffer joins its nearest tap, so the taps over the tracker's
dense rows carry up to 20 bottom buffers where others carry 2 to 7, and
their wires and loads make their bottom buffers up to 28 ps later than the
earliest tap's. The latest sinks are tracker lines behind clock gates on
``clknet_clk_bottom_103`` (tap 2_11): 1,949 sinks arrive after 300 ps. A
tree whose taps share the bottom buffers by load as well as by distance,
or whose heavy taps have their own driver, is the next structure to try;
it has not been built.

ECO rounds
----------

**First round** (setup margin 40 ps, fitted signal RC, both corners, 14
threads; edit 22:21 to 22:27, route to 22:58)::

    ECO repaired slow setup: worst 13.1 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 1766 new or changed, 0 removed
    ECO nets to reroute: 3405
    ECO route: 0 violations in 6_0_eco_drc.rpt
    ECO after slow setup: worst 19.6 ps, total 0.0 ps, 0 endpoints failing
    ECO after slow hold: worst 13.3 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast hold: worst -6.3 ps, total -38.0 ps, 12 endpoints failing

The repair stopped 27 ps short of its 40 ps margin on estimates, and the
route then gained 6.5 ps, where release 1.0's rounds lost 36 ps with the
platform's wire RC (runs/16-release.rst): the fitted estimates
(runs/17-wire-fit.rst) now err on the safe side for setup.

**Second round** (fast corner alone, hold margin 5 ps; 23:00 to 23:22,
report and GDS to 23:28)::

    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 119 new or changed, 0 removed
    ECO nets to reroute: 711
    ECO route: 0 violations in 6_0_eco_drc.rpt
    ECO after fast hold: worst -5.2 ps, total -7.6 ps, 2 endpoints failing

Both routes peaked at 37.7 GB (DRT-0267). Neither stopped on DRT-1231.

The two endpoints are ``wd_in[167]`` and ``wd_in[143]`` of
``u_line_store/u_wm0/u_macro``. That SRAM's clock comes from a bottom
buffer on the late tap 2_10 through ``clkleaf_sram_5``, 40 ps after the
launching flops' clock gate at FF, and the SRAM check reads its clock 19.3
ps after the flops' mean. The round's repair put both pins at +5.0 ps on
its estimates; after routing they read -5.2 ps, 10.2 ps less.

Sign-off of the base revision
-----------------------------

``signoff run`` with ``--record`` at -j 8, from 23:28::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.005231 ns (at least 0), u_line_store/wm_wdata[167]$_DFFE_PP_/QN
          to u_line_store/u_wm0/u_macro/wd_in[167]; 2 of 28909 endpoints miss, by 0.007629 ns in all
          fail hold/shift/FF: the same two endpoints
    figures: ... cell_area_um2=13726 ... power_mw=62.556 period_ns=1.111 setup_slack_ns=0.019527 hold_slack_ns=-0.005231 ...
    SIGNOFF FAIL mecc (not signed off): 26 passed; failed: slack

Every other check passed, drc, lvs and routing among them. Setup at SS is
+19.5 ps, against +6.6 ps in release 1.0. The run's ``--record`` rewrote
the clone's runs/signoff.csv; it is not committed, since the run is not a
release.

The base revision's own checks: scan shift (8 chains, 12,928 flops),
reset, SLVT share (24.2%) and outline passed; the clock check failed on
the OCV skew above, and the SRAM hold check on the same two pins (-5.2 ps
at FF).

The base revision's views passed their check at all three corners (largest
arc difference 0.0 ps). Clock insertion in the models (``checks/views.sh``,
``Clock insertion in the ... model``): 284.9 ps slow, 226.0 ps typical,
193.1 ps fast. These are not handed over, since the revision is not signed
off.

The write-reserve revision
--------------------------

Its edit (``eco_function``, 23:28 to 23:42) made 96 cells added, 1 moved,
38 removed, 1 resized and 1 rewired. Its detailed route started at 23:42
beside the base revision's sign-off run (its Python process held 8.6 GB,
and four OpenROAD sessions 2 to 3.6 GB each), the base revision's views,
and the edit session of the 20 ps hold probe below, started a minute
before. At 23:47:34 the kernel killed the route (``Out of memory: Killed
process ... openroad.bin``, 28.7 GB resident), and the reserve's sign-off
run, checks and views failed for want of its database. With 37.7 GB for
a route of this design, the route cannot share the machine's 47 GB with a
sign-off run; make signoff now builds the reserve revision with nothing
beside it, and runs the base revision's sign-off run after it.

Probes on this run's databases
------------------------------

* **Hold margin 20 ps** in the hold round (from ``base_eco1``, fast corner
  alone): the repair inserted 1,831 hold buffers, most on scan-in pins of
  ``u_chien``, and detailed placement failed (DPL-0036). Not routed.
* **A third hold round** with the flow's 5 ps margin, from ``base_eco``
  (edit 00:15 to 00:17, route to 00:40, 14 threads): it found 14 endpoints
  under the margin and inserted 11 hold buffers (26 cells new or changed,
  39 nets to reroute), with the route's 0 violations. After routing the ECO
  read -4.8 ps, and ``signoff run --only slack`` on it::

      fail hold/func/FF: -0.004805 ns (at least 0), u_line_store/wm_wdata[68]$_DFFE_PP_/QN
      to u_line_store/u_wm0/u_macro/wd_in[68]; 3 of 28909 endpoints miss, by 0.008624 ns in all
      figures: period_ns=1.111 setup_slack_ns=0.019424 hold_slack_ns=-0.004805

  The two pins of the base revision now pass, and ``wd_in[68]``,
  ``wd_in[185]`` and ``wd_in[189]`` of the same SRAM miss. A probe session
  read both databases at FF. ``wd_in[68]``'s path is the flop, its output
  net ``u_line_store/_0460_`` (the same three pins at the same places in
  both databases: the flop's QN, the next flop's SI and the inverter at the
  SRAM's edge, 41 um away) and the inverter. That net loads the flop with
  8.5 fF in the base revision and 5.4 fF after the third round, and the
  path is 12 ps faster. ``wd_in[185]``'s net has no edit either;
  ``wd_in[189]``'s gained a hold buffer. Neither of the first two nets is
  among the 330 whose wires the routing stage removes on purpose (pins'
  M2 shapes on a gcell line, flow/eco_common.tcl). So the router moved
  wires of nets that the round did not edit, near the SRAM's pins, by
  about 10 ps of hold, which a further round at the same margin does not
  outrun.
* A route of the third round's edits with the gcell-line removal off was
  started and stopped before its end, once the list above showed that the
  two nets were not in it.
* **18 ps of hold uncertainty at the SRAM clock pins** in the hold round
  (the SDC's 8 ps and 10 more, set in the ECO session only by
  ``set_clock_uncertainty -hold`` on the nine SRAM ``clk`` pins), from
  ``base_eco1`` with the fast corner alone, as the second round would run
  (edit 00:58 to 01:00, route to 01:28, 14 threads). The repair found 1,153
  endpoints under the margin and inserted 1,012 hold buffers (2,416 cells
  new or changed, 6,715 nets to reroute); detailed placement passed and the
  route ended with 0 violations. After routing the ECO read::

      ECO after fast hold: worst -4.7 ps, total -4.7 ps, 1 endpoints failing

  The miss is ``u_line_store/u_wm0/u_macro/wd_in[86]``, a pin that the
  round did not repair: in ``base_eco1`` it had +19.6 ps. Its flop's output
  net, which runs 41 um to an inverter at the SRAM's edge, loaded the flop
  with 11.5 fF there and 5.4 fF after this round's route, and the path
  came 23.4 ps faster. The code of this probe was not committed.

What the probes show
--------------------

Each hold round's route changes the wires of nets that it did not edit
near the SRAM ``u_wm0``: in detailed routing's repair passes the router
rips up and routes again the wires around its violations (6,146 after the
first pass of the last probe's route). The flops that feed that SRAM's
write data sit about 41 um from its pins, and two of their output nets
lost 3.2 and 6.1 fF between routes, which made those paths 12 and 23.4 ps
faster at FF. A repair with 10 ps of extra margin at the SRAMs, which put
in 1,012 hold buffers, did not cover it. Two ways out are open, neither tried: clock the SRAMs
ahead of their flops, as item DR-12 of the design review asks (structure
C above clocks them about 35 ps early at SS on estimates), or keep the
routes of those nets from changing in the rounds, for example by marking
the wires of unedited nets as fixed before a round's route. Whether the
detailed router in its incremental mode keeps fixed wires was not checked
here; an OpenROAD issue (number 5137, "New Incremental Routing broke
detailed routing") reports a version that routed them again.

The write-reserve revision's build was started again from run 19's base
revision at about 01:38 (``make reserve-revision ROUTE_THREADS=7`` in the run's
clone, beside CI). Its edit repeated run 19's figures (96 cells added, 1
moved, 38 removed, 1 resized and 1 rewired, by the ECO's own summary; 42
names in its [frozen] exceptions; 223 nets to reroute). Its route had
finished its first pass (2,374 violations) when it was stopped at about
02:23 so that the session could land; checks/eco_count.tcl did not run on
it.

Not done in this session: release 1.1 (a whole ``make signoff``), the
write-reserve revision on the new base, the base and reserve views for
the top, and a routed probe of a tree whose level-2 taps share the bottom
buffers by load.
