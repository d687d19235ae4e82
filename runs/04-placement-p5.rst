Placement at P = 5
==================

The first run at P = 5, with the registered entry-order masks and the
accept fan-out changes of 02-first-placement-p10.

.. list-table::
   :header-rows: 1

   * - Figure
     - P = 10 (run 02)
     - P = 5 (this run)
   * - Synthesized cells
     - 94,225
     - 88,906
   * - Core
     - 179.01 x 268.65 um
     - 176.69 x 265.14 um
   * - Starting utilization
     - 54.0%
     - 54.0%
   * - Cells after placement (taps and macros aside)
     - 95,264
     - 88,104
   * - Cell area
     - 13,779 um2
     - 12,961.5 um2
   * - SLVT share
     - 23.5%
     - 25.1%
   * - WNS at SS, ideal clocks
     - -133.6 ps
     - -174.3 ps
   * - TNS at SS
     - -40,573 ps
     - -4,933 ps
   * - Failing endpoints
     - 419
     - 119
   * - Hold at FF, ideal clocks
     - -11.5 ps
     - -12.0 ps

The accept loop no longer fails: no endpoint from the host command register
into the tracker misses. Every failing path now starts in the encoder::

   u_encoder/fetch_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)     70.4
   u_encoder/_8520_/Y (NAND2x2_ASAP7_75t_R)   enc_ready            195.7
   ... the tracker's issue pick, 20 stages ...                   1124.7
   u_remap/map_addr[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)          1223.2
   slack (VIOLATED)                                              -174.3

By unit: 82 endpoints from the encoder into the tracker, 30 into the remap
and 7 back into the encoder. ``enc_ready`` is combinational in the encoder
(a start is allowed in the cycle a fetch's last read arrives), and it gated
every entry's write candidate ahead of the 64-way pick.

The floorplan check passed on this database: core aspect 1.501, starting
utilization 54.0%, eight chains (seven of 1,831 or 1,832 ``clk`` flops, one
of 114 ``ring_clk`` flops). The early sign-off run passed lock, placement and
exceptions, and failed sdc and constrained on the scan ports in func mode,
which had no port delays there.

Fix: the tracker now makes two picks from the entry flags alone, the oldest
read and the oldest read or write start, and ``enc_ready`` and
``issue_ready`` only choose between them. The function is unchanged, which
the cycle model confirmed in every cycle. The scan SDC is now read in func
mode too. Run 05 measures both.
