Write-reserve sign-off: both revisions built in one session
============================================================

Run 25 was stopped in the write-reserve revision's detailed route, and none
of its stages was kept. Run 26 builds both revisions of the current RTL
again, from the RTL of dc5f37b with the write-reserve patch of 8697042, the
same RTL, patch and flow as runs 24 and 25.

Run 26 is ``make signoff``'s recipe, step by step, from a clean clone of
967ac4a with build/ linked to an empty folder and an empty HOME, started at
21:12: ``make base-revision``, then ``make reserve-revision``, then ``make
signoff-base SIGNOFF_FLAGS=--record`` with ``make views-base`` and ``make
views-reserve`` beside it at nice 10, then ``make signoff-reserve
SIGNOFF_FLAGS=--record``, each started when the one before it ended, as
``make signoff`` orders them. The steps were started one by one so that the
run could go on from the saved stages in a later session if it did not end
in this one. Commits after dc5f37b change the write-reserve patch's repair
(8697042), the bench, documents and comments; none changes what a layout
step reads.

Up to global routing the run repeats runs 24 and 25 exactly (87,207 cells
and 23,935.3 um2 from synthesis, 3,937 hold buffers after the tree,
1,083,522 um of global routing). The detailed route does not repeat between
clones, and from there on the figures differ. Every step took half of run 25's
time or less, with nothing else running beside the run.

Flow and base revision
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 21:12 to 21:16
     - 87,207 cells, 23,935.3 um2
   * - Floorplan and placement
     - to 21:29
     - global placement 10 min
   * - Tree and repair
     - to 21:33
     - 3,937 hold buffers
   * - Global route
     - to 21:37
     - no overflow (0 / 0 / 0), 1,083,522 um
   * - Detailed route (14 threads)
     - 21:37 to 22:21, 43 min
     - 0 violations after 8 iterations (32,128 after the first), 918,369
       um, 1,079,346 vias, 37.6 GB peak
   * - Routed base (fill, extraction)
     - to 22:22
     - setup -30.1 ps at SS (4 endpoints), hold -10.1 ps at FF (101
       endpoints), by the first ECO round's own timing
   * - ECO round 1 (28 ps of hold uncertainty at the SRAM clock pins)
     - 22:22 to 22:57
     - 6,079 cells new or changed, 11,533 nets to reroute (and 381 whose
       wires meet their pins' M2 shapes on a gcell line); route 25.8 min,
       38.0 GB peak, 0 violations
   * - ECO round 2 (fast corner, 20 ps at the SRAM clock pins)
     - 22:57 to 23:28
     - 54 cells new or changed, 90 nets to reroute (and 382 on a gcell
       line); route 19.3 min, 38.7 GB peak, 0 violations; fast hold +3.6
       ps and fast setup +233.8 ps after it, by its own timing; report and
       GDS written

The first round's own timing::

    ECO before slow setup: worst -30.1 ps, total -55.9 ps, 4 endpoints failing
    ECO before fast hold: worst -10.1 ps, total -301.1 ps, 101 endpoints failing
    ECO repaired slow setup: worst 40.2 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO after slow setup: worst 29.3 ps, total 0.0 ps, 0 endpoints failing    (after the route)
    ECO after fast hold: worst 0.9 ps, total 0.0 ps, 0 endpoints failing      (after the route)

and the second round's, before its repair::

    ECO before fast hold: worst 4.8 ps, total 0.0 ps, 0 endpoints failing

Against run 25, the routed base reads 14.2 ps worse in setup (-30.1 against
-15.9 ps, 4 failing endpoints each) and 0.3 ps worse in hold (-10.1 against
-9.8 ps, 101 endpoints against 69). Which paths fail was not read for this
run.

Write-reserve revision
----------------------

``make reserve-revision``, 23:28 to 00:11 (``6_0_eco_function.log`` and its
route's log under the flow's logs for variant ``reserve``):

- Before the patch, on the routed base revision: slow setup +29.2 ps, fast
  hold +0.6 ps, by the edit's own timing.
- Patch: 95 cells added and 3 pins rewired; sweep: 36 cells removed; all
  29,206 compare points agree with the new netlist (2,380 by proof); 3 new
  registers (``u_regs/control[4:6]``), put on the scan chain after
  ``u_regs/control[3]``.
- Worst slew on the open nets 303.6 ps at ``eco_cell_112/B`` after the
  patch and 268.8 ps at ``eco_cell_112/A1`` after its repair, on
  estimates, as in runs 24 and 25.
- ECO count: 103 added, 0 moved, 36 removed, 2 resized in place; 139 of
  300. The [frozen] except list has 39 names. 222 nets to reroute (and 378
  on a gcell line).
- Detailed route: 0 violations after 4 iterations (2,247 after the first),
  18.9 min, 38.2 GB peak; 924,647 um, 1,098,584 vias.
- After the route, by its own timing: slow setup +29.1 ps, slow hold +10.9
  ps, fast setup +246.6 ps, fast hold +1.0 ps.

Sign-off runs, own checks and views
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff-base SIGNOFF_FLAGS=--record`` with ``make
       views-base`` and ``make views-reserve`` beside it at nice 10
     - 00:11 to 00:35
     - SIGNOFF PASS ``mecc``, 28 checks passed, figures recorded; own
       checks 6 of 6 passed
   * - ``make signoff-reserve SIGNOFF_FLAGS=--record``
     - 00:35 to 00:55
     - SIGNOFF PASS ``mecc_eco``, 29 checks passed, figures recorded; own
       checks 6 of 6 passed; ECO count 139 of 300
   * - Views of both revisions
     - both ended by 00:55 (their logs were read after it)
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
     - +29.2 ps, ``u_host_if/cmd_addr[12]`` to ``u_tracker/prev[1][3]``
   * - Hold at FF / TT / SS
     - +1.5 / +6.1 / +5.7 ps; at FF and TT ``media_rd_tag[2]`` to
       ``u_syndrome/lookup_tag[2]``, at SS ``media_rd_tag[0]`` to
       ``u_syndrome/lookup_tag[0]``
   * - Clock slew at TT
     - 51.9 ps (limit 60)
   * - Port skew of ``clk`` at SS
     - 15.8 ps (limit 55.6)
   * - Worst slew, load
     - 271.7 of 320 ps (SS, ``u_tracker/kind[30][0]/SI``), 18.29 of 23.04
       fF (FF)
   * - Cells (synthesized; placed, buffers and ties aside)
     - 87,198; 80,270
   * - Die, core, utilization
     - 180.630 x 268.920 um (48,575 um2), core 176.310 x 264.600 um, 56.3%
   * - Wire length, vias
     - 922,598 um, 1,096,668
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

Hold at FF is +1.5 ps, where the second ECO round's own timing read +3.6
ps; setup at SS is +29.2 ps, where the first round's read +29.3 ps after its
route.

``checks/run.sh`` beside the base revision's sign-off run passed all six::

    Scan shift check passed on 6_final.odb: 8 chains, 12940 flops, 2089 cycles, 3780 bits compared, 0 errors
    Reset check passed: rtl 14 control outputs, 355 core and 35 ring samples, 0 unknown; netlist of 6_final.odb ...
    SLVT check passed: 21924 of 95170 standard cells are SLVT, 23.0% (limit 35%; ...)
    Outline check passed: core 176.310 x 264.600 um, aspect 1.501, starting utilization 54.0%, final 55.9% ...
    Clock tree check passed at slow: clk 12836 sinks, insertion 310.9 ps, global skew 46.3 ps, OCV skew 73.4 ps, bound 86.2 ps; ...
    SRAM hold check passed at fast: 1996 inputs (118 tied off), worst hold slack 17.0 ps at u_line_store/u_wm1/u_macro/wd_in[73] (limit 0), ...

Views
~~~~~

``make views-base`` and ``make views-reserve`` wrote both revisions' views,
and ``checks/views.sh`` passed at slow, typical and fast for each, every
compared arc within 0.0 ps of the block at no output load. Base: clock
insertion in the model 280.3 / 223.8 / 192.1 ps, clock-to-output at 4 fF at
most -2.9 / -2.8 / -3.2 ps against the block, earliest output path 27.5 /
19.3 / 15.3 ps ahead of the model at ``media_cmd_valid``, 95,179 cells in
``mecc.v`` and 239,683 in ``mecc_pg.v``. Write-reserve: clock insertion
280.4 / 223.9 / 192.2 ps, clock-to-output at 4 fF at most -2.9 / -2.8 /
-3.2 ps, earliest output path 27.5 / 19.4 / 15.3 ps ahead
of the model, 95,246 cells in ``mecc.v`` and 239,765 in ``mecc_pg.v``.

Write-reserve revision sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/mecc_eco/report.json of that run (the ``mecc_eco`` rows
of runs/signoff.csv hold its recorded figures)::

    SIGNOFF PASS mecc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Write reserve (``reserve``)
   * - Setup at SS (func)
     - +29.1 ps, ``u_host_if/cmd_addr[12]`` to ``u_tracker/prev[1][3]``
   * - Hold at FF / TT / SS
     - +0.8 / +6.5 / +5.1 ps; at FF ``media_rd_tag[2]`` to
       ``u_syndrome/lookup_tag[2]``
   * - Worst slew, load
     - 305.2 of 320 ps (SS, ``eco_cell_112/A1``), 18.29 of 23.04 fF (FF)
   * - Clock slew at TT; port skew of ``clk`` at SS
     - 51.9 ps (limit 60); 15.8 ps (limit 55.6)
   * - Frozen
     - 5 of 5: clock tree, placement, pins and outline unchanged outside the
       39 listed names; 103 cells added, 36 removed, 2 resized, 0 moved
   * - Cells (synthesized; placed, buffers and ties aside)
     - 87,424; 80,445
   * - Wire length, vias
     - 924,648 um, 1,098,584
   * - Routing, DRC, LVS, equivalence
     - pass (0 violations, 0 opens, 0 shorts)
   * - Static IR drop
     - VDD 1.35% (9.43 mV), VSS 1.10% (7.70 mV)
   * - Power at TT (workload)
     - 62.25 mW
   * - Bench, gate-level runs
     - 16 of 16, 24 of 24
   * - Coverage
     - 1,061 of 1,061 lines, 525 of 525 branches
   * - Mutants
     - 27 of 30, 19 of 20 (survivors 3, 26, 28, 92, the base revision's)
   * - Goals
     - 4 / 4 cycles a line, clean-read latency 5, die 48,575 um2, ECO cells
       139 (at most 300)

The worst slew, at the patch's ``eco_cell_112/A1``, is 14.8 ps inside the
limit, where the patch's own repair read 268.8 ps on estimates. Hold at FF
is +0.8 ps, where the edit's own timing read +1.0 ps after its route.

``checks/run.sh`` beside it passed all six::

    Scan shift check passed on 6_final.odb: 8 chains, 12943 flops, 2092 cycles, 3801 bits compared, 0 errors
    Reset check passed: rtl 14 control outputs, 355 core and 35 ring samples, 0 unknown; netlist of 6_final.odb ...
    SLVT check passed: 21945 of 95237 standard cells are SLVT, 23.0% (limit 35%; ...)
    Outline check passed: core 176.310 x 264.600 um, aspect 1.501, starting utilization 54.0%, final 55.9% ...
    Clock tree check passed at slow: clk 12839 sinks, insertion 311.1 ps, global skew 46.4 ps, OCV skew 73.4 ps, bound 86.3 ps; ...
    SRAM hold check passed at fast: 1996 inputs (118 tied off), worst hold slack 17.0 ps at u_line_store/u_wm1/u_macro/wd_in[73] (limit 0), ...

The clock tree check on the write-reserve revision of the current RTL was
the open item in signoff/pending; it now reads 311.1 ps of insertion and
73.4 ps of OCV skew at SS, within 350 and 80 ps, so the row is removed.

Pictures
--------

``make picture-routed`` and ``make picture-clock`` in the same clone drew
doc/images/routed.png from the base revision's GDS and
doc/images/clock_tree.png from the tree stage's database.

What is open
------------

- The hold slack at FF is small on both revisions: +1.5 ps (base) and +0.8
  ps (write reserve), both at ``media_rd_tag[2]`` to
  ``u_syndrome/lookup_tag[2]``, an input port path.
- The write-reserve revision's worst slew is 14.8 ps inside its limit at a
  patch gate.
- The detailed route does not repeat between clones, so another build of
  the same commit gives another layout with other figures; the figures here
  are this run's.
- ``make signoff`` as one command was not run in this session; its steps
  were run one by one in its order, as above.
