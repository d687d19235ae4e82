Placement at P = 5 with the split issue pick
============================================

The same flow as 04-placement-p5, on the RTL of commit f266744, where the
tracker makes its two issue picks from the entry flags alone and
``enc_ready`` and ``issue_ready`` only choose between them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Core
     - 176.69 x 265.14 um
     - 176.80 x 265.14 um
   * - Cells after placement (taps and macros aside)
     - 88,104
     - 88,131
   * - Cell area
     - 12,961.5 um2
     - 12,954.3 um2
   * - SLVT share
     - 25.1%
     - 25.8%
   * - WNS at SS, ideal clocks
     - -174.3 ps
     - -44.6 ps
   * - TNS at SS
     - -4,933 ps
     - -1,380.7 ps
   * - Failing endpoints
     - 119
     - 73
   * - Hold at FF, ideal clocks
     - -12.0 ps
     - -13.3 ps
   * - Run time to placement, 8 threads
     - 37 min 52 s
     - 38 min 55 s

Setup is now within the target of 5% of the period (-56 ps). No failing path
runs through the issue pick from ``enc_ready`` any more. The worst path is the
host ready rule, through the response retirement and the mask queue's grant::

   u_host_if/rsp_taken$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)          60.8
   u_tracker ... respond = head + 1, its flags (fan-out 62)        340.4
   u_tracker ... rr_head_valid                                     780.4
   u_line_store ... rr_mask_grant                                  837.4
   u_tracker ... mask count, cmd_open_next                        1051.0
   u_host_if/host_cmd_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)     1093.5
   slack (VIOLATED)                                                -44.6

By unit: 56 endpoints from the host interface into the tracker, 8 from the
tracker into the remap, 8 from the host interface into the corrector and 1
inside the host interface. These paths are left for the tree and post-tree
repair, or for a conservative mask-room term in ``cmd_open_next`` if they
remain. The floorplan check passed again (eight chains, 12,935 flops). Hold
is not repaired before the tree, so the -13.3 ps at the SRAM inputs is
expected at this stage.
