Slice first synthesis and the entry count
=========================================

The slice was synthesized at the slow corner with LVT and SLVT cells and the
1,176 ps clock, first at the plan's 20 entries and then at the largest legal
size.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Flip-flops
     - Cell area
     - SLVT
   * - 20
     - 16,574
     - 2,389
     - 2,274 um2
     - 8.6%
   * - 24
     - 19,811
     - 2,867
     - 2,732 um2
     - not recorded

Even 24 entries stay below the plan's 26,000 cells, so 24 is the size
nearest the plan and the block uses it. The estimate missed the clock by
19 ps on two paths that the next placement confirmed (see slice placement).

Not checked in this run: placement, hold, scan.
