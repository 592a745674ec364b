900 MHz grade
=============

The 900 MHz grade is the block at a 1,111 ps ``clk`` with the 850 MHz
grade's RTL, outlines and floorplan (specification, Speed grades). It is
built by ``make GRADE=900`` into build folders and sign-off configurations
of its own, named ``*_900``. This record gives the measurements that came
before any fix, the grade's own layouts and their sign-off, the difference
between the router's timer and sign-off, and the one item that stays open.

Release 1.2's netlists at 1,111 ps
----------------------------------

Release 1.2's slice and top netlists, synthesized at 1,176 ps, were taken
through the grade's constraints to placement, global route and, for the
slice, to the end of the flow (``make GRADE=900 SLICE_NETLIST_FROM=...``,
``TOP_NETLIST_FROM=...`` into build/measure, then ``slice-classes`` and
``top-classes``). The tables list the endpoints under a slack limit at SS in
functional mode, by path class. No endpoint failed at any stage of either
level, and no scan shift path came near its limit.

.. list-table:: Slice, release 1.2's netlist (the flow's timer)
   :header-rows: 1

   * - Class
     - Placement, under 100 ps
     - Global route, under 30 ps
     - Routed, under 30 ps
   * - Own-slice loop
     - 47, worst +76.3 ps
     - 0
     - 0
   * - Cross-slice wakeup
     - 611, worst +57.8 ps
     - 0
     - 0
   * - Dispatch
     - 40, worst +78.9 ps
     - 0
     - 18, worst +27.7 ps
   * - Kill and masks
     - 41, worst +63.5 ps
     - 1, +29.8 ps
     - 10, worst +27.4 ps
   * - Ports (outputs)
     - 111, worst +50.4 ps
     - 10, worst +16.8 ps
     - 14, worst +19.8 ps
   * - Scan shift
     - 0
     - 0
     - 0

.. list-table:: Top, release 1.2's netlist and slice views (the flow's timer)
   :header-rows: 1

   * - Class
     - Placement, under 60 ps
     - Global route, under 60 ps
   * - Ports (rename lanes into the lane FIFOs)
     - 0 (worst of the level +87.0 ps)
     - 971, worst +15.0 ps (``rn0_data[64]``)
   * - Cross-slice wakeup (slice pin to slice pin)
     - 0
     - 29, worst +46.3 ps
   * - Dispatch
     - 0
     - 53, worst +47.1 ps
   * - Kill and masks
     - 0
     - 2, worst +39.3 ps
   * - Scan shift
     - 0
     - 0

The repair at placement reaches the new period on the old netlist: the
placement figures are with ideal clocks, and the global route figures
with the built tree and the router's wire estimate. The 65 ps that the
period loses shows as a shift of each class towards the repair's 20 ps
setup margin at the slice, not as failing paths. Since no class failed,
no fix was aimed at a class; the grade's own build synthesizes at its
period, which is the cheapest step of the issue's order (threshold
voltage), because synthesis then puts SLVT where the loop needs it.

The grade's layouts
-------------------

``make GRADE=900`` synthesizes each level at 1,111 ps and lays it out with
the 850 MHz grade's settings and the grade's constraints. Slice 900-1 and
top 900-1 are the first such layouts. A second build from the same commit
range, after the review's changes to the constraints' text (rows 60 and 61),
gave the same netlists and final DEFs byte for byte (slice
13b96e3d..., top 7163f405...).

.. list-table:: Slice 900-1 against slice 11 (release 1.2)
   :header-rows: 1

   * - Figure
     - Slice 11, 850 MHz
     - Slice 900-1, 900 MHz
   * - Synthesized cells
     - 21,086
     - 21,225
   * - Placed cells
     - 25,234
     - 25,227
   * - SLVT share of the placed cells (``top-check``)
     - 8.1%
     - 13.9%
   * - Setup at SS, sign-off
     - +26.8 ps
     - +24.5 ps
   * - Hold at FF, sign-off
     - +9.0 ps
     - +9.7 ps
   * - Port registers from their mean
     - 5.4 ps
     - 12.0 ps
   * - Clock slew, TT
     - 26.0 ps
     - 30.9 ps
   * - Virus power, TT
     - 5.57 mW
     - 5.87 mW
   * - Static drop, TT
     - 0.131% VDD, 0.137% VSS
     - 0.162% VDD, 0.153% VSS

Over the whole block, with eight slices and the LVT top, SLVT is 11.1% of
the placed cells (6.5% at 850 MHz). The slice passes every sign-off check
but those of the bus run below (run record ``iq_slice_900`` in
runs/signoff.csv).

The router's timer against sign-off
-----------------------------------

On slice 900-1 the flow's last timing report reads +14.6 ps where sign-off
reads +24.5 ps. The worst paths on both sides are the kill mask inputs into
the slice's edge registers, counted from the mean clock arrival at the
slice's registers. The slice's class report was run again with one change
at a time (``make GRADE=900 slice-classes SLICE_STAGE=6_final`` with
``CLASS_CORNERS`` and ``CLASS_SPEF``). On ``kill_mask[8]``:

.. list-table::
   :header-rows: 1

   * - Session
     - Slack
     - Step
   * - The flow's session: slow and fast corners loaded, the flow's extraction
     - +15.5 ps
     -
   * - Slow corner alone, the flow's extraction
     - +28.3 ps
     - +12.8 ps, the corners loaded
   * - Slow corner alone, sign-off's extraction
     - +27.6 ps
     - -0.7 ps, the extraction
   * - Sign-off
     - +24.5 ps
     - -3.1 ps, the reference register
   * - Sign-off, the worst path of the slice
     - +24.5 ps
     -

The full path in the last session equals sign-off's cell for cell and wire
for wire, except for the register from which the port budget counts:
``g_entry[12].u_entry.count1[0]`` at 177.6 ps here and
``g_entry[4].u_entry.replayed`` at 180.7 ps in sign-off, which also drives
its clock port with the set driver at a different input slew (11.1 ps
against 15.0 ps at the port). So the flow's own two-corner figure is about
10 ps pessimistic on port paths, because the mean arrival mixes the fast
corner's clock latency into the slow corner's, and a one-corner session on
sign-off's extraction agrees with sign-off within 3.1 ps. The repair's
margin (20 ps at the slice, 30 ps in the top's clock ECO) covers both.

On top 900-1 the flow's two-corner session reads +33.9 ps and a one-corner
session on the flow's extraction +45.3 ps, on the same path that binds at
sign-off (``rn1_data[64]`` into ``g_lane[1].u_fifo.g_word[0].state_q[20]``,
+43.1 ps). The flat check times the same path at +43.1 ps, since it counts
the budgets from the same top register. Internal classes (cross-slice
wakeup +45.6 ps, dispatch +52.3 ps) read the same in both sessions.

Release 1.2's top read +44.5 ps flat against +37.7 ps at sign-off. Sign-off's
worst path there was a cross-slice wakeup path, ``u_slice1`` to
``u_slice7`` (``wk_out_vector[8]`` to ``wk_in_vector[24]``), timed through
the slices' timing views: the view gives the launch as one arc from the
slice's clock pin (260.5 ps) and the capture as one setup arc (396.8 ps).
The flat run of the same layout times that path through the slices'
netlists to ``u_slice7/g_entry[12].u_entry.vector0[14]`` at +44.9 ps. So the
6.8 ps are the views' pessimism on the cross-slice wakeup class, which the
flat check measures; on top 900-1 the worst class is a port path, which
both time alike.

In scan shift the top's worst path is a clock crossing inside the top,
``u_counter_bridge.index_q[2]`` to ``u_counter_bridge.data_q[18]`` under
the 1,111 ps ``set_max_delay``: +77.2 ps at sign-off and +68.3 ps flat on
top 900-1 (release 1.2: +116.9 and +116.3 ps). Both sessions read the same
netlist and sign-off's extraction, and every stage of the path agrees within
0.1 ps but one: the ``OA332x2`` gate ``_44418_`` behind the 64-load net of
``rebuffer11368`` takes 132.2 ps in the flat session (laypnr) and 123.5 ps
in sign-off, with the same load and input slew. So 8.7 of the 8.9 ps are
the two timers' delay calculation on that stage, and the flat check is the
pessimistic one.

The bus run at 1,111 ps
-----------------------

The locked testbench's bus run fails at 1,111 ps at both levels, on the
RTL and on every netlist, with the same three errors::

    ERROR cycle 70870: no aimed read of counter 3 met a pending carry out of byte 2
    ERROR cycle 70870: no aimed read of counter 17 met a pending carry out of byte 2
    ERROR cycle 70870: no aimed read of counter 23 met a pending carry out of byte 2
    cycle 70870: lag learned at 97 phases with 0 conflicts, offsets of the issue, kill and replay counters 0, 0 and 0

The run aims reads of the counters at the cycles in which a carry out of a
byte is still pending, so that a read meets the carry. It learns, for each
phase of an ``hclk`` edge against ``clk``, how many cycles a read takes to
reach the counter, and aims only from phases whose lag it knows. At
1,176 ps against 2,000 ps the two clocks have 147 phases, of which the
850 MHz run learns 124, and its least count of reads that met a second-byte
carry is 1. At 1,111 ps against 2,000 ps the clocks have 1,111 phases, of
which the run learns about 100, so some counters' single carry out of the
second byte comes at no edge that the bench can aim from. Nothing in the
RTL's reply is wrong: every read matched the model, no phase gave two lags,
and the counters of every kind take their values at offset 0.

Release 1.3.1 corrects this count. The simulators round each half period
to 1 ps, so the run at 1.111 ns has a 1,112 ps clock, which has 139 phases
against 2,000 ps, and the run learned 97 to 116 of them. The cause holds: the
bench needed nearly every phase in its table. Release 1.3.1 repairs the aim
and the bus run passes at 1.111 ns (Testbench: counter carry reads at any
clock ratio).

Three runs of the bench's own options, made to find the cause and not to
replace the run, all fail the same check:

.. list-table::
   :header-rows: 1

   * - Run
     - Counters with no aimed read at a second-byte carry
   * - ``+test=bus``, seeds 1, 2, 3, 5 and 7
     - 3, 17, 23
   * - ``+test=bus``, seeds 4 and 6
     - 21
   * - ``+test=bus +carry_target=131584`` (two second-byte carries a counter, 42 s)
     - 3

The testbench is locked, so the run stays as it is and fails. Its items
stand in tb/pending under the locked list's wildcard: the bus run, the same
run on the netlists (gatesim), and coverage and mutants, which a failing run
stops. With these rows the grade's sign-off runs end SIGNOFF OPEN at best,
not PASS, and cannot pass with ``--release`` until the bench can aim at
this clock ratio. The slice's first whole run came before the rows and
ended FAIL on the same items; its second, with the rows, ends SIGNOFF OPEN
(24 passed; open: bench, coverage, mutants, gatesim). The top's whole run
had the rows of its own items, and failed only ``levels``, because the
slice's run of that time had failed; ``levels`` judged again against the
slice's OPEN run is OPEN.
The counters and their byte carries are proved at full width by induction,
independent of the clocks (Counter carry proof), and the 850 MHz grade's bus
run passes on the same RTL.

Top 900-1
---------

The top synthesized at 1,111 ps with the 900 MHz slice's views gives
34,925 cells (35,207 at 850 MHz) and needs no SLVT. Its flow and sign-off
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 33, 850 MHz
     - Top 900-1, 900 MHz
   * - Setup at SS, sign-off and flat
     - +37.7 ps, +44.5 ps
     - +43.1 ps, +43.1 ps
   * - Hold at FF, sign-off and flat
     - +12.9 ps, +9.0 ps
     - +13.3 ps, +9.7 ps
   * - Port registers from their mean
     - 31.4 ps
     - 21.1 ps
   * - Flat insertion, flat skew at SS and FF
     - 375.1 ps, 54.3 ps, 36.5 ps
     - 367.5 ps, 54.0 ps, 30.9 ps
   * - Repair buffers kept (port, signal, hold); clock buffers
     - 10,840 (1,439, 6,066, 3,335); 525
     - 11,171 (1,444, 6,015, 3,712); 569
   * - Placed top cells, sign-off
     - 47,060
     - 47,574
   * - Global-route overflow (final congestion report)
     - 5 tracks
     - 6 tracks
   * - Block virus power at TT, the top's own
     - 58.09 mW, 13.54 mW
     - 61.53 mW, 14.61 mW
   * - Static drop at TT, VDD and VSS; worst sum at a slice
     - 0.886%, 1.030%; 0.982%
     - 1.011%, 1.016%; 1.058%

``make GRADE=900 pictures`` writes the layout picture
(doc/images/iq_top_900.png) and the congestion maps at the first and the
final global route (doc/images/congestion_top_900_first.png and
congestion_top_900_final.png, 2 and 6 tracks over).

The whole run of top 900-1 counted the slices at 0 mW: it takes a slice's
power only from a slice run that passed or is open, and slice 900-1's first
run had failed the bus run (its tb/pending rows came after it).
``check-ir-sum`` on that run reads 0 mW at each slice and fails for that
reason alone. ``make GRADE=900 signoff-power-typical`` repeats the top's
power and drop with each slice at slice 900-1's 5.87 mW, and the figures
above come from that run. After the slice's second run, which is open, a
run of the top's ``levels``, ``power`` and ``ir`` checks alone counted each
slice with its 5.865 mW and gave the same 61.53 mW, with ``levels`` OPEN.

The clock-gate move
-------------------

The clock tree's post-tree step moves each clock gate that stands over
15 um from the buffer it drives to beside that buffer (review row 38). On
top 900-1 it moved two lane FIFO gates, by 16.2 and 18.8 um. Top 900-2 is
the same netlist laid out with the move off (``CLOCK_GATE_REACH=100000``):

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Top 900-1, with the move
     - Top 900-2, without
   * - Port registers from their mean
     - 21.1 ps
     - 39.7 ps
   * - Setup at SS
     - +43.1 ps
     - +33.4 ps
   * - Hold
     - +13.3 ps
     - +13.9 ps

Both stay under the grade's 55.55 ps. Without the move the layout has
18.6 ps more port skew and 9.7 ps less setup; repair varies between layouts
that differ in the tree, so not all of that need be the two gates, and
which registers set the port skew in each layout was not traced. The move
stays: it closed the 850 MHz top's port skew
(top 30, 61.2 ps, against top 33) and holds the 900 MHz top's at 21.1 ps.
Placing the gates by their delay before the tree, which would retire the
move, was not tried in this release.

The grade's own checks
----------------------

``make GRADE=900`` ran each project check on slice 900-1 and top 900-1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-slice``, ``check-scan-top``
     - pass, 4 and 41 chains
   * - ``top-check``
     - pass, 28 items
   * - ``check-flat``, ``check-clock`` (562 ps)
     - pass: setup +43.1 ps, hold +9.7 ps; insertion 367.5 ps, skew 54.0 ps
       at SS and 30.9 ps at FF
   * - ``check-xprop``, the RTL and the 900 MHz slice's netlist
     - pass (its bench runs at 1.176 ns at both grades; it has no delays)
   * - ``bench-four-state`` at 1.111 ns
     - fails: 10 of 11 runs pass, and the bus run fails as at sign-off
   * - ``check-bench-fault`` at 1.111 ns
     - fails: 31 of 33 faulted copies fail as they must; the stale clear
       after an ERROR (``check-bench-stale-clear-fault``) and the core reset
       seen at three ``hclk`` edges (``check-bench-reset-edges-fault``) pass
       the bench at this clock ratio
   * - ``bench-carry-lag-fault``
     - pass
   * - ``bench-carry-mutant``
     - not run: it takes the top's mutant draw, which the failing bus run
       stops
   * - ``check-ir-sum`` on the whole run, and with the slice's power
     - fails on the whole run (0 mW slices, above); passes with the slice's power, worst sum 1.058% at ``u_slice4`` on VDD, 1.322% at 1.25 times
   * - ``check-handoff-sdc`` and its fault case
     - pass at each level and corner and flat (slack equal to the project's constraints within 0.01 ps at each level); the fault case fails on the three bad inputs as it must
   * - ``signoff-power-fast``
     - pass: the block draws 80.35 mW at FF (each slice 7.66 mW); drop 1.096% VDD and 1.097% VSS at the top, 0.177% in the slice; worst sum 1.144% at ``u_slice4``, 1.430% at 1.25 times

