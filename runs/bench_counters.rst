Counter carry reads
===================

Each of the 24 counters (Perch-IQ specification, Counters) is built of four
bytes that carry into each other through registers, and a bus read waits
while a carry is on its way. A carry is pending for one cycle for each byte
that it leaves: one cycle after the first byte wraps, two when the second
byte wraps with it. A read that took the counter in such a cycle without
waiting would return a value 256 or 65,536 short, which the read's window
check (Perch-IQ interface, AHB-Lite registers) fails.

The bus run's counter carry phase drives every counter past the carry out
of its second byte and aims reads at the carries out of the first and
second bytes of all 24 counters. It replaces the phase that read counter 19
alone (runs, mutants, Counter carries).

Traffic
-------

The phase clears the counters with the core quiet and sends three loads,
three cycles apart, which land in slice 0 and miss until the phase ends.
Each load is killed and reissued every nine cycles, so a kill comes every
three cycles. The phase then fills slices 7 down to 0 by sending one op a
cycle, which takes the first slice with room. Each slice first takes 48
independent stores, so that its issue counter leads its replay counter by
72 or more, and then 24 stores that read the loads (21 in slice 0). Every
slice then grants a replayed store in nearly every cycle:

.. list-table::
   :header-rows: 1

   * - Counter kind
     - Rate during the phase
     - Carries out of the first byte, per counter
     - Carries out of the second byte, per counter
   * - Issue (0 to 7)
     - 1 a cycle
     - 258 to 261
     - 1
   * - Kill (8 to 15)
     - 24 every 9 cycles
     - 685 to 697
     - 2
   * - Replay (16 to 23)
     - 1 a cycle
     - 258 to 261
     - 1

An issue or replay counter meets its second-byte carry once in the run, so
two of them must not fall within one read of each other. Before each slice
starts, the phase delays it until its two second-byte carries, as foreseen
from the counts, lie at least 64 cycles from those of the slices already
running. After the fill the 16 carries are foreseen at least 57 cycles
apart, and the run fails if two come closer than 24 cycles, the span of one
read.

Aiming
------

With the bus idle before it, a read started at an ``hclk`` edge takes the
counter ``floor((phase + delay) / period)`` ``clk`` cycles after its start,
where the phase is that of the edge against ``clk`` and the delay is the
bridge's path (four ``hclk`` periods and two ``clk`` periods). The bench
learns the range of delays that every clean read of an issue counter allows,
away from carries, since those values name one cycle, and measures both
clock periods from their edges. A phase whose lag is the same over the whole
range is known whether or not a read has started at it, so the aim does not
depend on the clock ratio. Until release 1.3 the bench kept one lag for each
phase in ps instead, and at 1.111 ns it learned too few of them to aim at
every second-byte carry (Testbench: counter carry reads at any clock ratio). It also learns the offset
of each counter kind from the issue counters, which must be 0 for every
kind.

To aim at a carry, the bench predicts the cycle in which the count reaches
the boundary by repeating the loads' nine-cycle period, and starts the read
at the edge whose lag takes exactly that cycle, the cycle before it or the
cycle after the last pending one, in turn (pending, before, pending,
after). A second-byte carry takes the bus whenever one is near. After the
read the bench sorts it by the carry's actual cycle. A pending read must
return the value of the cycle after the last pending one, and every other
read the value of the cycle it took. A probe of the bridge's handshake in a
scratch bench, not kept in the project, agreed with this sorting on all
1,747 aimed reads of a run, with no read waiting outside a pending carry.

The run prints a table of the aimed reads of each counter and byte, and
fails (``BENCH FAIL``) when a counter has fewer than 8 reads that met a
pending carry out of its first byte or none out of its second byte, when a
clean read gives a lag outside the delay range learned before it, when a
counter stops short of its goal (66,048 for issue and replay counters,
twice that for kill counters), or when the fill leaves a slice with fewer
than 24 entries.

Figures
-------

From ``make bench`` (test=bus) with release 1.2's bench at 1.176 ns,
identical in the four-state simulator. The repaired bench's least counts by
period and seed are in its own record (Testbench: counter carry reads at
any clock ratio).

.. list-table::
   :header-rows: 1

   * - Kind and byte
     - Aimed reads, per counter
     - Before
     - Pending
     - After
   * - Issue, first byte
     - 52 to 57
     - 13 to 14
     - 26 to 29
     - 13 to 14
   * - Issue, second byte
     - 1
     - 0
     - 1
     - 0
   * - Kill, first byte
     - 83 to 139
     - 21 to 35
     - 42 to 70
     - 20 to 34
   * - Kill, second byte
     - 2
     - 0
     - 2
     - 0
   * - Replay, first byte
     - 49 to 52
     - 12 to 13
     - 25 to 26
     - 12 to 13
   * - Replay, second byte
     - 1
     - 0
     - 1
     - 0

No aimed read missed its cycle or lost its carry. The phase made 2,368
reads in 67,060 cycles, 1,747 of them aimed, and 1,778 of all reads spanned
a carry out of the first byte. Its summary lines are::

  FIGURE carry_reads_aimed_byte1 1715
  FIGURE carry_reads_pending_byte1 863
  FIGURE carry_reads_pending_byte1_least 25
  FIGURE carry_reads_aimed_byte2 32
  FIGURE carry_reads_pending_byte2 32
  FIGURE carry_reads_pending_byte2_least 1

Run times, one after the other on the shared machine, in s:

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator, before
     - Verilator, after
     - Four-state simulator (3 threads), before
     - Four-state simulator (3 threads), after
   * - bus
     - 13.3 to 14.5
     - 13.8 to 15.8
     - 5.8
     - 7.0
   * - All eleven runs
     - 20.7
     - 21.2
     - 21.0
     - 22.9

The whole bus run takes 71,050 cycles against 70,613 before. Every run
passes in both simulators (``make bench``, ``make bench-four-state``).

Mutants
-------

``make bench-carry-mutant`` applies the patch of top mutant 3 of release
1.1's draw (tests/formal) to a copy of the counters in the build folder and
runs the bus run, which must fail. It fails with 748 errors, the first::

  ERROR cycle 4285: counter 4 reads 0, model 250 to 263 in cycles 4273 to 4286
  ERROR cycle 4506: counter 11 reads 518, model 758 to 790 in cycles 4494 to 4507

The patch changes the select of every slice. Mutant 3 of the release run,
built from that run's mutated RTL with this bench and run with
``+signoff_mutant=3`` (``make bench-carry-signoff-mutant
CARRY_MUTANTS=<mutants folder> CARRY_MUTANT=3``), changes slice 3's select
only. Its bus run fails with 93 errors: 91 reads of counter 3, the issue
counter of slice 3, outside their window, because they took the counter at
a carry that slice 3's replay counter did not share, and no read of counter
3 that met a pending carry at either byte. The other 23 counters pass. The
first error::

  ERROR cycle 6205: counter 3 reads 1792, model 2042 to 2055 in cycles 6193 to 6206

Two scratch copies of the counters, with a pending flag that leaves out one
carry register, fail too. Without ``carry_q[1]`` the run has 712 errors and
no read that met a pending carry at the first byte. Without ``carry_q[2]``
all 32 aimed reads at the second byte fail, the first ``counter 15 reads 6,
model 65526 to 65566 in cycles 28270 to 28283``.

Weaknesses
----------

* The carry into the fourth byte needs 16,777,216 events and is beyond a
  run.
* An issue or replay counter meets its second-byte carry once, so the run
  has a single pending read of it. A change of the dispatch, grant or
  handshake timing that moves the carries or the lag can leave a counter
  without one. The run then fails rather than passing without the reads,
  but the phase would need retuning.
* The lag is learned, not derived from the specification, and only the
  read's window is checked against the interface.
* The phase first learned a kill offset of -1: the model's
  ``event_kill_count`` counted the kills of the cycle before, where the
  specification (Slice, Free count and events) counts those of two cycles
  before. The model now follows the specification, the learned offsets are
  0, and the run fails on any other offset or on a lag conflict (``make
  check-bench-kill-timing-fault`` applies the old model and must fail).
* Gate-level runs were not run. The bus run's length grows by 437 cycles,
  under 1%, but every slice is now full for 67,000 cycles.
