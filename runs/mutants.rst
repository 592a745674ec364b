Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level, and the testbench runs must catch 26 and 14
of them. The first draws left survivors that showed gaps in the stimulus:
the high columns, the high entries of a full slice, and wakeups that meet a
kill or a clear in the same cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - First bench
     - Virus, counters, stress run
     - Directed column cases, full-slice stress
     - Counter carries, checks of the readings
     - Release 1.1
   * - Slice, all modules
     - 21 of 30
     - 23 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - Slice, control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Top, all modules
     - 21 of 30
     - 22 of 30
     - 26 of 30
     - 27 of 30
     - 26 of 30
   * - Top, control logic
     - 19 of 20
     - not run
     - 19 of 20
     - 19 of 20
     - 19 of 20

The last column comes from the sign-off runs of release 1.0.1, which hold
the counter slave repaired by the ECO (``make signoff-eco`` at commit
0f37117). All eleven runs passed, and coverage rose to 100% of lines and
branches at the top, since run ``reset_write`` reaches the slave's waiting
ERROR branch, and stayed at 100% at the slice. On the committed slave, run
``reset_write`` fails, and a run that fails on the original stops coverage
and the mutants (Core reset and counter requests, below);
``make signoff-repaired`` gave the same scores on the repaired design (a
target of release 1.0.1, commit 35d4fd8; release 1.1 has the repair in its
RTL).

The column of release 1.1 comes from its release run (``make signoff
SIGNOFF_FLAGS=--release`` at commit 0b131d1). Its RTL has the slave's
repair and the counter select written by slice, and the top's draw changed
with it: its mutant 3 is new and survives (below), and its mutant 5 is now
a change of the dispatch logic, caught by the credit run. Mutants 9, 11, 16
and control 106 are the same as before and survive as before.

Each survivor was answered with a better test, never with a change of the
design or the draw. The directed cases place an op in a chosen entry of a
chosen slice by the dispatch rules: a kill of column 15 while a dependent
chain broadcasts into entry 0, entry 9 of a full slice retiring while a store
with live columns is broadcast, entry 17 woken with column 10 while all 16
columns are held, and near tags in a full slice. The full-slice stress phase
fills every slice to its last entries with slow chains and loads read
through both source slots.

Survivors and their checks
--------------------------

The survivors of the earlier draws were read and judged out of reach. Each
reading now has a check that runs in every bench run and fails the run
(``BENCH FAIL``) when its condition is broken, or a proof. Each check was
seen to fail once on a bad input: a change to a scratch copy of the RTL or
of the bench, never to the design or the bench themselves.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Level and mutant
     - Reading
     - Check that stands
     - Seen to fail on
   * - Top 5
     - Wrong: the carry of ``carry_q[1]`` leaves the low byte, every 256
       replays, not 65,536.
     - Caught by the bus run's counter carry phase (below).
     - RTL copy whose counter 19 drops ``carry_q[1]`` from its pending
       flag: 136 reads of the run return a value 256 short, the first
       ``counter 19 reads 512, model 762 to 775 in cycles 4392 to 4405``.
   * - Top 9
     - Wrong in part. The bus rule holds, but a short core reset could
       leave a request behind (Core reset and counter requests, below).
     - Assertion ``transfer to 0x.. taken while the slave holds the last
       one``: the slave takes no transfer while its ready is low. Run
       ``reset_write`` reaches the reset case, which fails on the
       committed slave and passes with the staged repair.
     - Scratch bench with ``ahb_hready`` tied high and the address phase
       held through the data phase: workload run, ``ERROR cycle 3050:
       transfer to 0x00 taken while the slave holds the last one``.
   * - Top 11
     - Holds: the first cycle after reset carries no lane word and no
       load-port issue, and a report then finds no held load.
     - Assertions ``lane word in the first cycle after reset`` and ``load
       port issue in the first cycle after reset``, in the cycle in which
       the core domain leaves reset.
     - Scratch bench whose rename drives its reset-time words one cycle
       longer: core_reset run, ``ERROR cycle 169: lane word in the first
       cycle after reset, rn_valid 11111111``.
   * - Top 16 and control 106
     - Holds: loads are steered to slices 0 to 2 only (the specification,
       Rotation and steering).
     - Check ``load on issue port N``, on every issue of every run. Every
       op sent issues before its run drains, unless a core reset flushes
       it, so a load steered elsewhere shows there.
     - RTL copy with the dispatch connections (valid, word, column, free
       count) of slices 0 and 4 swapped: workload run, ``ERROR cycle 34:
       load on issue port 4``; with slices 0 and 6, ``load on issue port
       6``.
   * - Top 3 (release 1.1)
     - Wrong: the counter index's top bit taken as 1 where the select picks
       a pending carry makes a read of an issue counter wait on the slice's
       replay counter, and a read of a kill counter on none. The bench
       reads no issue or kill counter at a carry, and the testbench is
       locked.
     - Proof of the counter select against release 1.0's (``make
       check-formal-counter-select``), which fails on the mutant (``make
       check-formal-counter-select-mutant``).
     - The mutant itself, as a patch to a copy of the RTL: one cell of the
       select's pending path stays unproven.
   * - Slice 10
     - Holds: a ready source with a count of 1 for one cycle reaches the
       same next state.
     - Proof (Proofs, below).
     - The same proof with the constant set to 2 instead of 1 fails at the
       first step.
   * - Slice 22 and 26
     - Holds: a waiting source of an issued entry matches a remote bus only
       if two buses carry one register in one cycle.
     - Assertion ``ports S and T broadcast register R in one cycle``. The
       buses are the registered grants, so each shows on its issue port in
       the same cycle.
     - Scratch bench that gives op 3 the destination register of op 2:
       transit run, ``ERROR cycle 36: ports 5 and 6 broadcast register 2 in
       one cycle``.

Counter carries
---------------

Counter 19 counts the replays of slice 3. After the bus run's own checks, a
phase sends three loads that miss until the phase ends and 24 stores in
slice 3 that read them. The loads re-arm their readers every nine cycles and
take turns, so slice 3 grants a replayed store in nearly every cycle. The
bus reads counter 19 back to back. A read that would still be on its way at
the next carry is aimed at it: it starts when the count is a few short of
the carry. The value that it returns shows the cycle in which it took the
counter, and the aim follows from one read to the next. Each read is
compared with the model over its window, as every counter read is, so a
value one byte short fails the run. At the end the loads hit, the run
drains, and every counter is compared exactly at a quiet point.

.. list-table::
   :header-rows: 1

   * - Figure of the bus run
     - Value
   * - Replays in slice 3 during the phase
     - 66,575 (counter 19 from 1 to 66,576) in 66,639 cycles
   * - Carries out of the low byte, into the third byte
     - 260, 1
   * - Reads of counter 19
     - 4,161, of which 260 span a carry out of the low byte
   * - Aimed reads that took the counter while a carry was pending or in
       the cycle after
     - 130 of 260, one of them at the carry into the third byte
   * - RTL copy without ``carry_q[1]`` in the pending flag
     - 136 reads a byte short
   * - RTL copy without ``carry_q[2]`` in the pending flag
     - 1 read short by 65,536: ``counter 19 reads 1, model 65531 to 65544``
   * - Whole run
     - 70,613 cycles
   * - Time, Verilator
     - 14.9 s
   * - Time, four-state simulator
     - 12.1 s with 3 threads (31 s of processor time); 8.3 s with 1
       thread (15 s)

The other nine runs take 0.1 to 1.9 s each in Verilator and 0.8 to 3.9 s in
the four-state simulator with 3 threads. Sign-off counted 19.7 s of simulation for all ten runs
at the top (6.8 s before). Gate-level runs of the bus run take longer: at
the 1.3 us of simulated time per second that the present gate-level runs
reach, the bus run's 83 us take about a minute for each of its eight
gate-level runs. This is an estimate; gatesim was not run.

Test gap: the carry into the fourth byte (``carry_q[3]``) needs 16,777,216
replays, over 16 million cycles, far beyond a run. The phase stops after
1,000 cycles without a replay, or short of its count, with ``BENCH FAIL``.

Core reset and counter requests
-------------------------------

The check on mutant 9 found a fault in the RTL of release 1.0. A core reset
could leave a counter request behind, and the read after it then returned a
value from before the reset. A ``rst_n`` held low for four ``clk`` cycles,
the least that the specification allows (Reset), is seen in ``hclk`` for two
or three edges. A ``CONTROL`` write whose address phase met the first edge
that saw it was accepted as a normal write, because the slave's copy of the
reset lags one more edge. In the next edge the slave raised the clear's
start from its write-data state without looking at the reset, and the
fabric half took that start once its own reset had ended. The transfer
ended with ERROR, but the clear's request stayed up. The read that followed
completed on that request's acknowledge and returned the value held from the
last read before the reset. Perch-IQ interface (AHB-Lite registers, Resets)
requires the counter's value in the read's window and a normal answer to the
first transfer after a reset.

Run ``reset_write`` shows it: 48 trials of a four-cycle core reset, with a
``CONTROL`` write or a read started over eight cycles around it and counter
0 read before and after. On the RTL of release 1.0, 4 of the 24 write trials
returned 20 to 23, counter 0 before the reset, where the model holds 0, in
both simulators. The 24 read trials passed. The run is the only one that
reaches the slave's ERROR branch for a transfer that waits when the core
reset arrives.

The repair is one branch of the slave: a write in its data phase ends with
ERROR when the core side has gone into reset, and raises no start. With it
all 48 trials pass in both simulators (``make check-eco-bench`` runs them in
Verilator). A top layout rebuilt with it missed its clock and setup limits,
so the repair is a patch in eco/ that a routed ECO on top 11 carries (runs,
top slave repair). The run is in the bench's run list. It passed on the ECO
and failed on the slave of release 1.0. Release 1.1 has the repair in its
RTL, and the run passes in every sign-off run of it.

Proofs
------

Slice mutant 10 and the reading of top mutant 9 are proved with sby, and
the counter select of release 1.1 is proved equal to release 1.0's with
Yosys's equivalence passes. ``make check-formal`` runs the proofs, and
``make check-formal-fault`` shows each failing on a faulted copy, and the
select's proof failing on top mutant 3.
The mutated and faulted copies are made in the build folder from patches to
the RTL (tests/formal).

The slice proof is a miter of two copies of the entry, one whose second
source uses the mutated source update. Both start from the same state,
every input is free, and both write the word register on ``write`` in place
of its clock gate. It proves by k-induction (smtbmc with Yices, depth 3,
4 s) that every output stays equal, and every register too, except the
second source's count, which may be 1 where the original holds 0 while the
source is ready. The same miter with the constant set to 2 fails at the
first step.

The handshake proof holds the bus slave and the counter bridge as the top
connects them, with the slave's own ready as ``ahb_hready``, so a master
presents a transfer only while that ready is high. It states that the
bridge's fabric half never holds a pending read while an older request is
up, the only state in which mutant 9 acts. The resets enter as synchronizer
outputs in ``hclk``, and the core reset seen there stays low for at least
two edges once it falls, the least that a four-cycle ``rst_n`` allows. The
core half's reset, both clocks and the counter inputs are free. On the
committed slave the proof fails with a counterexample of ten ``hclk`` edges,
the ``reset_write`` case above (listed in signoff/pending). With the repair
it holds (abc pdr, under 1 s, ``make check-formal-counter-handshake-eco``).
A cover run, not kept in the project, reached a completed read, a completed
clear and a ``CONTROL`` write in its data phase under a two-edge core reset.
With a core reset seen for one edge only, shorter than the specification
allows, the repaired slave fails too, so the proof has no margin below the
four-cycle minimum.

The bench's own core resets of two and three ``clk`` cycles (core_reset and
credit runs) are shorter than the four that the specification asks for.

The directed cases and the counter carry phase depend on the present
dispatch and grant timing. A legitimate change of that timing leaves them
passing but may stop them catching these mutants, so the mutant scores must
be run again after any RTL change.
