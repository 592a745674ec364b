Integration notes
=================

Perch-IQ is delivered as one hardened block, ``iq_top``, that contains eight
placed copies of the hardened slice ``iq_slice``. You place it between rename
and the execution units of the core, and connect it to the fabric for its
counters. This page lists what you must provide around it. The port list and
protocols are in Perch-IQ interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - Core
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - Fabric
     - ``hclk``
     - 2.000 ns (500 MHz), asynchronous to ``clk``
     - 10 ns

The block's clock insertion from ``clk`` to any flip-flop is at most 595 ps,
so that it balances with rename and execution. Your clock tree must deliver
``clk`` to the block's port with the latency that the core's tree gives the
rename and execution flops at their boundary. The only paths between
``clk`` and ``hclk`` are inside the counter handshake, behind two-flop
synchronizers.

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously.
Each is synchronized inside the block. Rename must start counting credits
within 16 cycles after ``rst_n`` rises (Perch-IQ interface, Credit protocol),
and the load pipes may report at any time: reports for loads issued before a
reset are dropped.

Rename
------

Rename fills the eight lanes in a fixed rotation from lane 0, sends a lane
word only with a credit, and builds the ready state of each source from the
issue and report ports alone, following the ready-state contract and the
report rule of the interface. Two points are easy to miss:

- a report of cycle ``k`` applies to every issue shown up to cycle ``k + 2``;
- a report that the block drops must be dropped by rename too.

Load pipes
----------

Issue ports 0, 1 and 2 feed load pipes 0, 1 and 2. Each load pipe reports
every load it receives exactly five cycles after it appears on the issue
port, with the column from the issue word. A different delay breaks the
report rule, so a load pipe with a longer verification delay must be matched
by a change of the block.

Execution
---------

An issue word can be a replay of an op already issued. Execution must
accept the replay in place of the earlier issue. Every op whose vector holds a
killed column is reissued by the block.

Physical views
--------------

The block is handed off as GDS, a LEF abstract, Liberty views at the slow and
fast corners, the netlist, SPEF and the SDC of both modes. Signals use M1 to
M7 and the block's supply pins are its M9 straps; M8 and M9 carry power only.
VDD and VSS bumps sit on a 50 um array over the whole outline, alternating
by column.

Test
----

``scan_en`` high shifts all 41 chains together (Perch-IQ interface, Scan
chains). Both clocks run at 10 ns in shift. Hold ``scan_en`` low in
functional mode.
