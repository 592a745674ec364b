Testbench: reset lengths and flushed ops
========================================

The testbench applies every core reset for four ``clk`` cycles or more and
every fabric reset for two ``hclk`` cycles or more, as the specification asks
(Perch-IQ specification, Reset), and it checks each pulse at the pins. After
each reset it starts a bus read and a lane word in the first cycle that the
protocols allow, and it accounts for every op that a core reset flushes. The
fabric reset's first read failed on release 1.1's RTL (Fabric reset: first
read below). The slave was repaired (design review, row 35), and every run
passes on release 1.2's RTL.

Resets applied
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - Now
   * - ``core_reset``
     - ``rst_n`` low for 2, 5 and 30 cycles
     - 4, 5 and 30 cycles, each alone, in mid-traffic
   * - ``credit``
     - 6 and 3 cycles
     - 6 and 4 cycles
   * - ``reset_write``
     - 48 resets of 4 cycles
     - unchanged
   * - ``fabric_reset``
     - ``hresetn`` low at 3 ``hclk`` edges, four times
     - 2 edges, each alone, in mid-traffic and in the data phase of a read
   * - every run, power-on
     - ``hresetn`` low at 3 ``hclk`` edges, ``rst_n`` for 9 cycles or more
     - unchanged

The 4-cycle reset of ``core_reset`` meets the traffic with ops in every
place. The first round flushes 40 ops, 7 in dispatch registers and 29 in
entries, 15 of them issued, and 20 load reports for flushed loads arrive, 4
of them after the reset has ended. The run fails if a reset flushes nothing
or if no report comes after the 4-cycle reset.

Checks at the pins
------------------

The bench counts the ``clk`` and ``hclk`` rising edges that sample each reset
pin low and checks every pulse as the pin rises. It looks at its own signals
only, so the checks hold at the bench's own clock ratio (1.176 ns against
2.0 ns).

.. list-table::
   :header-rows: 1

   * - Pulse
     - Check
     - Fewest seen
   * - ``rst_n``
     - 4 ``clk`` edges or more
     - 4
   * - ``rst_n``
     - 2 ``hclk`` edges or more, which the counter handshake needs
     - 2 (``credit``, ``reset_write``, ``core_reset``)
   * - ``hresetn``
     - 2 ``hclk`` edges or more
     - 2
   * - ``hresetn``
     - 3 ``clk`` edges or more while ``clk`` is the faster clock
     - 3

The first cycle after a reset ends is the cycle of a clock that ends with the
first edge of that clock at which the pin is sampled high, as Perch-IQ
interface numbers cycles after reset. The bench now holds to it.

- Core reset: a read's address phase is driven from the rise of ``rst_n``,
  and the bench checks that the next ``hclk`` edge is the first after the
  rise. The read must end in ERROR (Perch-IQ interface, AHB-Lite registers).
  The first lane word must go in the cycle after the first credit, cycle
  ``R + 17``. Before, the read's address phase was sampled at the second
  ``hclk`` edge after ``R``, either answer passed, and the lane word's cycle
  was not checked.
- Fabric reset: a read of an issue counter is driven from the rise of
  ``hresetn`` and must end OKAY with the counter's value (Perch-IQ interface,
  Resets). Rename holds its lane words back from the fall of ``hresetn``
  until the cycle in which it rises, and the first ``clk`` cycle after the
  rise must carry a lane word. Before, the read's address phase was sampled
  at the fourth ``hclk`` edge after the rise, and it read a kill counter,
  which is often 0.

Flushed ops
-----------

In the first cycle of every core reset the bench marks each op that rename
has sent and that is not done as flushed, with the cycle. The model shows
where each op stood at the end of the last cycle before the reset and which
column each dispatched load held, and the run prints the count.

The issue ports still show, in that first cycle, the grants of the cycle
before. The bench used to skip them, so a load shown there was never checked
against ports 0 to 2 and never reported. They are now checked and reported
to the load pipes five cycles later, which makes the reports after a 4-cycle
reset arrive in ``R`` and ``R + 1``.

.. list-table::
   :header-rows: 1

   * - Check
     - Message
   * - A flushed op never issues after the reset
     - ``op N, flushed by the core reset of cycle C, issued on port P after it``
   * - An issue in the first cycle of a reset is a flushed op, and a load
       only on ports 0 to 2
     - ``port P issued op N in the first cycle of a core reset, not an op
       that the reset flushes``, ``load op N on issue port P in the first
       cycle of a core reset``
   * - A flushed load holds no column after the reset: the 16 loads that
       follow each reset of ``core_reset``, held back by a chain of three
       divides, take their columns before the first of them issues and
       must show all 16
     - ``column X, held by op N when the core reset of cycle C flushed it,
       not given out after the reset``
   * - The 16 loads of that probe all issue within 400 cycles of its first
       lane word
     - ``loads after the core reset of cycle C not all issued in 400
       cycles``
   * - Every report for a flushed load is dropped by the model and by
       rename's report rule
     - ``late report on ldP in cycle K for op N, flushed by the core reset of
       cycle C, accepted by the model`` (or ``taken by rename``)
   * - No op sent after the reset meets a late report's masks, which apply in
       ``K + 2``
     - ``op N sent in cycle X meets the masks of the late report for op M on
       ldP in cycle K``

Whether the block itself takes a late report does not show at the ports. Its
masks would apply by ``R + 3``, when the block holds nothing, and the first
op after the reset is sent in ``R + 17``. The last check keeps that order, so
a late report can reach no op dispatched after the reset, and the model and
rename checks cover the filters that the bench compares against.

Fabric reset: first read
------------------------

The fabric reset's first read failed on release 1.1's RTL, in every round
and in both simulators. In round 0, ``hresetn`` falls in the data phase of a read of 0x00 and is sampled
low at two ``hclk`` edges, and a read of 0x04 is driven from its rise::

    ERROR cycle 57: read of 0x04 in the first hclk cycle after hresetn rose gave 0, model 22 to 24 in cycles 56 to 58
    cycle 57: read of 0x04 driven from hresetn rising, first edge 1.600 ns later, taken 1 hclk cycles after it: OKAY, 0

At the first edge after the rise, ``ahb_hreadyout`` is still low from the
abandoned read, so the address phase waits. At the second edge the slave
shows ready and takes the address, but it ends the transfer with OKAY and
``ahb_hrdata`` 0. A scratch copy that drives the read one edge later gives
the same, and one that drives it two edges later reads the right value. So a
transfer whose address phase is sampled at the first or second ``hclk`` edge
after ``hresetn`` rises is lost and answered as a read of 0, against
Perch-IQ interface, Resets (the first transfer after either reset ends is
answered normally). The slave sees ``hresetn`` through its two-flop
synchronizer and was still in reset at those edges. Release 1.2's slave
holds such a transfer with ``ahb_hreadyout`` low and serves it once its
reset has passed, and the run passes. ``make check-bench-fabric-read-fault``
applies release 1.1's slave and must fail with the message above.

Faulted copies
--------------

``make check-bench-fault`` patches a copy of the bench, model and RTL under
build/ with each input in tests/cases, runs one test in the four-state
simulator with registers starting at 0, and requires BENCH FAIL with the
check's message. Each target fails if the copy passes or fails otherwise.
``check-bench-reset-fault`` and ``check-bench-flush-fault`` run the two
halves. All 16 below failed as they must:

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - First message
   * - ``check-bench-slow-hclk-fault``
     - bench with ``hclk`` at 5 ns
     - ``core reset of 4 clk cycles seen at 1 hclk edges, under two``
   * - ``check-bench-fast-hclk-fault``
     - bench with ``hclk`` at 1.25 ns
     - ``fabric reset of 2 hclk cycles seen at 2 clk edges, under three``
   * - ``check-bench-short-core-reset-fault``
     - bench with a 3-cycle core reset
     - ``rst_n low for 3 clk cycles, under four``
   * - ``check-bench-short-fabric-reset-fault``
     - bench with 1-cycle fabric resets
     - ``hresetn low at 1 hclk edges, under two``
   * - ``check-bench-late-read-fault``
     - bench whose read starts four ``hclk`` edges after ``rst_n`` rises
     - ``read of 0x04 in the first hclk cycle after rst_n rose got OKAY,
       ERROR expected``
   * - ``check-bench-late-word-fault``
     - bench that queues no op until 17 cycles after ``R``
     - ``first lane word after the core reset in cycle 189, first credit in
       cycle -1``
   * - ``check-bench-fabric-word-fault``
     - bench whose rename holds its words one cycle too long
     - ``no lane word in the first clk cycle after hresetn rose``
   * - ``check-bench-quiet-reset-fault``
     - bench that drains before each core reset
     - ``no load report came after the 4-cycle core reset ended``
   * - ``check-bench-flush-entry-fault``
     - RTL whose entries keep ``valid`` through a core reset
     - ``op 759, flushed by the core reset of cycle 167, issued on port 0
       after it``
   * - ``check-bench-flush-column-fault``
     - RTL whose column allocator keeps its taken columns through a core
       reset
     - ``column 1, held by op 710 when the core reset of cycle 167 flushed
       it, not given out after the reset``
   * - ``check-bench-flush-credit-fault``
     - RTL that returns the initial credits from ``R + 1``
     - ``op 851 sent in cycle 173 meets the masks of the late report for op
       733 on ld0 in cycle 172``
   * - ``check-bench-flush-model-fault``
     - model whose report filter keeps filling its history through a reset
     - ``late report on ld0 in cycle 171 for op 733, flushed by the core
       reset of cycle 167, accepted by the model``
   * - ``check-bench-flush-rename-fault``
     - bench whose rename ignores the reset in its report rule
     - ``late report on ld0 in cycle 167 for op 702, flushed by the core
       reset of cycle 167, taken by rename``
   * - ``check-bench-reset-edge-load-fault``
     - RTL whose slices set the load bit of the issue word registered at the
       edge where the synchronized reset arrives
     - ``load op 749 on issue port 3 in the first cycle of a core reset``
   * - ``check-bench-reset-edge-op-fault``
     - RTL whose slices show their issue port valid at that edge, granted or
       not
     - ``port 2 issued op 0 in the first cycle of a core reset, not an op
       that the reset flushes``
   * - ``check-bench-probe-hang-fault``
     - RTL whose column allocator leaves every column taken after each core
       reset but the power-on one
     - ``loads after the core reset of cycle 168 not all issued in 400
       cycles``

The first copy's load bit reaches every port that issues in that cycle. In
the first reset of ``core_reset`` ports 3, 4, 5 and 7 show one, and each
gives a load message in the first cycle of the reset, cycle 168, next to
its mismatch in ``iss3_data`` and the others. The two later resets give four
more each. No correct block steers a load to a slice above 2, so only a
faulted copy reaches this check.

The second copy shows the empty word of an idle slice, op 0, on ports 2 and
6 in cycle 168, and on other ports in the later two resets, each next to a
``valid`` mismatch. It covers the test for an op number that was never sent.
An op that was sent but is done, which the same check rejects, was not
faulted on its own.

The third copy comes out of each of the three resets with no free column,
so the first load of the probe cannot go and holds dispatch behind it. The
port and credit mismatches of the stalled dispatch come first, from cycle
192. The check fires 400 cycles after the first lane word, in cycles 589,
1589 and 2651, each time ahead of the probe's column messages. On the
committed RTL the 16 loads all issue by 21 cycles after the first lane
word.

The 18 targets of the two halves take 46 s together, and each of the last
three about 2 s.

Run times
---------

Times are wall seconds of each run on the shared machine, the median of
three Verilator runs and the range of two four-state runs, with the release
bench before and this bench after. The load of the machine moved the bus run
by up to 9 s between repeats, more than any change here. Only
``core_reset`` runs longer by its stimulus, 2,494 cycles against 2,414.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator before
     - Verilator after
     - Four-state before
     - Four-state after
   * - ``workload``
     - 0.94
     - 0.92
     - 2.6
     - 2.4 to 2.5
   * - ``virus``
     - 1.02
     - 1.04
     - 2.6
     - 2.5 to 2.7
   * - ``kill``
     - 0.81
     - 0.83
     - 1.6 to 1.8
     - 1.4 to 1.6
   * - ``columns``
     - 0.74
     - 0.72
     - 1.5 to 1.9
     - 1.4 to 1.8
   * - ``transit``
     - 0.44
     - 0.45
     - 1.0 to 1.2
     - 0.9 to 1.2
   * - ``credit``
     - 0.17
     - 0.19
     - 0.8
     - 0.6 to 0.8
   * - ``core_reset``
     - 0.60
     - 0.68
     - 1.3 to 1.5
     - 1.1 to 1.6
   * - ``fabric_reset``
     - 0.43
     - 0.46
     - 1.2
     - 1.2 to 1.5
   * - ``bus``
     - 17.4
     - 18.1
     - 9.6 to 13.9
     - 7.1 to 16.1
   * - ``reset_write``
     - 1.69
     - 1.79
     - 1.9 to 2.0
     - 1.6 to 2.3
   * - ``stress``
     - 2.25
     - 2.45
     - 3.5 to 4.0
     - 3.4 to 4.8
   * - All runs
     - 26.4
     - 27.3
     - 28.3 to 32.4
     - 23.9 to 36.6

Not covered
-----------

- The block's own acceptance of a late report is not seen at the ports. The
  bench checks the model, rename and the order of the late masks against the
  first op after the reset, and the report filter's emptied history is
  proved instead (``make check-formal-survivors-clear-filter``).
- The column check runs after the three resets of ``core_reset`` only. The
  resets of ``credit`` and ``reset_write`` come after a drain and flush
  nothing.
- The check of an issue in the first cycle of a reset was seen to fail with
  op 0 only, not with an op that was sent and is done.
- ``ahb_hreadyout`` stays low at the two edges that sample ``hresetn`` low
  and at the first edge after it rises, while a read waits. Perch-IQ
  interface (Resets) now states this departure from AHB-Lite.
- The faulted copies run in the four-state simulator with registers starting
  at 0, not in Verilator.
- The mutant draws of this bench are in the release run (Mutants).
