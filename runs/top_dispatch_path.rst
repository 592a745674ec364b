Top placement: the D1 compare and the lane FIFO region
======================================================

The first placements of the top used a placeholder slice abstract of the
planned size. With the lane FIFOs held in a region at the middle of the
spine, with the steering and the allocator, the top missed by 245 ps: the
wakeup buses of the far slices ran into the middle, through the D1 compare
of the lane heads, and back out through the crossbar to another slice's
dispatch register. Without the region the miss was 81 ps on the same kind of
path (``u_slice7`` wakeup tag, about 180 um to the middle, crossbar, about
180 um to ``u_slice3``'s dispatch data).

Two changes followed. The lane FIFOs have no region, so the placer spreads
each lane's words along the spine. And the crossbar now carries each lane
head as it stands; the slice holds a copy of the eight buses and masks of
D1 and applies them to its dispatch register in D2, ahead of D2's own
(Perch-IQ specification, Dispatch). The result at the ports is unchanged,
which the testbench's cycle-by-cycle comparison confirmed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS, placed
     - TNS
   * - FIFOs at the middle, compare in D1
     - -245 ps
     - not recorded
   * - FIFOs spread, compare in D1
     - -81 ps
     - not recorded
   * - FIFOs spread, first real slice abstract (110.16 by 55.08 um), 36 um spine
     - +66 ps
     - 0

The last row has ideal clocks and estimated wires. Its log does not say
which of the two RTL versions it was synthesized from, so it is not taken as
evidence for the compare move; the routed top with the moved compare gave
+16.3 ps of flat setup at func SS (top first sign-off).
