Closure pass: restructured tracker, own clock tree, routed timing ECO
=====================================================================

Run 10's misses were taken back to their causes and the design was built
again from synthesis. The tracker's long searches were restructured in RTL
(commit 2e46c5c), synthesis keeps one flop word per array entry, the scan
enable gets a planned buffer tree and the scan outputs a port buffer, the
clock tree is our own (commit df007c6), and the chains are restitched by
clock leaf after the tree. The routed database then went through the timing
ECO stage. Commands:

::

    make synth place                                       (6 threads)
    make flow-step FLOW_STEP=do-cts                        (8 threads)
    make flow-step FLOW_STEP=do-5_1_grt                    (8 threads)
    make flow-step FLOW_STEP=do-5_2_route FLOW_THREADS=14
    make flow-step FLOW_STEP="do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds"
    make eco ECO_FROM=base ECO_TO=base_eco ECO_THREADS=8   (first ECO, no margins)
    make eco ECO_FROM=base ECO_TO=base_eco2 ECO_THREADS=8  (slew margin 15%, setup margin 10 ps)
    make eco ECO_FROM=base_eco2 ECO_TO=base_eco_r2         (second round on the first's extraction)
    signoff run signoff/mecc.toml -j 6 -D variant=...      (whole sign-off run)
    bash checks/run.sh                                     (own checks)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 10
   * - Synthesis
     - 87,524 cells, 12,928 flops, 335 clock gates, 11,990 um2
     - 89,508 cells, 12,935 flops
   * - Core at 54% start
     - 176.53 x 264.87 um
     - 176.85 x 265.41 um
   * - Synthesis to placement
     - 35 min
     - 32 min
   * - Setup after the tree, before repair (flow, SS)
     - -63.7 ps
     - -294.1 ps
   * - Tree and repair
     - 6.4 min: 41 cells resized and 1 buffer for setup (+6.6 ps),
       5,461 hold buffers (+4.7 ps)
     - 72 min: setup +2.9 ps, 12,326 hold buffers
   * - Global route
     - 6.3 min, no overflow, 1,100,468 um
     - 23 min, no overflow, 1,047,689 um
   * - Detailed route (14 threads)
     - 43 min, 0 violations, 19.4 GB peak
     - 58 min, 0 violations, 37.7 GB peak
   * - Fill, report and GDS
     - 8 min
     - 8 min

The scan enable tree has 546 buffers in three levels (512 leaves of at most
32 loads). The reorder left 1,830 or 1,831 flops on each of the seven core
chains and 113 on the ring chain, and moved 1,153 clock-gate SE pins to the
nearest scan_en leaf. Most of run 10's hold buffers had been on scan inputs
between flops on different branches, and the count fell to less than half.

Routed timing ECO
-----------------

The flow's own extraction of the routed base read -67.9 ps of setup at SS
(178 endpoints) and -5.9 ps of hold at FF (6 endpoints). The ECO's lines:

::

    ECO before slow setup: worst -67.9 ps, total -3889.8 ps, 178 endpoints failing
    ECO repaired slow setup: worst 0.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 349 new or changed, 0 removed
    ECO after slow setup: worst -15.9 ps, total -164.4 ps, 18 endpoints failing
    ECO after fast hold: worst -0.4 ps, total -0.4 ps, 2 endpoints failing

Repair on estimates met every corner, but the 865 rerouted nets came out
slower than their Steiner estimates, and the same 18 endpoints
(u_tracker/kind to u_remap/map_addr) failed again after routing. A setup
margin of 10 ps in the ECO gave +10.2 ps on estimates and -15.3 ps after
routing, so the margin alone does not cover it. The ECO therefore runs a
second round from the first round's extraction, where those nets are timed
on their routes.

Sign-off on the first ECO variant failed routing, drc and lvs, which the
flow's own routed variant passed (``--only routing,lvs,drc`` on ``base``).
The ECO had extracted before writing its database, and extraction joins each
net's wire into long paths. The GDS step's DEF reader gives a joined path the
end extension of its last point only, so short M2 stubs such as
``( 118560 * ) ( 118557 * 0 )`` lost a few nanometres (15 shapes in lvs, and
corner-spacing and via-enclosure markers in routing and drc). A script that
split every wire into detailed_route's segments again was tried on
``base_eco2``: it rewrote 96,765 nets with no shape changed, and lvs then
passed, but it cannot bring back the patch shapes that the extraction had
already dropped (see the sign-off section). The ECOs now write their
database before they extract, and the split was taken out again.

A second round from ``base_eco2`` was tried and stopped: its detailed route
read 90,109 violations after the first iteration (against 191 in the first
round). The base revision of this run is therefore ``base_eco2``, one round
with the margins, and its remaining setup miss is open. The cause of the
violations is in the sign-off section below.

Sign-off
--------

The whole run on ``base_eco2`` (``signoff run signoff/mecc.toml -j 6
-D variant=base_eco2 --record``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 11
     - Run 10
   * - slack
     - setup -15.3 ps at SS (18 endpoints), hold -0.4 ps at FF (1 endpoint)
     - setup -60.1 ps (55), hold -11.7 ps at FF (149)
   * - electrical
     - pass
     - 743 slew pins, one cap pin, unbuffered scan outputs
   * - clocks
     - pass
     - clock slew 144.1 ps at TT, 1,044 pins
   * - rtl
     - pass (440 points rest on random cycles, u_chien XOR trees)
     - 16 registers differ, 9 without a partner
   * - drc
     - fail: 25,923 V1.M2.EN.2, 2,739 M3.S.6, 492 M2.S.6, 14 V1.S.3
     - pass
   * - routing
     - fail: 41,406 markers, no wire has a patch
     - pass
   * - lvs, equiv, gatesim, bench, coverage, mutants, crossings, ir, power
     - pass
     - pass

The routing check failed the same way (41,406 markers: 25,096 Min_Area on
M2, 1,793 on M3, 11,567 Corner_Spacing on M2 to M6), with sign-off's note:

::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The flow's own routed variant of this run passed drc, lvs and routing
(``--only routing,lvs,drc -D variant=base``). The ECO had extracted before
writing its database, so the router's patch shapes were lost everywhere,
which also explains the 90,109 violations of the second round, whose start
was this database. flow/eco.tcl now writes before it extracts (commit
ec869bb); the ECO has not been rerun with it.

Own checks on ``base_eco2`` (``bash checks/run.sh``, the floorplan database
taken from ``base``): scan shift passed (8 chains, 12,928 flops, 3,776 bits),
four-state reset passed on the RTL and the routed netlist, SLVT 24.0%,
outline 55.6% at the end. The clock check failed at 368.9 ps insertion and
102.1 ps skew at SS (231.0 and 60.9 ps at FF), and the SRAM hold check failed
at -0.4 ps on u_wm1 wd_in[69], the same endpoint as sign-off's hold miss.

Not run in this pass: the write-reserve revision on the routed base, and
``make signoff`` end to end from a clean checkout. ``.ci/run`` passed on a
clean clone of commit 0726f25 in 1,691 s.

Views and negative cases
------------------------

``make views VIEWS_VARIANT=base_eco2`` wrote the views of this base revision
(6 min), and ``checks/views.sh`` passed at slow, typical and fast: 4,696 arc
values a corner, the largest difference between model and block 0.0 ps, the
LEF 180.846 x 269.190 um with 1,556 pins, and clk insertion in the models of
335.4, 256.2 and 212.6 ps. ``checks/negative.sh`` on this run's databases
gave 8 of 8 cases failing as expected, the ECO count and views cases
included.

A third ECO from ``base`` with the database written before the extraction
(commit c09cba9, variant ``base_eco``) was run at the end. It changed the
same 649 cells and rerouted the same 1,535 nets as ``base_eco2``, and its
detailed route ended with 0 violations after four iterations (20 min). Its
timing after routing equals ``base_eco2``'s:

::

    ECO after slow setup: worst -15.3 ps, total -145.2 ps, 18 endpoints failing
    ECO after fast hold: worst -0.4 ps, total -0.4 ps, 1 endpoints failing

Its report and GDS steps were still running at the end of this record, and
sign-off has not judged it, so whether routing and drc now pass is not
known yet.
