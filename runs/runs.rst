Runs
====

Every layout run that decided something, in order. Slack is at the slow
corner in functional mode with 5% OCV and 35 ps setup uncertainty; hold is
at the fast corner. Overflow is the global router's count of gcell edges over
capacity. A dash means that the stage did not produce the figure. The record
of each decision is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 10 10 8 12 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - slice 1
     - placement
     - -78
     - -448
     - -
     - -
     - -
     - 19,811 synthesized
     - slice_placement.rst
   * - slice 2
     - routed
     - +4.6
     - 0
     - +5.9
     - 56
     - 0
     - -
     - slice_placement.rst
   * - slice 3
     - routed
     - +21.8
     - 0
     - -6.2
     - -
     - 0
     - -
     - slice_hold_budget.rst
   * - slice 4
     - routed, sign-off
     - +22.3
     - 0
     - +9.2
     - -
     - 0
     - 24,110 placed
     - slice_hold_budget.rst
   * - slice 6
     - routed
     - +22.8
     - 0
     - -1.8
     - -
     - 0
     - die 112.86 x 56.43 um
     - slice_scan_ports.rst
   * - slice 9
     - GDS, sign-off
     - +26.8
     - 0
     - +9.0
     - 25
     - 0
     - 25,234 placed, 3,575 um2
     - slice_scan_ports.rst
   * - top 1
     - placement
     - -245
     - -
     - -
     - -
     - -
     - 35,994 synthesized
     - top_dispatch_path.rst
   * - top 2
     - placement
     - -81
     - -
     - -
     - -
     - -
     - -
     - top_dispatch_path.rst
   * - top 3
     - placement
     - +66
     - 0
     - +8
     - -
     - -
     - -
     - top_dispatch_path.rst
   * - slice 10
     - GDS, sign-off PASS
     - +26.8
     - 0
     - +9.0
     - 25
     - 0
     - 25,234 placed, 3,575 um2
     - signoff_iq_slice.txt
   * - top 4
     - GDS, sign-off (partial)
     - +10.0
     - 0
     - +7.9
     - -
     - -
     - 34,851 synthesized
     - top_first_signoff.rst
   * - top 5
     - GDS, flat timing
     - -194.0 (flat)
     - -649,275 (flat)
     - -98.1 (flat)
     - -
     - -
     - -
     - top_clock_limit.rst
   * - top 6
     - GDS, sign-off FAIL (clocks)
     - +19.1, +25.3 flat
     - 0
     - +8.8, +4.7 flat
     - -
     - 0
     - 34,843 synthesized, 8,507 um2
     - signoff_iq_top.txt, checks_own.txt
   * - slice 11
     - GDS, sign-off PASS
     - +26.8
     - 0
     - +9.0
     - -
     - 0
     - 21,086 synthesized, 3,575 um2
     - signoff_iq_slice.txt
   * - top 7
     - GDS, flow extraction
     - -1.1
     - -
     - +21.3 (SS)
     - -
     - -
     - trunk rule, 4 threads
     - top_clock_schedule.rst
   * - top 8
     - GDS, flow extraction
     - -153.3
     - -
     - -
     - -
     - -
     - trunk rule, 8 threads
     - top_clock_schedule.rst
   * - top 9
     - GDS, flow extraction
     - -23.5
     - -
     - -
     - -
     - -
     - trunks on M5 to M7
     - top_clock_schedule.rst
   * - top 10
     - routed, ECO trials
     - +11.8
     - -
     - -
     - -
     - -
     - ECO forms on top 6's routing
     - top_clock_schedule.rst
   * - top 11
     - GDS, sign-off PASS (release)
     - +31.0, +36.6 flat
     - 0
     - +9.6, +9.0 flat
     - -
     - 0
     - 34,843 synthesized, 70,547 placed, 8,536 um2
     - top_clock_schedule.rst, signoff_iq_top.txt
   * - top 12
     - GDS, flow extraction
     - -92.4
     - -
     - +1.2
     - 8,278
     - 0
     - 34,994 synthesized; the slave's repair, clock spread 133.0 ps
     - top_slave_repair.rst
   * - top 11 with the slave's ECO
     - GDS, sign-off PASS (release 1.0.1)
     - +31.0
     - 0
     - +9.6
     - -
     - 0
     - 3 cells added, 70,550 placed
     - top_slave_repair.rst, signoff_iq_top_eco.txt
   * - top 13
     - GDS, flow extraction
     - -92.4
     - -
     - +1.2
     - 18,231
     - 0
     - 35,002 synthesized; repaired RTL, release 1.0's scripts; 42,409 repair buffers
     - top_area_power.rst
   * - top 14
     - GDS, flow extraction
     - +44.7
     - -
     - +14.6
     - 10,169
     - 0
     - crosstalk repairs off; 17,048 repair buffers
     - top_area_power.rst
   * - top 15
     - GDS, flow extraction
     - +44.1
     - -
     - +13.8
     - 2,091
     - 0
     - shift links by clock leaf, router reserve 15%; 13,677 repair buffers
     - top_area_power.rst
   * - top 16
     - GDS, flow extraction
     - +66.9
     - -
     - +13.8
     - 612
     - 0
     - router reserve 10% on M4 to M7
     - top_area_power.rst
   * - top 17
     - GDS, flow extraction
     - +48.8
     - -
     - +14.7
     - 1,056
     - 0
     - counter select by slice, reserve 15%
     - top_area_power.rst
   * - top 18
     - GDS, flow extraction
     - +43.9
     - -
     - +14.3
     - 153
     - 0
     - counter select by slice, reserve 10%; 14.35 mW own power
     - top_area_power.rst
   * - top 19
     - GDS, flow extraction
     - +38.9
     - -
     - +14.6
     - 75
     - 0
     - reserve 20% on M2 and M3
     - top_area_power.rst
   * - top 20
     - global route
     - -
     - -
     - -
     - 190
     - -
     - placement density 0.50; stopped
     - top_area_power.rst
   * - top 21
     - GDS, flow extraction
     - -0.2
     - -
     - +14.6
     - 23
     - 0
     - counter select out of the bus region; 13.36 mW
     - top_area_power.rst
   * - top 23
     - GDS, flow extraction
     - +49.0
     - -
     - +14.6
     - 17
     - 0
     - bus region at least 4 um, full route after the repairs; 13.82 mW
     - top_area_power.rst
   * - top 25
     - GDS, flow extraction
     - +43.9
     - -
     - +14.3
     - 2
     - 0
     - M5 straps every 10.8 um; 10,879 repair buffers, 13.46 mW; release 1.1's layout
     - top_area_power.rst
   * - top 27
     - GDS, flow extraction
     - +32.1
     - -
     - +14.4
     - 11
     - 0
     - setup margin 30 ps with slack spent on power; 13.52 mW
     - top_area_power.rst
   * - top 28
     - GDS, flow extraction
     - +45.6
     - -
     - +11.5
     - 5
     - 0
     - hold margin 5 ps before routing; 13.58 mW
     - top_area_power.rst
   * - top 29
     - GDS, sign-off PASS (release 1.1)
     - +49.4, +49.8 flat
     - 0
     - +14.2, +9.0 flat
     - 2
     - 0
     - top 25 with a buffer at scan_out[40]; 34,903 synthesized, 46,947 placed
     - top_area_power.rst, signoff_iq_top.txt
   * - top 30
     - GDS, sign-off slack, power and clocks
     - +36.5
     - 0
     - +13.0
     - 6
     - 0
     - held-transfer slave, release 1.1's scripts; 35,215 synthesized; port skew 61.2 ps fails
     - top_slave_relayout.rst
   * - top 31
     - GDS, flow extraction
     - +37.3
     - -
     - +13.0
     - 5
     - 0
     - far clock gate moved beside its buffer
     - top_slave_relayout.rst
   * - top 32
     - GDS, flow extraction
     - +36.3
     - -
     - +13.0
     - 5
     - 0
     - late leaves sized only beside leaves in time
     - top_slave_relayout.rst
   * - top 33
     - GDS, sign-off PASS (release 1.2)
     - +37.7, +44.5 flat
     - 0
     - +12.9, +9.0 flat
     - 5
     - 0
     - late leaves left as they are; port skew 31.4 ps, 13.54 mW; 35,207 synthesized, 47,060 placed
     - top_slave_relayout.rst, signoff_iq_top.txt
   * - slice 900-0
     - release 1.2's netlist at 1.111 ns, GDS, flow extraction
     - +19.8
     - 0
     - -
     - -
     - -
     - no class failing at placement (+50.4) or global route (+16.8)
     - grade900.rst
   * - top 900-0
     - release 1.2's netlist and slice views at 1.111 ns, global route
     - +15.0
     - 0
     - -
     - -
     - -
     - no class failing at placement (+87.0) or global route
     - grade900.rst
   * - slice 900-1
     - GDS, sign-off (900 MHz grade)
     - +24.5
     - 0
     - +9.7
     - -
     - 0
     - synthesized at 1.111 ns, 13.9% SLVT; 21,225 synthesized, 25,227 placed; fails only the bus run
     - grade900.rst
   * - top 900-1
     - GDS, sign-off (900 MHz grade)
     - +43.1, +43.1 flat
     - 0
     - +13.3, +9.7 flat
     - 6
     - 0
     - LVT only; 34,925 synthesized, 47,574 placed; fails only the bus run
     - grade900.rst
   * - top 900-2
     - GDS, clocks and slack only
     - +33.4
     - 0
     - +13.9
     - -
     - -
     - top 900-1's netlist without the clock-gate move: port skew 39.7 ps
     - grade900.rst
