Trial synthesis at P = 10
=========================

The first synthesis of the whole RTL, with POSITIONS_PER_CYCLE = 10, the
project's own synthesis script (hierarchy kept per unit, inferred ICG clock
gates, LVT, RVT and SLVT, empty adder map) and the slow corner. The table is
the flow's per-unit report (``reports/asap7/mecc/base/synth_units.txt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - u_tracker
     - 33,091
     - 3,583
     - 68
     - 3,910.0
   * - u_bm
     - 19,544
     - 1,457
     - 70
     - 2,473.4
   * - u_chien
     - 14,574
     - 1,966
     - 16
     - 2,179.6
   * - u_encoder
     - 9,153
     - 1,587
     - 135
     - 1,477.7
   * - u_syndrome
     - 6,566
     - 843
     - 6
     - 1,059.1
   * - u_line_store
     - 5,951
     - 1,706
     - 8
     - 812.6
   * - u_host_if
     - 2,298
     - 1,126
     - 2
     - 382.5
   * - u_remap
     - 1,986
     - 483
     - 16
     - 267.2
   * - u_regs
     - 627
     - 115
     - 2
     - 79.5
   * - u_ring
     - 405
     - 111
     - 6
     - 59.5
   * - top and reset synchronizers
     - 30
     - 6
     - 0
     - 3.5
   * - Total
     - 94,225
     - 12,983
     - 329
     - 12,704.6

The count is nearly twice the planned 50,000. The corrector alone, synthesized
flat, measured 9,294, 13,745 and 22,411 cells at P = 5, 10 and 20 (about 890
cells a position), so no legal P brings the total near 50,000. We set
P = 5, the setting nearest the plan, which saves about 4,500 cells.

Two units account for the excess. The tracker's same-line chain needs, for
each of the 64 entries, a 64-to-1 selection of the predecessor's two quiet
flags, and the 64-way 30-bit compare, about 20,000 cells between them against
the plan's 11,500 for the whole unit. The solver's arrays hold 33 cells of two
multipliers each, because erasures take the locator to degree 16, against the
25 cells of plain riBM that the plan's 7,000 assumed. Neither is padding, and
both carry function that the specification needs, so the size stays open in
signoff/pending with this cause.

The tracker in this run is an earlier revision than the one committed at the
same time; the committed one was synthesized in the run of
03-placement-p5.
