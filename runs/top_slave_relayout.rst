Top layout with the held-transfer slave
=======================================

The bus slave of release 1.2 holds a transfer that it takes in the last two
edges of its synchronized fabric reset (design review, row 35). The change
adds 14 flops and their multiplexers to the slave, but synthesis of the flat
top moves cells throughout the netlist: 35,215 cells against 34,911, with
4,687 registers against 4,673. Each layout below starts from that netlist.
The slice is unchanged.

Top 30: release 1.1's scripts
-----------------------------

The layout routed clean with 6 tracks of global-route overflow and flow
slack of +29.2 ps setup and +13.2 ps hold. A sign-off run of slack,
electrical, power, ir, routing and clocks failed one item::

    port_skew/func/SS/clk: 0.061223 ns (at most 0.0588),
    g_lane[5].u_fifo.g_word[1].fixed_q[44]$_DFF_P_/CLK at 0.3804, mean 0.3192;
    16 of 2981 port registers over

The flow's clock report showed the lane FIFOs' latest register at 395.2 ps
after the tree, against 363.8 ps in top 29. All six leaves under the clock
gate of lane 5's word 1 were late together. Global placement had left that
gate 24.4 um from the one buffer it drives, and the tree builder put that
buffer by the registers. The gate is an x1 cell, which the repairs may not
size (the project's list of cells that repairs may not use names every
clock gate), so its own wire made the subtree late. In top 29 no gate stood more
than 11.7 um from its buffer.

The clock ECO then sized up the buffers of 37 late leaves, and the latest
register went from 393.7 to 409.1 ps. A larger leaf buffer loads the net
above it, which feeds the other leaves of the same gate, so every one of
them got later. The ECO's notes already said this of a second round.

Top 31 to 33: the fixes
-----------------------

Top 31 moves each clock gate that stands more than 15 um from the buffer it
drives next to that buffer, after the tree and before the timing repair.
Only lane 5's gate moved, and the latest register after the tree fell to
377.5 ps. The ECO's leaf sizing still took it from 371.9 to 391.9 ps after
routing.

Top 32 sized a late leaf only where some leaf under the same parent net was
not late. Leaves beside such a sized leaf got later instead, and the latest
register reached 385.0 ps. So sizing a leaf helps none of its siblings.

Top 33 leaves late leaves as they are, and the ECO moves only early ones.
Nothing was early or moved, and the latest register stayed at 371.9 ps. The
ECO reports 30 late leaves, 360.0 to 371.4 ps against a window of 339.9 ±
20 ps, and changes none of them. They make up whole gated subtrees of lanes
4 to 7, whose gates stand within 2 um of their buffers. Their lateness comes
from the tree above the gates: lane 6's gates get their clock at 249.3 ps,
against 232 to 236 ps for top 29's latest lane gates. The latest port
register is now ``g_lane[6].u_fifo.g_word[0].fixed_q[42]``, 31.4 ps after
the mean at sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 29 (release 1.1)
     - Top 30
     - Top 33
   * - Synthesized cells
     - 34,911
     - 35,215
     - 35,215
   * - Lane FIFO latest clock, after the tree, flow (ps)
     - 363.8
     - 395.2
     - 377.5
   * - Spread over the top's registers and the slices' clock pins after
       the ECO, flow (ps)
     - 38.1
     - 86.1
     - 50.6
   * - Global-route overflow (tracks)
     - 2
     - 6
     - 5
   * - Setup, hold at sign-off (ps)
     - +49.4, +14.2
     - +36.5, +13.0
     - +37.7, +12.9
   * - Port skew at SS, sign-off (ps, limit 58.8)
     - 19.6
     - 61.2, fails
     - 31.4
   * - Clock slew at TT, sign-off (ps)
     - 32.1
     - 26.4
     - 26.6
   * - Block power, virus, TT (mW)
     - 58.01
     - 58.33
     - 58.09
   * - Top's own power, TT (mW, target 13.4)
     - 13.46
     - 13.78
     - 13.55
   * - Top drop, VDD and VSS, TT
     - 0.904%, 1.021%
     - 0.886%, 1.013%
     - 0.886%, 1.030%

Sign-off figures of tops 30 and 33 come from partial runs of the sign-off
command (slack, electrical, power, ir, routing and clocks, and placement for
top 33) on each layout, with the top's synthesis, DEF and GDS given by
``-D``. DRC, LVS, equivalence and the rest did not run on them. In shift
mode at SS the worst setup slack is +116.9 ps in top 33, against +157.8 ps in
top 29, on the counter bridge's path from ``index_q`` to ``data_q``. The own power is the block's less
eight times the slice's 5.568 mW. Release 1.2's figures come from its
release run (commit b04726e), which rebuilt top 33 from the committed files
with the same final DEF: sign-off PASS, setup +37.7 ps, hold +12.9 ps, port
skew 31.4 ps and 58.09 mW, which with the slice's 5.5685 mW leaves 13.54 mW
of the top's own. A first release run of b04726e passed sign-off at both
levels and was cut off by a machine stop during the project's own checks;
the release run of record then ran on a new machine from an empty build
folder, and its top's final DEF has the same SHA-256 (b9a9b764...) as top 33's.

Release 1.0's RTL through the scripts of top 33 (``make check-rtl10``, run
beside the release run) gives the same clock as under release 1.1's
scripts: insertion 370.6 ps, flat skew 42.2 ps at SS and 25.6 ps at FF. Flat
setup is +47.5 ps and hold +21.5 ps at SS (release 1.1: +58.8 ps and
+13.1 ps), hold +8.4 ps at FF, and scan-shift setup +170.1 ps at SS, as
before. The port paths moved because the flat check now counts the budgets
from the top's own registers, whose mean arrival at SS is 330.9 ps against
319.9 ps over both levels (runs/handoff_corners.rst).

Release 1.1's RTL through the scripts of top 33 gives a final DEF identical
to top 29's (the same SHA-256), since no gate of that netlist stands more
than 15 um from its buffer and no leaf of it is late. So the two changes act
only where the cause appears.

A review of the two changes, after top 33 had run, found no fault in them
and four weaknesses (design review, row 38): the 15 um reach is a distance,
not the gate's delay, and counter 19's gate stood 14.7 um off in top 30; the
gate moves after the tree builder has balanced the tree; the late leaves
now get no action at all; and a gate in a counter's placement region would
be moved outside it. The move step now reports each gate that it leaves in
place and why, and a layout with that step gave the same final DEF as top
33.

What this leaves open: the global-route overflow is 5 tracks, not 2, and the
top's own power 13.54 mW in the release run, not 13.46, against targets of 0 and 13.4 mW. Both
move with placement alone (Perch-IQ area and power of the top, release 1.1's
spread of 13.36 to 13.82 mW), and neither was worked on further here.
