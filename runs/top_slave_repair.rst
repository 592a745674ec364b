Top 12: the counter slave's repair in a rebuilt layout
======================================================

Run ``reset_write`` found a fault in the counter slave of release 1.0 (runs,
mutants, Core reset and counter requests). The repair is one branch of the
slave's state machine: a write whose data phase meets a core reset ends with
ERROR and starts no clear. With it, every bench run passes in both
simulators and the handshake proof holds at two ``hclk`` edges of core reset.
Top 12 is the top's flow from synthesis to GDS with that RTL, unchanged
settings and the slices of run slice 11.

Result
------

Synthesis mapped the whole top anew, not only the slave: 34,994 cells
against 34,843, with a different mix of cells in every module. Placement
and routing then differed throughout. Global routing left more overflow in
the spine than in top 11, and the clock nets of the lane FIFO words detoured
there:

.. list-table::
   :header-rows: 1

   * - Figure, flow extraction at SS
     - top 11
     - top 12
   * - Global route, overflow left after the incremental passes
     - 5,576
     - 8,278
   * - Clock nets with over 20 ps of wire after routing
     - 4
     - 28
   * - Spread of all ``clk`` flip-flops after routing
     - 126.6 ps
     - 140.0 ps
   * - Spread after the clock ECO
     - 76.6 ps
     - 133.0 ps
   * - Lane FIFO group, mean and latest arrival
     - 351.8, 442.0 ps (routed)
     - 380.6, 471.9 ps (after the ECO)
   * - Setup after the ECO's repair, both corners loaded
     - +28.7 ps
     - -92.4 ps

The ECO's wire rounds took top 12's spread from 140.0 to 129.4, 156.4 and
146.7 ps: widening and sizing one round's slow nets sent the next round's
incremental routes round them. The leaf round ended at 132.6 ps, over the
100 ps limit, so top 12 was not taken to sign-off.

.. code-block:: text

   top_clock_eco: 28 slow clock nets widened, 54 nets routed again
     all               4621    335.9             465.3  spread 129.4
   top_clock_eco: 19 slow clock nets widened, 38 nets routed again
     all               4621    336.4             492.7  spread 156.4
   top_clock_eco: 68 sized up, 17 delay buffers, 126 nets routed again
     all               4621    338.9             471.5  spread 132.6
   worst slack max -92.37

Decision
--------

The release layouts of top 11 and slice 11 stay, and the repair is held as a
patch (eco/iq_ahb_slave_write_reset.patch) with the checks that show it
(``make check-eco-bench``, ``make check-formal-counter-handshake-eco``).
The fault stays open in signoff/pending. Because a new synthesis moves the
whole top, the repair is to go in as a routed ECO on top 11's database. By
reading, not by proof, the repaired machine equals the old one fed a state
whose bit 0 is set in the write-data state while the core side is in reset:
the old machine then takes its clear-wait branch, which ends the transfer
with ERROR exactly as the repair does.

ECO trial
---------

``make top-slave-eco`` runs flow/scripts/slave_eco.tcl as a flow variant on
top 11's routed database. It adds two inverters and an OA31 cell that
compute the complement of that bit, QN0 & (QN2 | Q1 | ``core_ready_q``),
moves the four functional loads of ``state_q[0]`` to it and leaves the scan
input of the next flop on the flop. The new cells were placed 5.2 um from
the flop with every other cell held, and the touched nets were routed again
with no violation, in 8 s:

.. code-block:: text

   slave_eco: u_ahb_slave.start_clear$_DFFE_PP_/SI stays on the flop
   slave_eco: 4 functional loads of state_q[0]
   [INFO DRT-0199]   Number of violations = 0.
   u_ahb_slave.ahb_hrdata[16]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L) 1995.67  527.84 1467.83 (MET)
   u_ahb_slave.state_q[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   45.95  102.37   56.42 (MET)

The slack is from the router's estimate at the slow corner. The trial stops
at the routed database. Not written or run yet: fill, the final report and
GDS of the variant, a synthesized netlist of the repaired RTL for the
equivalence check, a proof that the edited netlist equals the repaired RTL,
and a sign-off configuration of the ECO with a [frozen] table.
