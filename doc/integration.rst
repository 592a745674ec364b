Integration notes
=================

Perch-IQ is delivered as one hardened block, ``iq_top``, of 470.44 by
176.86 um. It holds eight placed copies of the hardened slice ``iq_slice``
around a spine of its own logic. You place it between rename and the
execution units of the core, feed it from the core's clock tree and power
bumps, and connect its bus slave to the fabric. This page gives what you need
to do that. The ports and protocols are in Perch-IQ interface, and the
behaviour behind them in Perch-IQ specification.

Each figure below names its source. The layout is that of runs top 33 and
slice 11 (runs, run table), which release 1.2 signs off and hands off and
release 1.3 builds again unchanged as the 850 MHz grade. Speed grades below
gives what differs for the 900 MHz grade.
Figures marked "flow" come from the layout flow's own extraction of it, and
those marked "sign-off" from the sign-off run or the project's flat check of
the same layout.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Block
     - Slice
   * - Layout
     - ``iq_top.gds``, with the slices merged
     - ``iq_slice.gds``
   * - Abstract
     - ``iq_top.lef``
     - ``iq_slice.lef``
   * - Timing, slow, typical and fast
     - ``iq_top_slow.lib``, ``iq_top_typical.lib``, ``iq_top_fast.lib``
     - ``iq_slice_slow.lib``, ``iq_slice_typical.lib``, ``iq_slice_fast.lib``
   * - Netlist
     - ``iq_top.v``, with each slice as an instance of ``iq_slice``
     - ``iq_slice.v``
   * - Parasitics, SS, TT and FF
     - ``iq_top_SS.spef`` and the others
     - ``iq_slice_SS.spef`` and the others
   * - Constraints, resolved, SS, TT and FF
     - ``iq_top_func_SS.sdc``, ``iq_top_shift_SS.sdc`` and the others
     - ``iq_slice_func_SS.sdc``, ``iq_slice_shift_SS.sdc`` and the others

The hand-off also holds the static drop maps of both levels at the virus
power at the typical corner and the activity of the virus and sustained-workload runs. Its
manifest lists every file with its size, SHA-256 and commit.

Each timing view was written in a session that loaded its corner alone, from
the constraints without input drivers. Time the block with your own drivers
and loads.

Constraints
~~~~~~~~~~~

The constraints of both modes of each level are handed off in resolved form,
one file for each corner of the parasitics, named by level, mode and corner
(``iq_top_func_SS.sdc``). They are plain SDC and read without the sign-off
command. Times are in ps and loads in fF, as in the ASAP7 libraries. The
clocks are left ideal, so propagate them when you time the layout. The
layout flow's own constraint file is not handed off.

Every port budget counts from the clock arrival at one named register, given
with ``-clock`` and ``-reference_pin`` and named again in a comment above each
group of ports and in a table at the head of the file. It is the register
whose arrival, midway between early and late, is nearest the mean over all
registers of its clock at the file's corner, which is the register that
sign-off counts from in its session of that corner. The register differs
from corner to corner, so time each corner with its own file, parasitics and
timing views. Both modes of a level count from the same registers, and the
budgets themselves are those of the table in Ports and budgets. The manifest
lists the corner and the registers of each file.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Reference register
     - Arrival (mean)
   * - ``iq_slice``
     - ``clk``
     - SS
     - ``g_entry[21].u_entry.word[37]$_DFF_P_/CLK``
     - 176.4 ps (176.4)
   * - ``iq_slice``
     - ``clk``
     - TT
     - ``g_entry[20].u_entry.issued$_DFF_P_/CLK``
     - 128.3 ps (128.3)
   * - ``iq_slice``
     - ``clk``
     - FF
     - ``g_entry[8].u_entry.word[36]$_DFF_P_/CLK``
     - 101.4 ps (101.4)
   * - ``iq_top``
     - ``clk``
     - SS
     - ``g_lane[4].u_fifo.g_word[0].state_q[19]$_DFF_P_/CLK``
     - 319.4 ps (319.4)
   * - ``iq_top``
     - ``clk``
     - TT
     - ``g_lane[5].u_fifo.g_word[0].state_q[30]$_DFF_P_/CLK``
     - 233.4 ps (233.4)
   * - ``iq_top``
     - ``clk``
     - FF
     - ``g_lane[7].u_fifo.g_word[0].fixed_q[11]$_DFF_P_/CLK``
     - 185.7 ps (185.7)
   * - ``iq_top``
     - ``hclk``
     - SS
     - ``u_ahb_slave.state_q[2]$_DFFE_PP_/CLK``
     - 53.3 ps (53.3)
   * - ``iq_top``
     - ``hclk``
     - TT
     - ``u_ahb_slave.held_q$_DFF_P_/CLK``
     - 39.6 ps (39.6)
   * - ``iq_top``
     - ``hclk``
     - FF
     - ``u_ahb_slave.held_q$_DFF_P_/CLK``
     - 31.9 ps (31.9)

A budget's launch and capture are timed from the late and early arrival at
its register, which differ between registers near the mean. Read at SS with
the FF file's register in place of its own, the slice's setup WNS falls
from 26.8 to 20.8 ps, and with the TT file it rises to 28.9 ps, so never
time one corner with another corner's file.

``make handoff-sdc`` writes the files. For each level, mode and corner it
reads the final layout with the parasitics of that corner alone in an
OpenROAD session, as sign-off does, the top with the slices by their
abstract and timing views, and sources the project's constraints of the
mode. Each constraint is written as the timer received it, with its values,
its port patterns and the resolved register.

The sessions read the sequential cells with the condition removed from each
clock gate's falling-only arc, as sign-off reads them. With the kit's files
as they stand, OpenROAD passes no rising edge through a clock gate that
``scan_en`` holds open, and in scan shift 1,344 of the slice's 3,166
registers lost their clock. Do the same if you time the block in scan shift
with OpenROAD or OpenSTA. The router's timer reached every register with the
kit's files.

``make check-handoff-sdc`` reads each resolved file at its corner in a
session that cannot see the sign-off command and refuses to source any file
outside the hand-off folder. Every file read with no warning or error, and
the project's own constraints stopped in the same kind of session. The check
compares the constraints as the timer holds them, exactly, and the slack of
every endpoint with the session that read the project's constraints at the
same corner, and fails on any endpoint more than 0.01 ps apart. It also
holds each file's registers, their arrival and the WNS of each corner to
sign-off's, within 0.01 ps. Every endpoint was identical (in an earlier
run one differed by 0.004 ps), and every figure of the table below equals
sign-off's.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup WNS, SS
     - Setup WNS, TT
     - Setup WNS, FF
     - Hold WNS, SS
     - Hold WNS, TT
     - Hold WNS, FF
   * - ``iq_slice``, functional
     - 26.8 ps
     - 66.7 ps
     - 83.5 ps
     - 22.4 ps
     - 14.0 ps
     - 9.0 ps
   * - ``iq_slice``, scan shift
     - 8,850.8 ps
     - 8,890.7 ps
     - 8,907.6 ps
     - 22.4 ps
     - 14.0 ps
     - 9.0 ps
   * - ``iq_top``, functional
     - 37.7 ps
     - 212.0 ps
     - 303.5 ps
     - 15.2 ps
     - 13.0 ps
     - 12.9 ps
   * - ``iq_top``, scan shift
     - 116.9 ps
     - 388.1 ps
     - 546.0 ps
     - 15.2 ps
     - 13.0 ps
     - 12.9 ps

The same target times both levels flat at each corner, once from the
project's constraints and once from the corner's resolved top file, in the
router's timer. Flat, the project's constraints count each budget from the
register of the top's own nearest their mean, as sign-off does, and not from
the mean over the registers of both levels, which lies 3.5 ps later at SS,
5.2 ps later at TT and 6.2 ps later at FF. ``make check-flat`` reports both.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS, project's file
     - Setup WNS, resolved
     - Hold WNS, project's file
     - Hold WNS, resolved
   * - Functional, SS
     - 44.5 ps
     - 44.5 ps
     - 15.2 ps
     - 15.2 ps
   * - Functional, TT
     - 210.3 ps
     - 210.3 ps
     - 13.0 ps
     - 13.0 ps
   * - Functional, FF
     - 300.1 ps
     - 301.0 ps
     - 9.0 ps
     - 9.0 ps
   * - Scan shift, SS
     - 116.3 ps
     - 116.3 ps
     - 15.2 ps
     - 15.2 ps
   * - Scan shift, TT
     - 387.7 ps
     - 387.7 ps
     - 13.0 ps
     - 13.0 ps
   * - Scan shift, FF
     - 545.6 ps
     - 545.6 ps
     - 9.0 ps
     - 9.0 ps

Every path without a port keeps its slack. At SS both runs count from the
same registers, and every path is identical. At TT and FF the flat session
finds another register of ``clk`` nearest the mean than sign-off does
(``u_report_filter.held_vector_q[163]$_DFF_P_/CLK`` at TT, 0.07 ps from
sign-off's at the flat session's arrival, and
``g_lane[2].u_fifo.g_word[0].fixed_q[37]$_DFF_P_/CLK`` at FF, 0.05 ps
from it), so the port paths on ``clk`` move by their clock lines: 20 port
paths by -0.02 ps at TT and +0.84 ps at FF in functional mode, and 18 by
-0.02 to +5.0 ps at TT and +0.74 to +0.84 ps at FF in scan shift, because
the pessimism that a slice's clock path shares with the register differs.
The check allows such a move only where the two runs count from registers
at most 0.5 ps apart, and fails on any other path more than 0.01 ps apart.

These figures come from ``make check-handoff-sdc`` in the release run of
commit b04726e, on the layouts of runs top 33 and slice 11 (release 1.2).
Sign-off's setup WNS of the top at SS is 37.7 ps. Flat, with the slices'
netlists and extraction in place of their views, the worst endpoint gives
44.5 ps in the router's timer, on a rename lane's input (``rn6_data[69]``).
Which endpoint sign-off's 37.7 ps comes from, and why the two differ, was
not traced for this release.

Speed grades
------------

The block comes in two speed grades of the same RTL, outline, pins,
floorplan and views: 850 MHz (``clk`` at 1.176 ns) and 900 MHz (1.111 ns).
The rest of this page gives the 850 MHz grade's figures; the table below
gives what differs for the 900 MHz grade (specification, Speed grades).
``make handoff`` collects the 850 MHz grade's files in build/handoff and
``make GRADE=900 handoff`` the 900 MHz grade's in build/handoff_900, with
the same file names. The first lines of each manifest name its grade and
period.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz grade
     - 900 MHz grade
   * - Layouts
     - top 33, slice 11
     - top 900-1, slice 900-1
   * - ``clk``, functional
     - 1.176 ns
     - 1.111 ns
   * - ``rn*`` inputs, credit outputs
     - at 530 ps, 590 ps
     - at 501 ps, 557 ps
   * - ``ld*`` inputs, ``iss*`` outputs
     - at 640 ps, 590 ps
     - at 605 ps, 557 ps
   * - Issue word valid after the mean clock arrival
     - 1,176 - 35 - 590 = 551 ps
     - 1,111 - 35 - 557 = 519 ps
   * - ``rst_n``, ``hresetn`` and the clock crossings
     - at most 1,176 ps
     - at most 1,111 ps
   * - Shortest ``rst_n`` pulse, four ``clk`` cycles
     - 4.70 ns
     - 4.44 ns
   * - Mean clock arrival at the ``clk`` port registers, SS and FF
     - 319.4 ps, 185.7 ps
     - 320.7 ps, 186.7 ps
   * - Port registers from their mean, limit
     - 31.4 ps, 58.8 ps
     - 21.1 ps, 55.55 ps
   * - Flat insertion, limit
     - 375.1 ps, 595 ps
     - 367.5 ps, 562 ps
   * - Flat skew at SS and FF
     - 54.3 ps, 36.5 ps
     - 54.0 ps, 30.9 ps
   * - SLVT share, slice and top
     - 8.1%, 0%
     - 13.9%, 0%
   * - Virus power, TT
     - 58.09 mW
     - 61.53 mW
   * - Static drop at the virus power, TT, worst sum at a slice
     - 0.982%
     - 1.058%
   * - Sign-off
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS with ``--release`` from release 1.3.1 on

``hclk``, the ``ahb_*`` budgets, scan and the power bumps are the same at
both grades. Every path of the 900 MHz grade meets a period 65 ps shorter
with the same or tighter budgets, so by arithmetic it also meets the
850 MHz grade's budgets at 1.176 ns; no run times it there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - Core
     - ``clk``, north edge at x = 234.83 um, M7
     - 1.176 ns (850 MHz)
     - 10 ns
   * - Fabric
     - ``hclk``, west edge at y = 85.69 um, M4
     - 2.000 ns (500 MHz), asynchronous to ``clk``
     - 10 ns

The only paths between ``clk`` and ``hclk`` are inside the counter
handshake, behind two-flop synchronizers.

Clock latency at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the clock arrival from the ``clk`` or ``hclk`` pin at the
registers that the ports meet, midway between early and late, as sign-off
measures it on its own extraction. The issue registers sit inside the slices,
so their arrival is that at the slice's clock pin plus the insertion that the
slice's timing view gives.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS, mean, farthest from it
     - TT, mean, farthest from it
     - FF, mean, farthest from it
   * - All ``clk`` port registers
     - 2,981
     - 319.4 ps, 31.4 ps
     - 233.4 ps, 22.5 ps
     - 185.7 ps, 17.6 ps
   * - Bus slave, on ``hclk``
     - 58
     - 53.3 ps, 0.7 ps
     - 39.6 ps, 0.8 ps
     - 31.9 ps, 0.9 ps

These figures come from the sign-off run of top 33 (release run of commit
b04726e). The split by port group that earlier notes gave came from the
flow's extraction of top 11 and was not measured again.

Balancing with rename and execution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's port
registers. Deliver ``clk`` to the block's pin early by that mean, 319.4 ps at
SS and 185.7 ps at FF in sign-off's extraction, compared with the rename and
execution flops that face the ports, so that both sides see the same edge.
The timing views carry the block's insertion as its clock tree path on
``clk``; ``make top-views`` writes them, one session a corner. A tree builder
that reads them balances the pin for you.

The block follows the clock latency schedule of the specification
(Clocking, Latency schedule). The project's flat check over both levels
measured 375.1 ps of insertion at SS (limit 595 ps) and 54.3 ps of skew at
SS and 36.5 ps at FF over all 29,941 flops (limit 100 ps), and sign-off
found the port registers within 31.4 ps of their mean at every corner
(limit 58.8 ps), in the release run of commit b04726e.

Ports and budgets
-----------------

Budgets are in ps from the mean clock arrival at the port registers, with
35 ps of setup uncertainty. An input budget is the latest arrival that the
block accepts, and an output budget is the time that your side keeps, so an
issue word is valid by 1,176 - 35 - 590 = 551 ps after that mean. The
constraints drive every input with a ``BUFx4`` and load every output with
4 fF. Signal pins are on M7 on the north and south edges and on M4 on the west
edge, at least three tracks apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, x or y in um
     - Clock
     - Budget, max and min
   * - ``rn0`` to ``rn7``, valid and data
     - North, lanes 0 to 7 from x = 123.5 to 346.4
     - ``clk``
     - Input at 530, at least 20
   * - ``rn0_credit`` to ``rn7_credit``
     - North, beside their lanes
     - ``clk``
     - Output 590, at least 0
   * - ``ld0`` to ``ld2``
     - South, x = 231.2 to 235.0
     - ``clk``
     - Input at 640, at least 20
   * - ``iss0`` to ``iss7``
     - South, ports s and s + 4 under slice column s, x = 34.8 to 425.9
     - ``clk``
     - Output 590, at least 0
   * - ``ahb_*`` inputs
     - West, y = 65.4 to 112.8
     - ``hclk``
     - Input at 800, at least 40
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - West, y = 69.6 to 108.6
     - ``hclk``
     - Output 800, at least 0
   * - ``rst_n``
     - North, x = 232.34
     - none
     - At most 1,176 to the synchronizers, no hold check
   * - ``hresetn``
     - West, y = 66.97
     - none
     - At most 1,176 to the synchronizers, no hold check
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - West, y = 59.5 to 117.4
     - ``clk``, chain 40 on ``hclk``
     - 5,000 each way in shift, 100 in functional mode

Power
-----

The block takes its supply from bumps placed straight over it. It owns every
metal layer over its whole outline, and its abstract blocks M1 to M9 there,
so route nothing of your own across it.

.. list-table::
   :header-rows: 1

   * - Layer
     - What the block puts there
   * - M9
     - Three straps 1.6 um wide under each bump column, 5.6 um apart, from
       y = 1.07 um to within about 1 um of the north edge. They are the
       block's VDD and VSS pins, 15 straps for each rail.
   * - M8
     - Straps 1.6 um wide across the die, VDD and VSS alternating every
       4 um. They join the M9 straps to the M7 straps.
   * - M7
     - Straps 0.544 um wide, VDD and VSS alternating every 5.4 um, over the
       spine and across every slice, where they land on the slice's M6 strap
       pins.
   * - M1 to M6
     - The spine's rails and M5 and M6 straps, and each slice's own grid.

The bumps sit on a 50 um array centred on the die, ten columns by four rows.
VDD and VSS alternate by column.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, x in um
     - Bump rows, y in um
   * - VDD
     - 10.22, 110.22, 210.22, 310.22, 410.22
     - 13.43, 63.43, 113.43, 163.43
   * - VSS
     - 60.22, 160.22, 260.22, 360.22, 460.22
     - 13.43, 63.43, 113.43, 163.43

The block expects a bump at each of the 40 sites, with a pad at least 16 um
wide so that it covers all three M9 straps of its column, and the corner's
supply between the rails (0.7 V at TT). Its drop analysis feeds each pad at
nine points on those straps as an ideal source, so the drop in the bumps,
the package and your grid is not in its budget.

.. list-table::
   :header-rows: 1

   * - Static drop at the virus power
     - Limit
     - TT, 0.7 V, 25 C
     - FF, 0.77 V, 0 C
     - Source
   * - Block's own cells and grid, VDD and VSS
     - 1.8%
     - 0.886%, 1.030%
     - 0.962%, 1.114%
     - sign-off
   * - Inside a slice
     - 0.6%
     - 0.131%, 0.137%
     - 0.144%, 0.149%
     - sign-off
   * - Sum at the worst slice
     - 2.4%
     - 0.982%, ``u_slice4`` on VDD
     - 1.065%, ``u_slice4`` on VDD
     - sign-off
   * - Power of the block at the virus activity
     -
     - 58.1 mW
     - 76.1 mW
     - sign-off

Each percentage is the drop divided by the supply of its corner. The typical
corner is that of the sign-off runs, and the fast corner, which draws the
most power, is run as a variant of them (Perch-IQ specification, Power). At
the fast corner each slice counts with the power of the slice's own fast
run, which the sign-off command marks as an estimate. The drop and power
figures come from the virus run, which holds eight grants and eight
matching wakeups in 0.989 of its cycles and a kill in 0.404 of them
(Perch-IQ specification, Power workload). Scale them if your own worst case
differs. They come from the release run of commit b04726e, on the
layouts of top 33 and slice 11.

Reset and start-up
------------------

Keep both clocks running through reset. No ASAP7 scan flop has an
asynchronous reset, so the block enters reset through its synchronizers
too.

1. Assert ``rst_n`` and ``hresetn``, in either order. Each is synchronized
   inside the block, and a reset of one domain never leaves the other
   waiting.
2. Hold ``rst_n`` low for at least four ``clk`` cycles, and ``hresetn`` for
   at least two ``hclk`` cycles.
3. Release ``rst_n``. If it is first sampled high at the end of cycle 1, every
   core register of both levels leaves reset in cycle 4.
4. The block returns each lane's four credits in cycles 20 to 23, that is
   16 to 19 cycles after the core domain leaves reset. Rename starts with no
   credits and must count them from cycle 16 after ``rst_n`` rises at the
   latest (Perch-IQ interface, Credit protocol).
5. Bus transfers get ERROR in the core reset's window, which the interface
   gives in ``hclk`` edges (Perch-IQ interface, AHB-Lite registers).
6. Rename may go on sending on its old credits after ``rst_n`` falls until
   the cycle before the core domain leaves reset, and from that cycle sends
   only on the credits returned after the reset (Perch-IQ interface, Credit
   protocol).

Reports that arrive after reset for loads issued before it are dropped, so
the load pipes need no reset order of their own.

Counter slave after a short core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0, a ``CONTROL`` write whose address phase meets the first
``hclk`` edge that sees a short core reset (four ``clk`` cycles, seen at two
``hclk`` edges) is answered with ERROR, but its clear request stays up, and
the next counter read returns a value from before the reset. Release 1.0.1
repaired it by an ECO on the routed top, and release 1.1 has the repair in
its RTL: such a write ends with ERROR and starts no clear. The repair holds
while a core reset is seen at two or more ``hclk`` edges, which four ``clk``
cycles give at 500 MHz; if you run ``hclk`` slower, hold ``rst_n`` low
correspondingly longer. If you still use release 1.0, do not write
``CONTROL`` while you assert ``rst_n``.

Bus transfers around a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave sees ``hresetn`` two ``hclk`` edges late, through its
synchronizer. In releases 1.0 and 1.1 a transfer that a master started in the
first cycle after ``hresetn`` rose was taken while the slave was still in
reset and ended OKAY with read data 0. Release 1.2 holds such a transfer with
``ahb_hreadyout`` low and serves it once the slave has left reset, with up to
two more wait states (Perch-IQ interface, Resets). Drive IDLE while
``hresetn`` is low, deassert it just after an ``hclk`` edge, and let
``ahb_hready`` follow this slave's ``ahb_hreadyout`` during its data phases,
as AHB-Lite requires. If you still use release 1.1, start no transfer in the
first three ``hclk`` cycles after ``hresetn`` rises.

Rename
------

Rename fills the eight lanes in a fixed rotation from lane 0 and sends a lane
word only with a credit. It builds the ready state of each of the 256
physical registers from the issue and report ports alone, following the
ready-state contract and the report rule (Perch-IQ interface, Rename
ready-state contract and Report rule).

- An issue in cycle ``i`` with destination ``p``, latency ``L`` and vector
  ``V`` makes ``p`` ready in cycle ``i + max(L - 1, 1)`` with vector ``V``.
- An accepted hit on column ``c`` in cycle ``k`` removes ``c`` from every
  vector whose state comes from an issue up to cycle ``k + 2``.
- An accepted miss, bank conflict or reserved status on ``c`` puts every such
  register whose vector holds ``c`` back to waiting.
- A lane word sent in cycle ``n`` shows each source as it stands in ``n``,
  counting issues and reports up to ``n - 1``. The block applies everything
  from ``n`` on.
- Rename may give a register to a new producer once the register is ready
  with an empty vector in the ready state.

A report that the block drops must be dropped by rename too.

Load pipes
----------

Issue ports 0, 1 and 2 feed load pipes 0, 1 and 2. Each load pipe reports
every load it receives exactly five cycles after it appears on the issue
port, with the column from the issue word. A different delay breaks the
report rule, so a load pipe with a longer verification delay must be matched
by a change of the block.

Execution
---------

An issue word can be a replay of an op already issued. Execution must accept
the replay in place of the earlier issue. Every op whose vector holds a
killed column is reissued by the block.

Scan
----

``scan_en`` high shifts all 41 chains together, with both clocks at 10 ns.
Hold ``scan_en`` low in functional mode. Every scan flop drives the chain
from its inverted output, so a chain of odd length inverts its data.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
     - Flops
     - Shift clock
   * - 4s to 4s + 3, for slice s from 0 to 7
     - Slice s, chains 0 to 3
     - 791, 792, 791, 792
     - ``clk``
   * - 32 to 38
     - Top core chains
     - 577 each
     - ``clk``
   * - 39
     - Top core chain
     - 574
     - ``clk``
   * - 40
     - Top fabric chain
     - 74
     - ``hclk``

The lengths are those of the layout of top 33. The top's chains are
stitched again once the clock tree is built, each link between two flops of
one clock leaf as far as the leaves allow, so the order of the flops in a
chain, and the lengths by a few flops, can change from one layout to the
next.

Slice abstract
--------------

The slice is 112.86 by 56.43 um and is placed only inside the block, four
to a row with its pin edge facing the spine. Every signal pin is on M5 on the
south edge, 24 nm wide, from west to east in the order of the table.

.. list-table::
   :header-rows: 1

   * - Pins
     - x in um
   * - ``disp_valid``, ``disp_column``, ``disp_data``, ``free_count``
     - 1.98 to 31.16
   * - ``iss_valid``, ``iss_data``, ``event_replay``, ``event_kill_count``
     - 31.60 to 48.97
   * - ``wk_out_valid``, ``wk_out_tag``, ``wk_out_vector``, ``wk_out_latency``
     - 49.40 to 55.21
   * - ``clk``
     - 56.41
   * - ``wk_in_valid``, ``wk_in_tag``, ``wk_in_vector``, ``wk_in_latency``
     - 57.61 to 99.47
   * - ``kill_mask``, ``clear_mask``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 99.95 to 109.07

The supply pins are 16 M6 straps of each rail, 0.288 um wide, across the core
from x = 1.08 to 111.78 um. The abstract blocks M1 to M6 over the whole
outline. M7 stays free, and the block crosses the slices on M7 alone, with
both its signals and its power straps.

Effects that no run analyses
----------------------------

Three effects are left out of every timing and power figure of this block.
Check them in your own flow where it can, and count on the margins below
only as far as they go.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Effect
     - Why no run covers it
     - Margin that the figures carry instead
   * - Crosstalk delay and noise
     - Timing is static, with extracted ground capacitance and no coupling
       analysis, at either level. The router's own repairs against
       crosstalk are turned off at the top, because no limit asks for them
       and they had added 17,500 buffers (Perch-IQ area and power of the
       top, run records).
     - Every setup check carries 35 ps of uncertainty and the 5% late
       derate, and the release run leaves +26.8 ps of setup slack in the
       slice, +37.7 ps at the top and +44.5 ps flat. Hold carries 10 ps of
       uncertainty and the 5% early derate, with +9.0 ps left in the slice
       and flat, +12.9 ps at the top. A coupling delay larger than the
       uncertainty plus the slack on a path is not covered. Glitches on
       quiet nets are not covered at all. The clock tree's root nets, and
       at the top its slowest clock wires, are routed at double spacing,
       which lowers their coupling. Other clock nets are not.
   * - Electromigration
     - The kit's technology LEF carries no current-density limits, and the
       specification sets none, so neither the grid nor signal and clock
       wires are judged against one (design review, row 32).
     - None against a limit. The virus run draws 58.1 mW at TT (0.7 V) and
       76.1 mW at FF (0.77 V), about 83 mA and 99 mA. Shared evenly over the
       20 VDD bumps, that is about 5 mA a bump at FF, or 1.7 mA on each of
       the three M9 straps under it. These are estimates from the power
       figures, not a current analysis.
   * - Glitch power
     - The activity comes from RTL simulation without cell delays, so
       transitions that settle within a cycle are not counted.
     - The drop analysis is also run at 1.25 times the virus power, with a
       worst sum of 1.227% at TT and 1.332% at FF against the
       specification's 3.0%. The power figures themselves carry no
       allowance, and the top's own power (13.54 mW at TT) is already over
       its 13.4 mW target.

What was not checked
--------------------

- The timing views leave out the path exceptions that name ``-through`` or
  ``-to`` points, so they can be tighter than the block. They were not
  compared with a flat timing run of both levels.
- The resolved files were read with OpenROAD at each level and with the
  router's timer flat, and with no other tool.
- The router's timer and OpenROAD give different clock arrivals on the same
  layout, by about 0.1 ps, so at_mean_arrival in the router's timer picked
  other registers than sign-off at TT and FF. On the top's worst scan shift
  path at SS, which has no port, the flat run gives 116.3 ps against
  sign-off's 116.9 ps (on release 1.1's layout, 150.8 against 157.8 ps).
  The cause was not looked into.
- Flat, the project's constraints count from the register that the router's
  timer finds nearest the top's mean, not from sign-off's own, and port
  paths differ from the resolved files' by up to 5.0 ps in scan shift.
- The abstract was not routed to from a core-level floorplan, and no DRC or
  LVS was run with the block in the core.
- The drop analysis is static and takes each bump as ideal. Bumps, package
  and the core's own grid are not in it.
- The activity files come from RTL simulation of the virus and workload
  tests, not from the netlist.
