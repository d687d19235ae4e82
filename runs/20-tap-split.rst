Split clock taps and SRAM hold margin in the ECO rounds
=======================================================

Run 20 is a probe, not a release. It builds the flow of commit d4c8e7b (the
H-tree's taps split by load) from release run 19's placement, in a copy of
the repository with a work folder of its own, and carries it through both
base-revision ECO rounds with a hold uncertainty at the SRAM clock pins.
Synthesis and placement repeat exactly at a fixed thread count, so run
19's ``3_place.odb`` stands for what a clean clone builds; the tree step,
global route and detailed route ran with the thread counts that ``make``
gives them (8, 14 and 14). Everything below is from the probe's logs and
databases.

To check that stand-in, a clean clone of commit db0e412 ran ``make place``
(07:23 to 07:45). Its ``3_place.odb`` and run 19's hold the same 94,463
instances with the same master, location and orientation in each (a probe
script listed them from both; the sorted lists have the same MD5). The
synthesis netlists differ only in the source paths of their ``src``
attributes, and the databases' SHA-1 sums in the flow's log differ as well,
so those sums do not show whether two clones built the same design.

Why
---

In run 19 (runs/19-release-candidate.rst) the OCV skew missed by 1.9 ps
and the routed bottom buffers' inputs spread from 192.2 to 220.5 ps at SS.
Each bottom buffer joins its nearest level-2 tap, and tap 2_11, over the
tracker's dense rows, drove 20 of the 150 bottom buffers. A probe session
read the clock path of the latest sink (``u_tracker/line[15][5]``) on run
19's routed base and on its ``4_cts.odb`` with placement estimates:

.. list-table::
   :header-rows: 1

   * - Stage of the latest sink's path (SS, late)
     - Routed (ps)
     - Estimated (ps)
   * - Tap 2_11 output
     - 201.1
     - 213.7
   * - Bottom buffer 103 input (tap's wire)
     - 220.5 (19.4)
     - 219.6 (5.9)
   * - Bottom buffer 103 output
     - 268.3
     - 265.2
   * - Sink clock pin (after an ICGx5)
     - 315.9
     - 307.0

The estimate gives the large tap net 5.9 ps of wire where the route took
19.4, so the bottom buffers' timed trim, which works on estimates, could not
balance it. A tap with less load has a shorter net and a smaller error of
that kind.

The change
----------

``mecc_clock_tap_groups`` (``flow/clock_top.tcl``) halves a tap's bottom
buffers across the longer side of their box until each half loads one
driver at the tap with at most ``MECC_CLOCK_TAP_LOAD`` = 40 fF (wire at the
tree's upper values plus the bottom buffers' inputs), and each half gets a
BUFx24 of its own at the tap's site. The sizing of the level then works on
23 drivers instead of 16. The value 40 was taken from the fitted loads of
run 19's taps: 13 to 71 fF, with 2_11 at 70.6 fF and a delay of 51.2 ps
against 37.5 ps for the lightest. At 40, 7 taps split in two; at 35, 2_11
would split in four and 2_4 and 2_5 in two as well.

The tree step
-------------

From the tree step's log (probe, 8 threads):

.. list-table::
   :header-rows: 1

   * - Level of ``clk``
     - Run 19
     - Probe
   * - 2 (taps): drivers, estimated delay
     - 16, 40.3 to 53.4 ps
     - 23, 39.5 to 45.0 ps
   * - 1: estimated delay
     - 41.2 to 41.6 ps
     - 42.1 to 43.6 ps
   * - Bottom trim target
     - 304.8 ps
     - 307.1 ps
   * - Hold buffers after the tree
     - 5,059
     - 5,168

On placement estimates the clock check reads the probe's tree at 317.3 ps
of insertion, 43.5 ps of global and 69.1 ps of OCV skew, against 316.8,
43.2 and 68.3 ps for run 19's: the estimates do not see the change. The
check with global-route parasitics (platform layer values, a probe copy of
the check) read run 19's tree at 257.2 ps and 83.0 ps of global skew,
nowhere near its routed figures, so it was not used.

Routed base
-----------

Global route had no overflow (1,109,193 um, 218 s). Detailed route took
2,640 s with 14 threads, ended with 0 violations and peaked at 38.0 GB.
The clock check on the routed base and its extraction:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Insertion (ps)
     - Global skew (ps)
     - OCV skew (ps)
     - Bound (ps)
   * - Run 19, routed base, SS
     - 315.9
     - 56.1
     - 81.8
     -
   * - Probe, routed base, SS
     - 308.8
     - 46.0
     - 71.7
     - 84.8
   * - Probe, routed base, FF
     - 208.9
     - 44.1
     - 59.3
     - 68.2

The clock check passes at SS. The latest sink is now
``u_line_store/wm_wdata[20]`` (308.8 ps) and the earliest
``u_tracker/prev[24][0]`` (262.8 ps late, 224.6 ps early). The bottom
buffers' inputs arrive between 188.1 and 216.0 ps; the latest hang on taps
2_8 and 2_10, whose farthest bottom buffers lie 73 um away. ``ring_clk``
reads 120.9 ps, 6.2 ps and 13.4 ps. Before the ECO rounds, setup at SS is
-23.5 ps (20 endpoints) and hold at FF -16.8 ps (105 endpoints, the worst
at ``u_remap/u_map/u_macro/wd_in[9]``), by the first round's own report.

ECO rounds with SRAM hold margin
--------------------------------

In run 19 every SRAM input ended its last hold repair at the repair's
margin (+5.0 ps at FF on the round's estimates), and that round's route
moved two of them to -5.2 ps. A probe there with 18 ps of hold uncertainty
at the SRAM clock pins left an unedited pin at -4.7 ps. Both rounds now set
a hold uncertainty at the nine SRAM clock pins for their hold repair alone
(``set_sram_hold_uncertainty`` in ``flow/eco_common.tcl``, from
``ECO_SRAM_HOLD_UNCERTAINTY``): 28 ps in the first round and 20 ps in the
second, against the SDC's 8 ps, so the SRAM inputs are repaired to 25 and
17 ps on the rounds' estimates. An edit-only probe of the first round on
run 19's routed base with 28 ps found 1,727 hold endpoints and put in 416
hold buffers (258 without); it was stopped before its route.

Both rounds ran as ``make base-revision`` runs them (``make eco`` with the
Makefile's settings), from the probe's routed base, with 14 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Hold repair
     - Cells and nets
     - Route
     - After its route (round's own report)
   * - First (SS and FF, setup margin 40 ps, SRAM clock pins 28 ps)
     - 1,693 endpoints, 1,332 hold buffers
     - 6,530 new or changed cells, 12,249 nets rerouted
     - 2,085 s, 0 violations, peak 39.1 GB
     - setup +25.2 ps (SS), hold +0.1 ps (FF)
   * - Second (FF alone, SRAM clock pins 20 ps)
     - 290 endpoints, 291 hold buffers
     - 582 cells, 887 nets
     - 1,398 s, 0 violations, peak 38.7 GB
     - hold +4.0 ps (FF)

After the first round's route the SRAM hold check read 12.7 ps at FF at
``u_line_store/u_wm0/u_macro/wd_in[86]``, the worst SRAM input (the round
had repaired the inputs to 25 ps on its estimates), and 14.1 to 23.8 ps at
the other eight SRAMs. ``u_wm0``'s clock is still 16.3 ps after its flops'
mean at FF. The second round loaded the fast corner alone, where 107
endpoints failed by up to 8.6 ps (the first round's two-corner session had
read +0.1 ps), which is why the flow has that round.

Sign-off of the probe's base revision
-------------------------------------

``make signoff-base`` in the probe's copy (``signoff run`` at -j 8 with the
own checks beside it, no ``--record``), 05:12 to 05:42::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=13942 ... power_mw=62.734 period_ns=1.111
      setup_slack_ns=0.025177 hold_slack_ns=0.005349 ...
    SIGNOFF PASS mecc: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults

The worst hold path at FF is a flop-to-flop path in ``u_remap``
(``command_slot[3][24]`` to ``command_slot[1][24]``, +5.3 ps); sign-off's
clock slew at TT is 53.4 ps (56.6 ps in run 19). The lock item is not
applicable because the copy does not sit beside the specification's lock,
as in run 19's clone. The own checks, on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - passed: 8 chains, 12,928 flops, 0 errors
   * - Reset
     - passed
   * - SLVT share
     - passed: 23.5% (22,894 of 97,235 standard cells)
   * - Outline
     - passed: final utilization 56.1%
   * - Clock tree (SS)
     - passed: insertion 312.1 ps, global skew 48.8 ps, OCV skew 74.6 ps
   * - Clock tree (FF, measured)
     - insertion 211.6 ps, global skew 46.3 ps, OCV skew 61.5 ps
   * - SRAM hold (FF)
     - passed: worst 17.1 ps at ``u_remap/u_wear/u_macro/addr_in[6]``

The ECO rounds moved the clock figures by 3 ps from the routed base
(308.8, 46.0 and 71.7 ps). Scratch views of the probe's base revision
(``make views views-check VIEWS_SCRATCH_VARIANT=tap_eco``) passed their
check at all three corners; clock insertion in the models is 281.4 ps
slow, 225.8 ps typical and 194.1 ps fast.

What this probe does not show
-----------------------------

It is not a release: the flow started from run 19's placement in a copy of
the repository, not from one ``make signoff`` on a clean clone, and
nothing here was recorded with ``--record``. The SRAM hold margin is set
from one database's spread (12.3 ps lost to the first round's route at the
worst SRAM input); another placement or tree can lose more.

The write-reserve revision on the probe's base
----------------------------------------------

``make reserve-revision`` in the probe's copy, with nothing beside it
(05:42 to 06:41), patched the probe's base revision: 96 cells added, 1
moved, 38 removed, 1 resized and 1 rewired, 223 nets rerouted, the same
counts as run 19's edit. Its route took 1,865 s with 14 threads, ended
with 0 violations and peaked at 39.1 GB; the round's own report after it
read setup +26.3 ps at SS and hold +5.1 ps at FF.

``make signoff-reserve`` (``signoff run`` at -j 12, own checks and the ECO
count beside it), 06:41 to 07:08, with CI's clean-clone run beside it::

    FAIL  frozen       4 of 5 items passed
          fail placement: 1 changes: u_tracker._36131_ (was 93.096 183.87 MX,
          is 93.042 183.87 MX)
    figures: ... cell_area_um2=13949 ... power_mw=62.495 period_ns=1.111
      setup_slack_ns=0.026316 hold_slack_ns=0.005133 ... eco_cells=135
    SIGNOFF FAIL mecc_eco (not signed off): 28 passed; failed: frozen;
      not applicable: lock, antenna, rebuilt, levels, faults

The one moved cell is in the list that the edit printed for this base (42
names), and the configuration's list was run 11's (41 names, without it).
signoff/mecc_eco.toml now carries the printed list; ``signoff run ...
--only frozen`` on the same databases then passed 5 of 5 items. The other
28 checks passed as above, with clock slew 53.4 ps at TT. ECO count
(``checks/eco_count.tcl``): 96 added, 1 moved, 38 removed, 6 resized in
place, 135 of 300. Own checks on the revision: scan shift (8 chains,
12,931 flops), reset, SLVT (23.6%) and outline passed; clock tree at SS
312.4 ps insertion, 49.2 ps global and 75.0 ps OCV skew (passed), at FF
211.9, 46.9 and 62.1 ps; SRAM hold at FF +17.1 ps (passed).
