Top 12: the counter slave's repair in a rebuilt layout
======================================================

Release 1.1 has the repair in its RTL. The files and make targets named
below (eco/, ``make top-slave-eco``, ``make check-eco-bench``, ``make
signoff-eco``) stand in release 1.0.1, commit 35d4fd8, and no longer on the
main line.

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

The base layouts of top 11 and slice 11 stay, built by make from the RTL of
release 1.0, and the repair is held as a patch
(eco/iq_ahb_slave_write_reset.patch) with the checks that show it
(``make check-eco-bench``, ``make check-formal-counter-handshake-eco``). The
base sign-off runs keep the fault open in signoff/pending. Because a new
synthesis moves the whole top, the repair goes in as a routed ECO on top
11's database. The repaired machine equals the old one fed a state whose bit
0 is set in the write-data state while the core side is in reset: the old
machine then takes its clear-wait branch, which ends the transfer with ERROR
exactly as the repair does. This was first a reading; the sign-off rtl check
below proves it for the edited netlist.

ECO
---

``make top-slave-eco`` runs flow/scripts/slave_eco.tcl as a flow variant on
top 11's routed database. It adds two inverters and an OA31 cell that
compute the complement of that bit, QN0 & (QN2 | Q1 | ``core_ready_q``),
moves the four functional loads of ``state_q[0]`` to it and leaves the scan
input of the next flop on the flop. The new cells were placed 5.2 um from
the flop with every other cell held, and the touched nets were routed again
with no violation, in 8 s. The variant then goes through fill, the final
report, the GDS merge and a DEF as the base flow does. The repaired RTL is
synthesized again (34,994 cells) as the reference of the equivalence check.

.. code-block:: text

   slave_eco: u_ahb_slave.start_clear$_DFFE_PP_/SI stays on the flop
   slave_eco: 4 functional loads of state_q[0]
   [INFO DRT-0199]   Number of violations = 0.
   u_ahb_slave.ahb_hrdata[16]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L) 1995.67  527.84 1467.83 (MET)
   u_ahb_slave.state_q[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   45.95  102.37   56.42 (MET)

A first sign-off run of the ECO top with only rtl, equiv and frozen proved
the edited netlist equal to the repaired RTL and to the resynthesized
netlist, and found the ports, placement, clock tree, pins and outline of
top 11 unchanged:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 140 s
   PASS  rtl          6 of 6 items passed, 244 s
   PASS  frozen       5 of 5 items passed, 253 s

The whole sign-off of the ECO (``make signoff-eco`` at commit 0f37117) first
ran the slice on the repaired design, since the top's levels check needs a
run of the block on the same RTL, and then the ECO top:

.. code-block:: text

   SIGNOFF PASS iq_slice_repaired: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 385 s
   PASS  rtl          6 of 6 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 2992 s
   PASS  drc          3 of 3 items passed, 3220 s
   SIGNOFF PASS iq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top 11, base run
     - top 11 with the ECO
   * - Setup at SS, hold
     - +31.0, +9.6 ps
     - +31.0, +9.6 ps
   * - Cells added, removed, moved; nets routed again
     - 
     - 3, 0, 0; 7
   * - Placed cells
     - 70,547
     - 70,550
   * - Bench runs passing, coverage of lines and branches
     - 10 of 11, not measured
     - 11 of 11, 100% and 100%
   * - Mutants caught, all and control
     - not measured
     - 27 of 30, 19 of 20
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

The record check wrote the two configurations' rows into runs/signoff.csv
in these first runs (``--record``), which ``--release`` does not allow in the
same run, so neither ran with ``--release``.
