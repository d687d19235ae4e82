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
cells by Yosys's statistics (sign-off's count, 87,198, is one more than run
23's).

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

Second session
--------------

The first session's stop ended ``make reserve-revision``. The next session
went on from the saved ``base_eco`` stage in a new clone of b03fc5f at the
same path, with build/ linked to the same folder and the same HOME. The
commits after dc5f37b change nothing that a step before sign-off reads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make reserve-revision``
     - 20:52 to 22:46
     - patch: 95 cells added, 36 removed, 0 moved, 214 nets to reroute;
       all 29,206 compare points agree with the new netlist (2,380 by
       proof); ECO count 131 of 300 (2 resized in place); route 58.7 min,
       38.2 GB peak, 0 violations
   * - ``make signoff-base SIGNOFF_FLAGS=--record`` with ``make
       views-base`` and ``make views-reserve`` beside it at nice 10
     - 22:46 to 23:47
     - SIGNOFF PASS ``mecc``, 28 checks passed; own checks 6 of 6 passed
   * - ``make signoff-reserve SIGNOFF_FLAGS=--record``
     - 23:47 to 00:15, stopped
     - electrical failed (below); 21 checks had passed, and routing, drc,
       exceptions, constrained, clocks and sdc had not ended when it was
       stopped
   * - Views of both revisions
     - done by 23:32
     - ``Views check passed: slow typical fast`` for each

Base revision sign-off
~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/mecc/report.json of that run (runs/signoff.csv holds its
recorded figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``base_eco``)
   * - Setup at SS (func)
     - +33.8 ps, ``u_host_if/cmd_addr[12]`` to ``u_tracker/prev[45][0]``
   * - Hold at FF / TT / SS
     - +0.8 / +6.5 / +9.3 ps; at FF ``host_rsp_ready`` to
       ``u_host_if/host_rsp_valid``
   * - Clock slew at TT
     - 52.1 ps (limit 60)
   * - Port skew of ``clk`` at SS
     - 15.2 ps (limit 55.6)
   * - Worst slew, load
     - 269.3 of 320 ps (FF), 17.71 of 23.04 fF (FF)
   * - Cells (synthesized; placed, buffers and ties aside)
     - 87,198; 80,270
   * - Die, core, utilization
     - 180.630 x 268.920 um (48,575 um2), core 176.310 x 264.600 um, 56.3%
   * - Wire length, vias
     - 922,486 um, 1,096,433
   * - Routing, DRC, LVS
     - pass (0 violations, 0 opens, 0 shorts)
   * - Static IR drop
     - VDD 1.35% (9.44 mV), VSS 1.10% (7.71 mV), at
       ``clkbuf_clk_bottom_148``
   * - Power at TT (workload)
     - 62.48 mW (45.65 mW in the SRAMs' estimate)
   * - Bench, gate-level runs
     - 16 of 16, 24 of 24
   * - Coverage
     - 1,058 of 1,058 lines, 519 of 519 branches
   * - Mutants
     - 27 of 30, 19 of 20 (survivors 3, 26, 28, 92)
   * - Goals
     - 4 / 4 cycles a line, clean-read latency 5, die 48,575 um2

Sign-off counts 87,198 synthesized cells, one more than run 23's 87,197;
the flow's synthesis log gives 87,207 by Yosys's own statistics, and the
difference between the two counts was not looked into. Hold at FF is +0.8 ps, where the second ECO round's own timing read
+3.9 ps.

Own checks
~~~~~~~~~~

``checks/run.sh`` beside the base revision's sign-off run passed all six::

    Scan shift check passed on 6_final.odb: 8 chains, 12940 flops, 2089 cycles, 3780 bits compared, 0 errors
    SLVT check passed: 21921 of 95179 standard cells are SLVT, 23.0% (limit 35%; ...)
    Outline check passed: core 176.310 x 264.600 um, aspect 1.501, starting utilization 54.0%, final 55.9% ...
    Clock tree check passed at slow: clk 12836 sinks, insertion 307.6 ps, global skew 42.8 ps, OCV skew 69.8 ps, bound 82.6 ps; ...
    SRAM hold check passed at fast: 1996 inputs (118 tied off), worst hold slack 16.5 ps at u_line_store/u_wm0/u_macro/wd_in[145] (limit 0), ...

and the reset check passed on the RTL and the routed netlist. The clock tree
meets the specification's 350 and 80 ps on this layout, where run 23's read
86.3 ps of OCV skew. On the write-reserve revision's first layout the same
six checks passed (12,943 flops; clock 307.6 ps, 42.7 ps and 69.7 ps; SRAM
hold +16.5 ps).

Views
~~~~~

``make views-base`` and ``make views-reserve`` wrote both revisions' views,
and ``checks/views.sh`` passed at slow, typical and fast, every arc within
0.0 ps of the block at no output load. Base: clock insertion in the model
277.1 / 219.3 / 186.8 ps, clock-to-output at 4 fF at most -2.9 / -2.8 / -3.2
ps against the block, earliest output path 27.6 / 19.3 / 15.3 ps ahead of the
model at ``media_cmd_valid``, 95,188 cells in ``mecc.v`` and 239,681 in
``mecc_pg.v``. The write-reserve views of the first layout read the same to
0.2 ps (95,247 and 239,756 cells); that layout was replaced.

Write-reserve revision: a slew miss and the patch's mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-reserve revision's sign-off run failed one check::

    FAIL  electrical   11 of 13 items passed, 537 s
            fail slew/func/SS: 1 pins over; worst eco_cell_112/B 0.3524 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst eco_cell_112/B 0.3524 ns (at most 0.32)

Before it was stopped, lock, design, bench (16 of 16), placement, size,
structure, coverage, equiv, grid, crossings, macros, mutants (27 of 30, 19
of 20), frozen (5 of 5: 3 tree and 36 placement names allowed), parasitics,
slack (36 of 36), corners, gatesim (24 of 24), lvs, power, ir and rtl had
passed. A scratch OpenROAD session on the revision with its SPEF at SS
showed the cause: ``eco_cell_125``, an AND3x1 that the patch added beside
the tracker's ``free_count`` flops that it reads, drives its one load,
``eco_cell_112`` (AO21x1), about 100 um away (21.0 fF of wire), and reads
343.8 ps at its output. The patch placed each new gate beside its inputs
and repaired setup only; in run 23 the worst slew at an ECO cell was 277.5
ps. Commit 8697042 has the patch run ``repair_design`` on its open nets and
cells alone (the flow's 15% slew and 10% load margins, on estimates), then
legalize and print the worst slew on those nets. A first rebuild on a draft
of the mend, started at 00:15, was stopped at 00:37 as its route began,
because its report after the repair read a stale figure (the draft did not
update timing first). Its patched database showed that the repair had
worked: it found 4 slew violations and put 8 buffers on 4 nets, two of them
on this net, and a scratch session on that database read 97.3 ps at the
first buffer's input and 31.4 ps at ``eco_cell_112/B`` on estimates.

``make reserve-revision`` on 8697042 started again at 00:41 in the same
clone and build folder. The patch came out as before, with the buffers
added: 103 cells added (the
patch's 95 and 8 buffers), 36 removed, 0 moved, 222 nets to reroute, all
29,206 compare points in agreement (2,380 by proof). The worst slew on the
open nets read 303.6 ps before the repair, at ``eco_cell_112/B``, and 268.8
ps after it, at ``eco_cell_112/A1``, on estimates. The patch places its
cells alike in every build, and in the first layout the same pin B read
352.4 ps routed, 16% over that estimate. Its route
started at 01:06; the detailed route took 42.5 min (38.8 GB peak) and
left 0 violations, and the report and GDS ended at 02:06. The ECO count
reads 103 added, 0 moved, 36 removed and 2 resized in place: 139 of 300.
The patch's own timing after the route::

    ECO after slow setup: worst 34.8 ps, total 0.0 ps, 0 endpoints failing
    ECO after slow hold: worst 15.1 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast setup: worst 255.4 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast hold: worst 2.3 ps, total 0.0 ps, 0 endpoints failing

A scratch OpenROAD session on the routed database (``6_1_fill.odb`` with
its SPEF, slow corner alone, ``report_check_types -max_slew
-max_capacitance``) read 0 slew and 0 load violations: the worst slew is
308.2 ps at ``eco_cell_112/A1`` (limit 320 ps), and pin B reads 27.2 ps.
The sign-off command's electrical check alone on the rebuilt layout
(``signoff run signoff/mecc_eco.toml --only electrical``, SIGNOFF PARTIAL,
not a sign-off) passed 13 of 13 items: 0 pins over, worst slew at SS 308.2
ps at ``eco_cell_112/A1``.
The rebuilt layout's sign-off run was not started: at about 40 minutes it
would not have ended before this session's landing.

What is open
------------

- The write-reserve revision of the current RTL has no sign-off run on its
  rebuilt layout (routed, 0 violations, GDS written), and its own checks
  and views have not run on that layout. Its database was lost with the
  machine before the next session, so run 25 (runs/25-reserve-sign-off.rst)
  builds both revisions again.
- The patch repairs slew to the flow's 15% margin on estimates, and the one
  pin that was measured both ways read 16% more once routed, so a net just
  inside the margin can still pass 320 ps after routing: in the rebuilt
  layout ``eco_cell_112/A1`` reads 268.8 ps estimated and 308.2 ps routed,
  11.8 ps inside the limit. The rebuilt layout's sign-off run decides it.
- The base revision's hold at FF is +0.8 ps in sign-off, where the second
  round's own timing read +3.9 ps.
- The fourth word kind (a word beyond the bound that happens to decode to
  the line that was written) has no case of its own, because only its error
  positions are known, not its received symbols.
- Random patterns in the model's self-test never gave a locator longer than
  the bound, so only the three kept words test it.
- The P = 20 bench runs used a scratch copy of the RTL with the default
  changed, since the bench takes P from ``mecc``'s default.
- ``.ci/run`` was not run here on these commits; its steps ran one by one
  (first session). CI passed at the landing of b52afe3 (2,374 s).
- Detailed routing does not repeat between clean clones, and this run was
  not repeated.
