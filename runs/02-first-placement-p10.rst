First placement at P = 10
=========================

The trial netlist was floorplanned, scan-swapped, placed and scan-stitched at
1.111 ns. The floorplan script sized the core at 179.01 x 268.65 um (aspect
1.501) for a starting utilization of 54.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement (taps and macros aside)
     - 95,264
   * - Cell area
     - 13,779 um2, utilization 55%
   * - SLVT share
     - 23.5% of cells
   * - Setup at SS, ideal clocks
     - WNS -133.6 ps, TNS -40,573 ps, 419 endpoints
   * - Hold at FF, ideal clocks
     - -11.5 ps, mostly at SRAM inputs
   * - Placer congestion estimate
     - 0.58% of tiles overflowed, weighted congestion 1.048
   * - Run time
     - global placement 28 minutes on 8 threads

The worst path ran from the tracker's head pointer through a compare of every
entry number with the head, the oldest-eligible pick and the 64-to-1 address
select into the remap's MAP address register::

   u_tracker/head[3]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)      107.5
   ... 22 stages of AND, OR and buffers in u_tracker ...     1074.0
   u_remap/map_addr[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)     1182.6
   slack (VIOLATED)                                          -133.6

Of the 419 failing endpoints, 384 ran from the host command register into the
tracker (the accept decision fanned out to every entry's fields and to the
512-bit WM data register), 30 from the tracker into the remap (the issue
pick), and 5 from the tracker elsewhere.

Fix, in the RTL, with port behaviour unchanged: the entry-order masks
(at or after the head, below the tail) became registers beside the pointers,
the free tail entry loads the held command in every cycle so that the accept
decision drives only the valid bit, and WM write data loads whenever a write
is offered. The cycle model agreed with the changed RTL in every cycle, and
the next placement (03-placement-p5) measures the result.
