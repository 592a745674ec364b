Top area, overflow and power at their causes
============================================

Release 1.0 closed the top on one synthesis result: half of its placed cells
were repair buffers, global routing left 5,576 tracks of overflow for detailed
routing to resolve, and a top rebuilt with a three-cell repair of the counter
slave (top 12) missed setup by 92 ps. This record gives the diagnosis of a
fresh layout of the repaired RTL with release 1.0's scripts (top 13), the
causes that it confirmed or rejected, and the runs that took each fix in.

All layouts ran the committed flow with eight threads unless a row says
otherwise. Figures of the flow come from its own logs (``make
top-diagnose``, the global router's GRT-9010 lines and the clock ECO's
report); power comes from the sign-off command's ``power`` check of each
layout, split by ``scripts/power_groups.py``.

Diagnosis of top 13
-------------------

Top 13 is the repaired RTL through release 1.0's scripts. It reproduced top
12 exactly: flow setup -92.4 ps, hold +1.2 ps, clock spread 133.0 ps.

.. list-table:: Cells that each stage inserted, top 13
   :header-rows: 1

   * - Stage
     - Port buffers
     - Buffers
     - Hold buffers
     - Clock buffers
     - Removed
   * - global placement (timing-driven)
     - 686
     - 18,345
     - 0
     - 0
     - 92
   * - placement repair
     - 0
     - 357
     - 0
     - 0
     - 264
   * - clock tree
     - 0
     - 0
     - 4,365
     - 448
     - 0
   * - global route
     - 0
     - 14,889
     - 7,069
     - 0
     - 5,050
   * - detailed route and clock ECO
     - 0
     - 0
     - 734
     - 17
     - 0
   * - kept in the final layout
     - 625
     - 29,622
     - 12,162
     - 465
     -

.. list-table:: Buffers by the class of net they sit on, top 13
   :header-rows: 1

   * - Class
     - Global placement
     - Global route
   * - rename lanes and dispatch crossbar
     - 3,522
     - 3,638
   * - wakeup buses
     - 4,077
     - 2,787
   * - issue ports
     - 935
     - 360
   * - kill and column signals
     - 789
     - 639
   * - counters and AHB
     - 3,957
     - 4,042
   * - scan
     - 788
     - 663
   * - other top logic
     - 4,925
     - 2,738

The router's log names the buffers' cause: "Found 11009 net(s) into or over
blocks that need sharper edges" (RSZ-9972) at global route of top 11, and
the same repair ran inside timing-driven global placement. These are the
router's own repairs against crosstalk. No limit of the specification asks
for them (the sign-off command checks slew, load and fanout, not noise).

Hold buffers by the registers at their ends (capture less launch clock
arrival at FF, mean and largest):

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Path
     - Buffers
     - Endpoints
     - Mean, largest (ps)
   * - top registers
     - top registers
     - shift (QN to SI)
     - 6,859
     - 3,400
     - 4.7, 76.5
   * - slice edge registers
     - issue ports
     - functional
     - 3,882
     - 583
     - port
   * - ports
     - top registers
     - functional
     - 918
     - 476
     - port
   * - top registers
     - top registers
     - functional
     - 187
     - 107
     - 13.8, 30.4
   * - slice edge registers
     - top registers
     - functional
     - 179
     - 64
     - -5.2, 25.3

Shift links were stitched by place before the tree. On top 11's tree, 2,350
of the 4,664 links joined flops of different clock leaves, whose clocks part
early: one link from lane 2 to lane 6 saw 43 ps of skew with 3 ps of common
path, and took four buffers.

Global-route overflow of top 13 by region (before the repairs at global
route, and before detailed routing):

.. list-table::
   :header-rows: 1

   * - Region
     - First route (tracks)
     - Before detailed routing (tracks)
   * - spine, middle third, horizontal
     - 9,686
     - 17,477
   * - spine, west third, horizontal
     - 314
     - 325
   * - everything else
     - 84
     - 298

Every congested gcell edge was horizontal, on M2, M4 and M6, the only east to
west layers of the spine. A cut at x = 200 um crossed by 2,352 nets (top 15)
held 385 bits of the counters: the read select, whose only reader is the
bridge's data register, had been drawn whole into the bus region at the west
end by the placement regions' rule, so every counter bit crossed the middle.

For the fifty longest nets, global routing put 23% of the length on M2 and
M3 and 42% on M7. Its estimate of their capacitance was 3.3 times the
placement's and of their resistance 4.6 times (the guides detour round the
crowded middle, and the placement's wire model is the mean of M4 to M6).

Top 13's own virus power, TT: 17.57 mW, of which repair buffers 8.27 mW, hold
buffers 1.21, clock network 2.42, registers 2.94 and logic 2.73.

Causes
------

.. list-table::
   :header-rows: 1

   * - Possible cause
     - Verdict, from the figures
   * - Placement's wire model lighter than global routing's
     - Partly confirmed. The longest nets' estimates rose 3 to 5 times at
       global route, but the detours came from the congestion, and the
       buffers from the crosstalk repair. With both gone the global-route
       repair inserted 70 to 500 buffers (top 23, top 25) in place of 14,889.
   * - The top's cells spread along the spine at low density
     - Rejected. A lower placement density (0.50, top 20) raised the overflow
       from 153 to 190 tracks.
   * - Long buses on the low layers, without repeaters or layer assignment
     - Rejected as a cause of the buffers; the repairs that inserted them
       were the crosstalk repairs. The long buses' share of M2 and M3 fell
       as the congestion went.
   * - Clock latency windows and the extra hold margin
     - Confirmed for the shift links: skew between leaves drove most hold
       buffers, and with links inside leaves the 15 ps margin on top of the
       10 ps uncertainty still padded one buffer a link (top 25).
   * - Clock nets routed after the signals in a congested spine
     - Confirmed as a symptom: with the congestion gone, the clock ECO
       widened 0 to 17 slow clock nets, against 28 in top 13.
   * - Port buffers that the budgets don't need
     - Rejected. The sign-off command wants a buffer at each switching
       port, and 1,436 of the 1,768 ports keep one.
   * - Not on the list: the router's crosstalk repairs, and the counter
       select drawn to the west end
     - Confirmed; the largest two causes.

Runs
----

Each run adds the named change to the run above it unless the row says
otherwise. Overflow is the router's last GRT-9010 figure before detailed
routing. Setup and hold are the flow's, after the clock ECO, with both
corners loaded. Repair buffers are port, signal and hold buffers kept in the
final layout.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 10 10 10 12

   * - Run
     - Change
     - Overflow (tracks)
     - Setup (ps)
     - Hold (ps)
     - Spread (ps)
     - Repair buffers
     - Own power TT (mW)
   * - top 11
     - release 1.0
     - 5,576
     - +28.7
     - +9.6
     - 76.6
     - 33,987
     - 15.81
   * - top 13
     - repaired RTL, release 1.0's scripts
     - 18,231
     - -92.4
     - +1.2
     - 133.0
     - 42,409
     - 17.57
   * - top 14
     - crosstalk repairs off (six threads)
     - 10,169
     - +44.7
     - +14.6
     - 32.8
     - 17,048
     - -
   * - top 15
     - shift links stitched by clock leaf; router reserve 15% on M4 to M7
       (six threads)
     - 2,091
     - +44.1
     - +13.8
     - 56.6
     - 13,677
     - -
   * - -
     - 100 rounds of the first global route in place of 30: overflow
       unchanged at 1,252 after the first route, stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - top 16
     - reserve 10% on M4 to M7 (six threads)
     - 612
     - +66.9
     - +13.8
     - 39.1
     - -
     - -
   * - top 17
     - counter select by slice in the RTL, reserve 15% (six threads)
     - 1,056
     - +48.8
     - +14.7
     - 38.6
     - -
     - -
   * - top 18
     - counter select by slice, reserve 10% (six threads)
     - 153
     - +43.9
     - +14.3
     - 51.1
     - 14,358
     - 14.35
   * - top 19
     - reserve 20% on M2 and M3 (six threads)
     - 75
     - +38.9
     - +14.6
     - 39.5
     - -
     - -
   * - top 20
     - placement density 0.50 in place of 0.60, on top 18 (six threads);
       stopped at detailed routing
     - 190
     - -
     - -
     - -
     - -
     - -
   * - top 21
     - counter select kept out of the bus region, on top 18 (four threads)
     - 23
     - -0.2
     - +14.6
     - 37.9
     - 12,893
     - 13.36
   * - -
     - reserve 20% on M2 and M3, full route after the repairs: detailed
       placement failed (DPL-0036), the bus region 1.5 um wide
     - -
     - -
     - -
     - -
     - -
     - -
   * - top 23
     - bus region at least 4 um (six threads)
     - 17
     - +49.0
     - +14.6
     - 83.0
     - 11,840
     - 13.82
   * - -
     - power recovery at global route: the flow's helper stopped on a power
       report that needs a corner named (STA-0103)
     - -
     - -
     - -
     - -
     - -
     - -
   * - top 25
     - M5 straps every 10.8 um, off the column at x 195.8 um
     - 2
     - +43.9
     - +14.3
     - 38.1
     - 10,879
     - 13.46
   * - -
     - power recovery in the hook: recovered nothing, stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - top 27
     - setup margin 30 ps at every stage, slack beyond it spent on power
     - 11
     - +32.1
     - +14.4
     - 84.8
     - 11,905
     - 13.52
   * - top 28
     - hold margin 5 ps before routing, on top 25; the clock ECO still
       repairs hold to 10 ps on extracted wires
     - 5
     - +45.6
     - +11.5
     - 41.1
     - 9,600
     - 13.58

Release 1.0's RTL through the same scripts
------------------------------------------

``make check-rtl10`` builds release 1.0's RTL (its slave and counter select,
restored by the patches in flow/iq_top) through the committed scripts in a
build folder of its own, and times both levels flat on the flow's extraction
(the top's and the slice's 6_final.spef at both corners). It ran with eight
threads on the scripts of commit f01bf29 and again on those of 0b131d1,
release 1.1's, with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Flat setup, functional
     - +58.8 ps
     - +288.6 ps
   * - Flat hold, functional
     - +13.1 ps
     - +8.4 ps
   * - Flat setup, scan shift
     - +170.1 ps
     - +592.4 ps
   * - Flat hold, scan shift
     - +13.1 ps
     - +8.4 ps
   * - Flat clock skew over all flops of both levels (limit 100 ps)
     - 42.2 ps
     - 25.6 ps
   * - Insertion, ``clk`` to any flop (limit 595 ps)
     - 370.6 ps
     -

Its flow ended with setup +47.4 ps and hold +14.8 ps with both corners
loaded, a spread of 31.9 ps over the top's flops, and 7 tracks of overflow
before detailed routing. Its netlist comes from a synthesis of its own, of
34,851 cells against release 1.1's 34,911 (the synthesis log's counts).

Release layout
--------------

The first release run of top 25 failed one item of the sign-off command's
``electrical`` check: ``scan_out[40]`` met logic with no buffer between,
since the last flop of chain 40 also drives logic and the chains are
stitched again after the ports are buffered. The clock ECO's stage now
buffers each output port that shares its net with logic. Top 29 is top 25
with that buffer, and the layout of release 1.1: its scripts are the
committed ones, and ``make top-final`` rebuilds it exactly (setup +43.9 ps,
hold +14.3 ps, spread 38.1 ps, 2 tracks of overflow, as top 25). Against top
13, the same RTL through release 1.0's scripts, it keeps 10,880 repair
buffers in place of 42,409.

.. list-table:: Cells that each stage inserted, top 25 (top 29 adds one port buffer)
   :header-rows: 1

   * - Stage
     - Port buffers
     - Buffers
     - Hold buffers
     - Clock buffers
     - Removed
   * - global placement (timing-driven)
     - 1,407
     - 6,050
     - 0
     - 0
     - 142
   * - placement repair
     - 0
     - 44
     - 0
     - 0
     - 198
   * - clock tree, with the shift links stitched again
     - 0
     - 0
     - 1,924
     - 450
     - 8
   * - global route
     - 29
     - 99
     - 1,204
     - 0
     - 895
   * - detailed route and clock ECO
     - 0
     - 0
     - 249
     - 2
     - 0
   * - kept in the final layout
     - 1,436
     - 6,066
     - 3,377
     - 452
     -

Two targets stay missed after three attempts each:

- Global routing ends with 2 tracks of overflow, not none. One gcell edge
  is at slice 6's clock pin, where the tree's spacing rule on the net into
  the slice needs more than the gcell's 3 tracks; the other lies in the
  middle of the spine, where two gated-clock roots that carry the same rule
  cross 16 signal nets. The attempts: the crosstalk repairs off with the
  shift links by leaf (top 15, 2,091 tracks), the counter select by slice
  with a smaller reserve (top 18, 153), and the select out of the bus
  region with fewer M5 straps and a full route after the repairs (top 25,
  2). Taking the rule off the lower clock levels was reviewed and withdrawn
  (design review, row 33). Detailed routing finishes with no violation.
- The top's own virus power at TT is 13.46 mW, 0.06 mW over the 13.4 mW
  target (14.9% under release 1.0, not 15%). The attempts: the causes above
  (top 25, 13.46 mW), setup slack given back as power (top 27, 13.52 mW)
  and a smaller hold margin before routing (top 28, 13.58 mW). Power
  recovery at global route could not run in the flow's helper and recovered
  nothing from the hook. Layouts with the same causes removed spread from
  13.36 mW (top 21, which missed setup) to 13.82 mW (top 23) with placement
  alone; what is left is mostly the switching of the wakeup buses and the
  crossbar along the spine, and the clock.

Release 1.1's run of commit 0b131d1 (``make signoff SIGNOFF_FLAGS=--release``)
gave SIGNOFF PASS at both levels on top 29: setup +49.4 ps and hold +14.2 ps
at sign-off, +49.8 ps and +9.0 ps flat over both levels, 358.3 ps of
insertion and 45.8 ps of flat skew at SS (33.8 ps at FF), the top's own power
13.46 mW at TT and 17.58 mW at FF, and a worst drop sum of 0.981% at TT and
1.065% at FF.

Electromigration on the power grid is not judged by any run (design review,
row 32).
