Placement with the run-07 fixes, and a tree probe
=================================================

The frozen RTL (commit 59b1542) placed again with the flow of commit f5b1f82:
SRAM origins on the M4 track grid, scan outputs gated by ``scan_en``, and, for
the tree, SRAM clock buffers two levels above the nearest leaf. The placed
database is the start of the next pass. A copy of it got a tree without
repair (``MECC_POST_CTS_REPAIR=0``) in a variant of its own, to read the
clock and the SRAM hold before the repair runs. Commands:

::

    make place
    make floorplan-check
    signoff run signoff/mecc.toml -j 4 --early build/flow/results/asap7/mecc/base/3_place.odb --out build/signoff/early
    checks/run.sh reset scan slvt outline        (CHECK_ODB = base 3_place.odb)
    make flow-step FLOW_VARIANT=probe08 FLOW_THREADS=4 FLOW_STEP=do-cts MECC_POST_CTS_REPAIR=0
    checks/run.sh clock sram                     (CHECK_ODB = probe08 4_cts.odb)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Placement time, 8 threads
     - 48 min
     - 40 min (synthesis to placement)
   * - Floorplan and scan check
     - passed
     - passed, 8 chains
   * - Early sign-off
     - 5 of 5 checks pass
     - 5 of 5 checks pass
   * - SRAM signal pins off the M4 tracks
     - 3,404 of 3,925
     - 0 of 3,925
   * - Four-state reset simulation, netlist
     - ``scan_out[6:0]`` unknown
     - passed, 0 unknown samples of 14 control outputs
   * - Scan shift
     - passed
     - passed, 8 chains, 12,935 flops, 3,777 bits compared
   * - SLVT share after placement
     - 25.3%
     - 25.3% (22,366 of 88,452)
   * - Outline, utilization
     - 176.85 x 265.41 um, 54.0%
     - 176.85 x 265.41 um, 54.0% start, 53.9% placed
   * - Tree: setup and hold before repair (flow session)
     - -274.2 ps, -151.3 ps
     - -303.6 ps, -92.2 ps
   * - Clock insertion at SS, flops (late max)
     - 532.0 ps
     - 540.6 ps
   * - Clock insertion at SS, SRAMs
     - 482.2 to 576.4 ps
     - 484.6 to 513.0 ps
   * - Skew at SS with OCV, flops
     - 162.2 ps
     - 165.2 ps
   * - SRAM hold at FF, worst
     - -119.5 ps
     - -73.4 ps (``u_wear`` ``wd_in[24]``)
   * - SRAM clock against the flops' mean at FF
     - 8.8 ps early to 49.5 ps late
     - 11.5 ps early to 6.3 ps late

Hanging the SRAM clocks two levels up took their arrivals from up to 50 ps
behind the flops to within about 10 ps either side, and the SRAM hold miss
before repair from -119.5 to -73.4 ps. That is still short of the plan's
25 ps early offset at FF, so hold buffers will carry the rest. The clock
targets are missed as before, since the top tree did not change. The worse
setup before repair is the new placement's (the tree is built on it), and no
repair has run on it yet.

Not run: the tree with repair on this placement, routing, GDS and the whole
sign-off run, which are the next pass.
