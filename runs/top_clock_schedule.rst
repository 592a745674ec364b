Top: the clock schedule and the routed clock ECO
================================================

The top's tree is built by the tree builder with a 40 ps limit, and on its
own estimate it puts every register of both levels within 30 ps (338.3 to
368.0 ps at SS). After detailed routing the flow's extraction found the top's
registers spread from 315.7 to 442.2 ps, and the sign-off extraction of the
same kind of layout gave 125.9 ps of skew (top first sign-off). The spread is
made by routing, not by the tree's topology.

Cause
-----

The late registers sit behind clock nets whose routed wire is far slower than
the builder's estimate. Two examples from the rebuilt first layout, with the
flow's extraction at SS:

.. code-block:: text

   clkbuf_6_4__f_clk     BUFx12f, 13 loads, 51.6 fF   out 304.6  far load 354.0   (49.5 ps of wire)
   clkbuf_0__05010_      BUFx8, 4 loads, 163 um       out 282.6  far load 349.1   (66.5 ps of wire)

The first feeds the report filter, the second a lane FIFO word's gated
subtree, whose flip-flops the placer spreads over 108 um of the spine. The
builder prices trunk wires on the layers of the clock's layer range, while
the router takes M2 and M3 into the pins and detours in the crowded spine.
The early registers are the counters' gated branches, which the builder
balanced short (316 ps).

Runs
----

All figures are from the flow's own extraction at SS, with the slices'
flip-flops counted at their clock pin plus the insertion in their timing
view. Setup is the worst slack in a session with the slow corner alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Spread of all ``clk`` flip-flops
     - Setup
   * - top 6 rebuilt
     - none
     - 126.5 ps (315.7 to 442.2)
     - +14.4 ps
   * - trunk rule, 4 threads
     - trunk nets at double width and spacing, clock trunks on M5 to M7
     - 84.0 ps
     - -1.1 ps
   * - trunk rule, 8 threads
     - the same settings from a new placement
     - 99.5 ps
     - -151 ps, wakeup bus from ``u_slice0`` to ``u_slice6``
   * - trunks on M5
     - clock trunks on M5 to M7 without the rule
     - 138.1 ps
     - -23.5 ps
   * - ECO, first form
     - late leaves fed from the nearest earlier trunk net
     - grew each round, to 232 ps
     - not judged
   * - ECO on top 6 rebuilt
     - slow clock nets sized and widened in two rounds, then early leaves
       delayed and late leaves sized in two rounds
     - 80.9 ps after the wire rounds, 74.0 after one leaf round, 98.9 after
       two
     - +11.8 ps

The trunk rule took M5 to M7 tracks that the wakeup buses and the D1 wires
need across the spine, and the loss changed from run to run with the
placement; the flow dropped it. Feeding a late leaf from another net loaded
that net and made its other leaves later, so the second form of the ECO only
sizes and delays. A second leaf round made the spread worse for the same
reason, so the flow runs one.

Fix
---

The flow keeps the builder's tree and adds a scripted ECO after detailed
routing (``flow/scripts/top_clock_eco.tcl``, run as the hook after detailed
routing). On extracted wires it gives each clock net whose wire takes over
20 ps a larger driver and double width (up to three rounds), delays leaves
more than 20 ps before the median of the top's registers with BUFx2 cells,
sizes up the drivers of leaves more than 20 ps after it, and then repairs
setup and hold on the moved clocks, routing each change incrementally. The
schedule that it holds is in the specification (Clocking).

Result
------

Run top 11 is the flow with the ECO from synthesis to GDS. The ECO took the
flow's figure from 126.6 ps to 76.6 ps:

.. code-block:: text

   top_clock_eco: window 350.214661 +- 20 ps
   top_clock_eco: 4 slow clock nets widened, 7 nets routed again
     all               4621    316.1             402.6  spread 86.5
   top_clock_eco: 2 slow clock nets widened, 4 nets routed again
     all               4621    316.1             397.0  spread 80.9
   top_clock_eco: 2 slow clock nets widened, 3 nets routed again
     all               4621    316.1             409.8  spread 93.7
   top_clock_eco: 40 sized up, 14 delay buffers, 76 nets routed again
     all               4621    330.1             405.5  spread 75.4
   clock groups: repaired
     all               4621    329.4             406.1  spread 76.6

Its first sign-off run passed every check but one: the clocks check failed
on the pending row of the port skew, under which nothing failed any more,
and the row was removed. The project's flat check and the sign-off run on
the same layout gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - top 6
     - top 11
   * - Skew over all flip-flops, flat, SS
     - 100 ps
     - 125.9 ps
     - 74.9 ps
   * - Skew over all flip-flops, flat, FF
     - 100 ps
     - 94.9 ps
     - 68.9 ps
   * - Insertion, flat, SS
     - 595 ps
     - 444.7 ps
     - 407.1 ps
   * - Port registers from their mean, SS, TT, FF
     - 58.8 ps
     - 81.5, 73.8, 69.3 ps
     - 38.8, 39.3, 40.1 ps
   * - Setup, func SS, sign-off and flat
     - 0
     - +19.1, +25.3 ps
     - +31.0, +36.6 ps
   * - Hold, func FF, sign-off and flat
     - 0
     - +8.8, +4.7 ps
     - +9.6, +9.0 ps

What was not checked: the ECO's own slack figures come from a session with
both corners loaded, which places the port budgets' reference register up to
20 ps off the slow corner's mean; the flow therefore repairs with a 30 ps
setup margin, and only the sign-off run and the project's flat run judge the
result.
