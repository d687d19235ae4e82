First full pass to routing
==========================

The frozen RTL (commit 59b1542) taken through synthesis, placement, the clock
tree and global routing in one go, to find the remaining work. Detailed
routing failed (below). Placement used the
flow of commit 9c9a524; the tree was built with the flow of commit b7448c3
and ``MECC_POST_CTS_REPAIR=0``, so no timing repair was made after placement.
Global route ran without repair (``SKIP_INCREMENTAL_REPAIR = 1``). Commands:

::

    make place
    make flow-step FLOW_STEP=do-cts MECC_POST_CTS_REPAIR=0
    make flow-step FLOW_STEP=do-grt FLOW_THREADS=14
    make flow-step FLOW_THREADS=14 FLOW_STEP="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Source
   * - Synthesis
     - 89,517 cells, 335 clock gates
     - synth_stat.txt
   * - Placement
     - 88,530 cells, early sign-off 5 of 5 checks pass
     - ``signoff run --early`` on 3_place.odb
   * - Tree
     - 314 gate clones, 9 SRAM clock buffers
     - 4_1_cts.log
   * - Tree, setup at SS
     - WNS -274.2 ps (flow session, propagated clocks)
     - 4_1_cts.log
   * - Tree, hold
     - WNS -151.3 ps (flow session, both corners)
     - 4_1_cts.log
   * - Clock insertion at SS, flops
     - 422.6 to 532.0 ps late, 369.8 ps earliest early arrival
     - ``checks/run.sh clock`` on 4_cts.odb
   * - Clock insertion at SS, SRAMs
     - 482.2 to 576.4 ps
     - same
   * - Skew at SS with OCV
     - 162.2 ps over flops, 282.7 ps over flops, gates and SRAMs
     - same
   * - Clock insertion and skew at FF
     - 329.6 ps, 164.8 ps over all sinks
     - same
   * - ``ring_clk`` at SS
     - insertion 184.4 ps, skew 93.1 ps (gates included)
     - same
   * - SRAM hold at FF
     - -119.5 ps worst (``u_wm1`` ``wd_in[126]``), every macro below 0
     - ``checks/run.sh sram`` on 4_cts.odb
   * - SRAM clock against the flops' mean at FF
     - 8.8 ps early to 49.5 ps late
     - same
   * - SLVT share
     - 24.5% (22,603 of 92,330 standard cells)
     - ``checks/run.sh slvt`` on 4_cts.odb
   * - Global route
     - no overflow on any layer, 1,045,571 um, M2 38.5% and M3 45.9% used
     - 5_1_grt.log

Detailed routing stopped after 19 minutes, in its first iteration, on nets
into the pins of the three RAW SRAMs and the WEAR table:

::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_line_store/u_raw0/u_macro/rd_out[6]
    [ERROR DRT-0255] Maze Route cannot find path of net u_remap/wear_rdata\[57\] in worker of routeBox ( 151620 231420 ) ( 155610 235410 ).
    Error: detail_route.tcl, 54 DRT-0255

All 22 failing nets end on the pin edges of those four macros. The SRAM pins
are M4 stripes on the 48 nm M4 pitch, and a pin lies on a track only when the
macro's origin is a multiple of 48 nm. The floorplan snapped the origins to
the 270 nm rows alone, so eight of the nine macros had every pin between two
tracks; only ``u_rr0`` happened to sit on the grid. The floorplan now snaps
macro origins in y to 2.16 um, the least common multiple of the row height and
the M4 pitch, rounding away from the neighbouring macro so that no gap
narrows. A floorplan made with the fix has all 3,925 SRAM signal pins on M4
tracks, against 3,404 off the tracks in this run, and passes the macro part
of the floorplan check. The pass could not be routed again within this
working session, so no GDS exists yet.

The clock targets are missed by a wide margin. The tree is the one of the
cloned-gate probe in runs/06-clock-tree-probes.rst. The flops sit 422 to 532 ps
from the clock port at SS, against 350 ps, because the port's own driver, five
levels of the top tree, two balancing buffers and the buffers under each gate
add up. The SRAM clock pins, each on its own buffer one level above the
nearest register leaf, came out later than the flops, not earlier, which
leaves their inputs without hold margin. Hold at the SRAMs is therefore the
largest hold miss, up to 120 ps at FF.

The post-tree repair was first run with the stock effort and a 20 ps hold
margin. Setup went from -274.2 to -27.1 ps in 450 iterations and 2 h 20 min,
most of it on the clock-gate enables of the host response and command
registers, the RR write data and the remap lookup. The hold pass then found
13,544 endpoints below the margin:

::

    [INFO RSZ-0046] Found 13544 endpoints with hold violations.
         1620 |       0 |    3454 |            0 |    +1.0% | -117.331 | -109021.695 | u_line_store/u_wm1/u_macro/wd_in[126]

At that rate it would have needed more than three hours and well over ten
thousand buffers, most for endpoints that met hold but not the margin, so the
run was stopped and the tree rebuilt without repair to reach routing.

Changes for the next pass, all in the flow and none in the RTL:

* Hold margin 5 ps instead of 20 (flow/config.mk).
* SRAM clock buffers two tree levels above the nearest leaf, which clocks the
  SRAMs about one buffer earlier (``MECC_SRAM_CLOCK_LEVELS``).
* Scan outputs gated by ``scan_en`` (flow/scan_stitch.tcl), since the
  four-state reset simulation of the placed netlist found ``scan_out[6:0]``
  unknown after reset.
* The late clock-gate enables: either the registers of runs/06 kept out of
  clock gating (``MECC_UNGATED_REGISTERS``; a trial tree gave -155.8 ps before
  repair instead of -274.2, with 715 failing endpoints instead of 298), or
  enables computed a cycle earlier.
* The clock port's driver into a short wire, and fewer levels in the top
  tree, against the insertion target.

Not run in this pass: detailed routing to the end, fill and GDS, timing repair
after the tree and on routed parasitics, the whole sign-off run, and the scan,
reset and outline checks on a routed database.
