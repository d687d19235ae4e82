Release run: both revisions from a clean clone
================================================

The first ``make signoff`` of both revisions. It ran in a clean clone of the
repository, with a build folder that started empty, and every figure below
comes from that clone unless a line says otherwise. The flow, both revisions,
their sign-off runs with ``--record``, the own checks and the views were
built by make:

::

    make final                                   (commit a0555e7, 76 min)
    make signoff SIGNOFF_FLAGS=--record          (from commit 40f7899)

``make final`` was started first, at commit a0555e7, while the ECO scripts
were still being changed; ``make signoff`` then found the flow's stages up to
date and went on from the routed base. Five commits were pulled into the clone
while it ran, each before the first stage that reads what it changes:

* 40f7899, before ``make signoff`` started: the Makefile (two ECO rounds,
  ``SIGNOFF_FLAGS``, the base revision's sign-off beside the reserve
  revision's build), the README and signoff/pending. No flow input changed
  from a0555e7.
* 443f9c7, during the base's first ECO round: the reserve ECO's repair
  margin (flow/eco_function.tcl and flow/eco_function.mk), which only the
  reserve revision reads.
* f7a5531, as the base revision's sign-off run started: the slack row of
  signoff/pending. The run had already read the list, so its verdict
  counts the slack miss as a failure.
* 22613d3, after the base revision's sign-off run: the own checks' folder
  made absolute (checks/run.sh), before the reserve revision's own checks.
* 292da77, before the reserve revision's sign-off run: signoff/pending (the
  clock and slack rows with this run's figures, a slack row for the reserve
  revision, the SRAM row out) and a first draft of this record.

The clone was not where sign-off finds the locked limits, so its lock
check had nothing to compare there (N/A). ``signoff lock`` in the working
checkout passed (LOCK PASS, 0 of 1 locked files missing or changed).

Base flow
---------

The flow of this run equals run 11's apart from the clock tree, which is the
committed one: the second of run 11's three tree attempts (top fanout 12,
bottom load 30 fF; floorplan notes, Clocks). Run 11 itself was built with
the first.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run
     - Run 11
   * - Synthesis
     - 87,533 cells (synth_stat), 4.5 min; sign-off counts 87,524
     - 87,524 cells, 12,928 flops
   * - Global placement
     - 14 min
     - (35 min synthesis to placement)
   * - Tree and repair
     - 4.2 min: 1 buffer and 4 Vt swaps for setup, 4,944 hold buffers
     - 6.4 min, 5,461 hold buffers
   * - Global route
     - 6.0 min, no overflow, 1,099,563 um
     - 6.3 min, no overflow
   * - Detailed route (14 threads)
     - 34 min, 0 violations, 19.5 GB peak
     - 43 min, 0 violations, 19.4 GB peak
   * - Report and GDS
     - 7.3 min and 0.3 min
     - 8 min

Routed timing ECO, two rounds
-----------------------------

Each round is ``make eco`` (flow/eco.tcl, 8 threads): the routed database
and its SPEF for each corner, setup repair to a 10 ps margin and hold repair
to 5 ps with the nets that repair changes estimated from their Steiner trees,
legalization of only the new and resized cells, their nets rerouted, antenna
check, fill, the database written, then extraction and the after-route
report. The lines of each round's log:

::

    round 1 (base to base_eco1, 00:26 to 01:32)
    ECO before slow setup: worst -69.6 ps, total -6589.4 ps, 321 endpoints failing
    ECO before fast hold: worst -7.7 ps, total -41.9 ps, 23 endpoints failing
    ECO repaired slow setup: worst 11.4 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 753 new or changed, 0 removed
    ECO nets to reroute: 1540
    ECO after slow setup: worst -21.6 ps, total -333.0 ps, 47 endpoints failing
    ECO after fast hold: worst 0.6 ps, total 0.0 ps, 0 endpoints failing

    round 2 (base_eco1 to base_eco, 01:32 to 02:10)
    ECO repaired slow setup: worst 10.8 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 37 new or changed, 0 removed
    ECO nets to reroute: 83
    ECO after slow setup: worst -7.5 ps, total -26.6 ps, 9 endpoints failing
    ECO after fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing

Detailed routing took 25 and 21 min of the rounds, with no violation and no
antenna left. On run 11's routed base the same second round had ended at
+7.3 ps (variant ``base_eco_r2`` there); on this run's it did not. Both
rounds lost 18 to 33 ps between the repair's estimates and the routed nets.

Base revision sign-off
----------------------

``signoff run signoff/mecc.toml -j 8 -D variant=base_eco --record``, 33 min:

::

    SIGNOFF FAIL mecc (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.007461 ns (at least 0), u_host_if/cmd_addr[11]$_DFFE_PP_/QN to u_tracker/prev[56][0]$_DFFE_PP_/D; 9 of 28940 endpoints miss, by 0.02661 ns in all
    fail hold/func/TT: -0.003723 ns (at least 0), media_rd_tag[0] to u_syndrome/lookup_tag[0]$_DFF_P_/D; 12 of 28916 endpoints miss, by 0.01538 ns in all
    fail hold/func/FF: -0.010146 ns (at least 0), host_cmd_addr[18] to u_host_if/cmd_addr[18]$_DFFE_PP_/D; 146 of 28916 endpoints miss, by 0.4071 ns in all

The shift mode repeats the two hold lines. Every other check passed: routing
and drc (6 of 6 and 3 of 3, which failed on run 11's ECO variant before the
ECO wrote its database ahead of the extraction), lvs, equiv, rtl, gatesim
(24 of 24), electrical, clocks, crossings, ir, power (62.5 mW), coverage,
mutants, goals (die 48,682 um2) and the rest. Figures: wire length
931,900 um, cell area 13,684 um2, 16 figures written to runs/signoff.csv.

Own checks on the base revision (``checks/run.sh`` from ``make signoff``):

* slvt: passed, 24.2% of the standard cells.
* outline: passed, 54.0% at the start and 55.6% routed, 176.526 x 264.870 um.
* sram: passed at fast, worst 5.0 ps at u_remap/u_map/u_macro/wd_in[59]
  (52.9 ps at slow). DR-12's miss of run 11 is gone.
* clock: failed. clk has 364.0 ps insertion and 108.1 ps skew over 12,824
  sinks at slow (249.6 and 79.5 ps at fast); ring_clk 120.9 and 26.8 ps.
* scan and reset: stopped, because ``make signoff`` gave the checks a
  relative folder and the netlist step writes after changing into it
  ("cannot write file"). Fixed in 22613d3; the rerun on the same database
  is below.

Rerun of the two stopped checks on the same database, in the clone at
22613d3 (``bash checks/run.sh scan reset``, 10 min):

::

    Scan shift check passed on 6_final.odb: 8 chains, 12928 flops, 2087 cycles, 3776 bits compared, 0 errors
    Reset check passed: rtl 14 control outputs, 355 core and 35 ring samples, 0 unknown; netlist of 6_final.odb 14 control outputs, 355 core and 35 ring samples, 0 unknown;

Causes of the slack misses
--------------------------

Two probes on the base revision's database read the failing paths.

**Setup.** The nine endpoints are u_tracker/prev[*][0] (the same-line
search from u_host_if/cmd_addr through the tracker's compare tree) and five
cloned clock-gate enables of u_line_store. With the routed SPEF they read
-7.5 to -0.3 ps; with placement estimates of every net, +0.7 to +32.8 ps.
The worst path ends in place8212, a BUFx6f with 16 loads (24.6 fF), whose
wire to prev[56][0] takes 36 ps at a slew of 120 ps. The ECO's estimate of
the nets that it changes is the same Steiner estimate, so each round
repairs those nets to a figure that routing does not reach.

**Hold.** Every hold miss is on an input port's path (host_cmd_addr,
media_rd_tag) at FF and TT. The input delays count from the mean clock
arrival at the registers by a reference pin, and with the slow and fast
corners loaded in one session, as the flow and the ECO load them, the
reference pin's latency at the fast corner is not the fast corner's own:

::

    fast corner alone:    clock network delay (propagated) 181.5, slack -16.3 ps
    slow and fast loaded: clock network delay (propagated) 206.0, slack  +8.2 ps
    (host_cmd_addr[18] to u_host_if/cmd_addr[18], same database and SPEF)

So the flow's hold repair and the ECO's both saw these paths met. A repair
in a session with the fast corner alone (a probe, not routed or written)
found 561 endpoints under the 5 ps margin, inserted 676 hold buffers, and
ended at +5.0 ps hold with fast setup at +233.4 ps. TT is not among the
flow's corners at all; its 12 misses are on the same kind of path.

Write-reserve revision
----------------------

``make reserve-revision`` (flow/eco_function.tcl, 4 threads) ran beside the
base revision's sign-off run, 02:10 to 03:20: the patches of eco/ applied to
a copy, the patched RTL synthesized (6 min), its changed modules (mecc,
mecc_regs, mecc_tracker) spliced into the base's own synthesis netlist, and
the patch copied into the base's routed database. The log's lines:

::

    ECO proof: 2211 points proved equal over all leaf values, 1296 left to SAT
    ECO registers: 3 new, 0 removed, 3512 points differ in structure, 3506 of them proved equal
    ECO register u_regs/control\[4\]: clock clknet_leaf_clk_134 from u_regs/control\[3\]$_SDFFE_PP0P_
    ECO scan: 3 flops after u_regs/control\[3\]$_SDFFE_PP0P_
    ECO patch: 3 pins rewired, 6 nets driven by new logic, 96 cells added
    ECO sweep: 38 cells removed
    ECO check: all 29191 points agree with the new netlist, 3506 of them by proof
    ECO worst setup slack through new cells: -263.516998
    ECO repaired slow setup: worst -26.8 ps, total -291.4 ps, 24 endpoints failing
    ECO nets to reroute: 222
    ECO after slow setup: worst -5.2 ps, total -7.8 ps, 4 endpoints failing
    ECO after fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing

The repair runs on placement estimates of every net, where the base's own
worst path already reads -26.8 ps (-7.5 ps on its SPEF), so -26.8 ps after
repair means that no path through the new cells is worse than the base's.
The repair aimed at the 25 ps margin of commit 443f9c7 and stopped short of
it (RSZ-0062). Detailed routing took 35 min at 4 threads. The own count
(checks/eco_count.tcl, from ``make eco-function``):

::

    ECO count: 96 added, 0 moved, 38 removed, 8 resized in place
    ECO cells added, moved or removed: 134 of 300

The [frozen] exception list that the ECO printed is the 41 names committed
in signoff/mecc_eco.toml, the same list as on run 11's databases.

Write-reserve revision sign-off
-------------------------------

``signoff run signoff/mecc_eco.toml -j 8 -D variant=reserve -D from=base_eco
--record``, 35 min, with the slack row for this revision in the pending list:

::

    SIGNOFF FAIL mecc_eco (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 5 pins over; worst u_regs/control[5]$_SDFFE_PP0P_/SE 0.4297 ns (at most 0.32), u_regs/control[6]$_SDFFE_PP0P_/SE 0.4296 ns (at most 0.32)
    fail setup/func/SS: -0.005238 ns (at least 0), u_host_if/cmd_addr[11]$_DFFE_PP_/QN to u_tracker/prev[56][0]$_DFFE_PP_/D; 4 of 28946 endpoints miss
    fail hold/func/FF: -0.010182 ns (at least 0), host_cmd_addr[18] to u_host_if/cmd_addr[18]$_DFFE_PP_/D; 151 of 28922 endpoints miss
    fail hold/func/TT: -0.003766 ns (at least 0), media_rd_tag[0] to u_syndrome/lookup_tag[0]$_DFF_P_/D; 10 of 28922 endpoints miss

Passed, among the 26: frozen (clock tree, placement, pins and outline with
0 changes, and no excepted name left unmatched), equiv (12,931 registers and
734 outputs equal to the revision's synthesis netlist), rtl (equal to the
patched RTL, 0 differences in 64 random runs of 20,000 cycles), bench (12
runs, ``full,reserve`` among them), gatesim, coverage (1,050 of 1,050 lines
and 521 of 521 branches), mutants (27 of 30 and 19 of 20), routing, drc,
lvs, ir (1.42% VDD), power (62.3 mW) and goals (eco_cells 134 of 300, the
throughput and latency goals at 4, 4 and 5 cycles).

The electrical miss is the ECO script's: it connected the new flops' SE
pins to the scan_en port's net, which is the root of the scan_en buffer
tree and crosses the die, instead of the leaf that serves their neighbour
``control[3]``. The other two pins over are on that root net. The script
now takes the neighbour's SE net (flow/eco_function.tcl); the revision has
not been rebuilt with it in this run.

Own checks on the reserve revision (``checks/run.sh``, with the folder fix):
scan passed (8 chains, 12,931 flops, 3,797 bits compared, 0 errors), reset
passed on the RTL and the routed netlist, slvt 24.2%, outline 55.6% routed,
sram 5.0 ps at fast. The clock check failed at 364.2 ps insertion and 108.3
ps skew at slow over 12,827 sinks (the three new flops included). The own
count passed at 134 of 300 (above).

Views
-----

``make views views-check`` for each revision, from ``make signoff``
(``VIEWS_VARIANT=base_eco``, 03:58 to 04:47). The reserve revision's views
were written and checked by the same make targets in a second make started
beside it at 04:13 with its own check folder, because both checks used one
folder then (fixed in 3791ae9).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, slow / typical / fast
     - Reserve, slow / typical / fast
   * - Arc values compared, model against block
     - 4,696 each, largest difference 0.0 ps
     - 4,696 each, largest difference 0.0 ps
   * - Clock-to-output at 4 fF, model less block, at most
     - -2.9 / -3.1 / -3.4 ps
     - -2.9 / -3.1 / -3.4 ps
   * - Earliest output path ahead of the model's arc (``media_wr_valid``)
     - 25.7 / 18.3 / 14.3 ps
     - 25.7 / 18.3 / 14.3 ps
   * - Clock insertion of clk in the model, latest sink
     - 330.7 / 267.0 / 230.3 ps
     - 331.0 / 267.2 / 230.4 ps

The base revision's LEF read back at 180.846 x 269.190 um with 1,556 pins,
the GDS with the single top cell ``mecc`` at the same size, ``mecc.v`` with
93,661 cells and ``mecc_pg.v`` with 238,590, each with ``VDD``, and both
mode SDCs on ``mecc.v`` in OpenSTA (``Views check passed: slow typical
fast``). The reserve revision's LEF read back
at the same size with 1,556 pins. Its check passed at slow, typical and
fast (04:13 to 05:02), with the GDS at the same size, ``mecc.v`` with 93,719
cells and ``mecc_pg.v`` with 238,687, and both mode SDCs read.

After the release run
---------------------

Both fixes below are committed (c1f7285) and were not part of the release
run.

**Hold round with the fast corner alone.** ``make eco ECO_FROM=<release
base_eco> ECO_TO=rel_base_eco_hold CORNERS=fast`` in the working checkout's
build, on a link to the release run's base revision (8 threads, 03:25 to
03:50):

::

    ECO before fast hold: worst -16.3 ps, total -1957.2 ps, 385 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 1352 new or changed, 0 removed        (676 hold buffers)
    ECO nets to reroute: 1913
    ECO after fast hold: worst -0.2 ps, total -0.2 ps, 1 endpoints failing

``signoff run signoff/mecc.toml -D variant=rel_base_eco_hold --only slack``
then read hold +5.0 ps at FF, +10.4 ps at TT and +15.0 ps at SS in both
modes, and setup -7.47 ps at SS (9 endpoints, as before the round). This
round is now the third of the base revision in ``make signoff``. Only slack
was judged on it.

**Scan enable of the reserve ECO.** flow/eco_function.tcl now connects each
new flop's SE to its neighbour's SE net, and keeps SE nets out of the
repair. On the release run's base revision the changed script ran through the
patch, its repair and legalization to the same counts as in the release
run (96 added, 0 moved, 38 removed, 221 nets to reroute). Its detailed
route was stopped for time, so the revision with this fix has been neither
routed nor judged.
