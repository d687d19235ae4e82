Decoder mend: both revisions built again and signed off
========================================================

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
the same 14 threads. The first session's stop came in the second ECO
round's report and GDS step, after its route and extraction. The next
session went on in the same clone and build folder from that saved stage
(Second session, below), after fast-forwarding the clone to 5cef165, whose
commits since f291a85 change documents and run records only. Both
revisions then gave SIGNOFF PASS in recorded sign-off runs
(runs/signoff.csv).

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
between runs (run 21's record, Next) makes the difference was read
afterwards from the routed base (``report_checks -corner slow -format end``
on variant ``base`` with its SPEF, in a scratch OpenROAD session): of the
38 failing endpoints, 29 are in the tracker (the worst two are
``u_tracker/write_started[38]`` and ``[25]`` at -42.1 ps), 4 in the remap
unit, 4 in the encoder (one a clock gate's enable) and 1 is a clock gate's
enable in the host interface. None is in the decoder, so the mend's compare
(``held_locator`` to ``search_degree_fits``, one priority encoder and a
5-bit equality deep, from flop to flop) is not on the failing paths. Why
the tracker's paths come out slower than in runs 21 and 22 was not looked
into further.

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

Second session
--------------

The targets that ``make signoff`` calls after the base rounds ran one after
another in the same clone (at 5cef165) and build folder, with the same
empty HOME:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``base_eco`` report and GDS (``make flow-step FLOW_VARIANT=base_eco
       FLOW_STEP="do-6_report do-gds"``, then its SDC copied to
       ``6_final.sdc`` as ``make eco`` does)
     - 04:59 to 05:08
     - passed
   * - ``make reserve-revision``
     - 05:10 to 06:40
     - patch: 95 cells added, 37 removed, 0 moved or resized, 1 pin
       rewired, 213 nets to reroute; all 29,215 compare points agree with
       the new netlist (2,380 by proof); ECO count 132 of 300; route 51 min
       (detailed route 44.5 min, 38.6 GB peak), 0 violations
   * - ``make signoff-base SIGNOFF_FLAGS=--record`` with ``make
       views-base`` and ``make views-reserve`` beside it at nice 10
     - 06:40 to 07:27
     - SIGNOFF PASS ``mecc``, 28 checks passed; own checks 5 passed, 1
       failed (clock)
   * - ``make signoff-reserve SIGNOFF_FLAGS=--record``
     - 07:27 to 08:04
     - SIGNOFF PASS ``mecc_eco``, 29 checks passed; own checks 5 passed, 1
       failed (clock)
   * - Views of both revisions
     - done by 08:04
     - ``Views check passed: slow typical fast`` for each

Sign-off figures
~~~~~~~~~~~~~~~~

From build/signoff/mecc/report.json and build/signoff/mecc_eco/report.json
of these runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``base_eco``)
     - Write reserve (``reserve``)
   * - Setup at SS (func)
     - +35.2 ps, ``media_wr_ready`` to ``u_tracker/write_done[40]``
     - +15.4 ps, ``u_regs/control[4]`` (an ECO flop) to
       ``u_tracker/below_tail[21]``
   * - Hold at FF / TT / SS
     - +4.2 / +9.4 / +16.7 ps
     - +5.0 / +9.8 / +16.7 ps
   * - Clock slew at TT
     - 51.2 ps (limit 60)
     - 51.2 ps
   * - Port skew of ``clk`` at SS
     - 24.7 ps (limit 55.6)
     - 24.7 ps
   * - Worst slew, load
     - 284.2 of 320 ps (FF), 16.97 of 23.04 fF
     - 284.2 of 320 ps (FF; 277.5 ps at SS at an ECO cell), 16.97 of 23.04 fF
   * - Cells (synthesized; placed, buffers and ties aside)
     - 87,197; 80,265
     - 87,423; 80,440
   * - Die, core, utilization
     - 180.630 x 268.920 um (48,575 um2), core 176.310 x 264.600 um, 56.4%
     - the same outline, 56.4%
   * - Wire length, vias
     - 928,390 um, 1,104,177
     - 929,951 um, 1,105,751
   * - Routing, DRC, LVS
     - pass (0 violations, 0 opens, 0 shorts)
     - pass
   * - Static IR drop
     - VDD 1.33% (9.34 mV), VSS 1.03% (7.21 mV), at WEAR
     - VDD 1.33% (9.33 mV), VSS 1.03% (7.21 mV)
   * - Power at TT (workload)
     - 62.57 mW (45.65 mW in the SRAMs' estimate)
     - 62.34 mW
   * - Bench, gate-level runs
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - Coverage
     - 1,056 of 1,056 lines, 517 of 517 branches
     - 1,059 of 1,059 lines, 523 of 523 branches
   * - Mutants
     - 27 of 30, 19 of 20 (survivors 3, 26, 28, 92)
     - 27 of 30, 19 of 20 (the same four)
   * - Frozen tree, pins, outline
     - -
     - 0 changes outside the except list (3 tree and 37 placement names)
   * - Goals
     - 4 / 4 cycles a line, clean-read latency 5, die 48,575 um2
     - the same

Own checks
~~~~~~~~~~

On each revision ``checks/run.sh`` passed the scan shift (12,940 and 12,943
flops in 8 chains, 0 errors), reset, SLVT (23.1%), outline (aspect 1.501,
54.0% at start, 55.9% and 56.0% final) and SRAM hold checks (+14.4 and
+14.2 ps at FF at ``u_remap/u_map/u_macro/wd_in[18]``), and failed the
clock tree check::

    Clock tree check failed at slow: clk 12836 sinks, insertion 319.4 ps, global skew 61.5 ps, OCV skew 86.3 ps, bound 99.0 ps; ...
    MISS clk: OCV skew 86.3 ps from u_encoder/media_wr_data\[98\]$_DFFE_PP_/CLK (early) to u_encoder/merge_mask\[22\]$_DFFE_PP_/CLK (late) below clkbuf_clk_0_0/Y, over 80 ps

(write-reserve revision: insertion 319.6 ps, global skew 61.5 ps, OCV skew
86.3 ps). Insertion meets 350 ps; the OCV skew misses 80 ps by 6.3 ps,
where run 21 read 72.7 ps. A scratch OpenROAD session on ``base_eco``
with its SPEF (``report_checks -format full_clock_expanded`` to both
flops, slow corner) shows the cause: both flops sit under clones of the
encoder's clock gates that the flow's leaf step makes for each cluster of a
gate's flops (flow/clock_leaves.tcl). The late flop is one of eight on
``u_encoder/_8658__clone3`` (42.9 ps) behind ``clkbuf_clk_bottom_82``, a
BUFx24 with five loads (56.4 ps). The early flop is alone on
``u_encoder/_8657__clone2`` (24.9 ps) behind ``clkbuf_clk_bottom_77``, a
BUFx6f (29.0 ps). The tree builder does not balance such a gated leaf
against its neighbours. A second scratch session read the early and late
arrival of all 12,836 flop and SRAM clock pins at SS (``arrival_min_rise``
and ``arrival_max_rise``): the late arrivals average 286.1 ps, 44 sinks are
later than 310 ps (36 on four clones of a host-interface gate that clock
``cmd_wdata``, 8 on the encoder clone above), and a dozen flops on clones in
the remap unit and the encoder start earlier than 225 ps. The span from the
earliest early to the latest late arrival is 99.0 ps (the check's bound);
with the 44 latest sinks taken in to the next one it would still be 89.3 ps,
so both tails would need mending. Mending it needs a new layout of the base revision
(a balanced leaf or a delay on the light branch, then both ECO rounds and
the write-reserve revision again); at about 6 h for the whole build on
this machine it was not started.

Views
~~~~~

``make views-base`` and ``make views-reserve`` wrote both revisions' views,
and ``checks/views.sh`` passed at slow, typical and fast, with every arc
within 0.0 ps of the block at no output load:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Write reserve
   * - Clock insertion in the model, ``clk``, latest sink (slow / typical /
       fast)
     - 288.4 / 232.3 / 200.2 ps
     - 288.6 / 232.5 / 200.3 ps
   * - Clock-to-output at 4 fF, model less block, at most
     - -2.4 / -3.0 / -3.5 ps
     - -2.4 / -3.0 / -3.5 ps
   * - Earliest output path against the model
     - 25.7 / 18.7 / 14.1 ps earlier at ``media_wr_valid``
     - the same
   * - Cells in ``mecc.v`` / ``mecc_pg.v``
     - 95,458 / 239,501
     - 95,516 / 239,590

What is open
------------

- The clock tree's OCV skew, 86.3 ps against 80 ps, on both revisions
  (Own checks, above).
- The routed base's setup before the rounds, 14 to 20 ps worse than in
  runs 21 and 22, on the tracker's paths; the cause was not looked into
  beyond the endpoints.
- Detailed routing does not repeat between clean clones, and this run was
  not repeated.
