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
     - Release 1.2
   * - Slice, all modules
     - 21 of 30
     - 23 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - Slice, control logic
     - 19 of 20
     - 20 of 20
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
     - 27 of 30
   * - Top, control logic
     - 19 of 20
     - not run
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20

The fourth column comes from the sign-off runs of release 1.0.1, which hold
the counter slave repaired by the ECO (``make signoff-eco`` at commit
0f37117). All eleven runs passed, and coverage rose to 100% of lines and
branches at the top, since run ``reset_write`` reaches the slave's waiting
ERROR branch, and stayed at 100% at the slice. On release 1.0's slave, run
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

The column of release 1.2 comes from its release run (``make signoff SIGNOFF_FLAGS=--release`` at commit b04726e). Its bench
reads all 24 counters around their carries (Counter carries, below), which
catches top mutant 3, and the slave's repair for the fabric reset (design
review, row 35) left the draw as it was. The survivors are slice 10, 22 and
26, top 9, 11 and 16, and top control 106. Each of them is proved to change
no output in any run that keeps to the interface (Survivors and their
proofs, below), so none rests on a bench assertion any more.

Each survivor was answered with a better test, never with a change of the
design or the draw. The directed cases place an op in a chosen entry of a
chosen slice by the dispatch rules: a kill of column 15 while a dependent
chain broadcasts into entry 0, entry 9 of a full slice retiring while a store
with live columns is broadcast, entry 17 woken with column 10 while all 16
columns are held, and near tags in a full slice. The full-slice stress phase
fills every slice to its last entries with slow chains and loads read
through both source slots.

Survivors and their proofs
--------------------------

The survivors of the earlier draws were read and judged out of reach. Until
release 1.1 some readings rested on bench assertions of the rules that keep
a run from them. Release 1.2 proves every survivor unobservable by
k-induction on small units, under interface rules that the specification
states, joined by written arguments (runs, survivor proofs; ``make
check-formal``). Each proof fails on a bad input (``make
check-formal-fault``), and each bench assertion of the earlier readings
still runs. The table keeps each reading, the check or proof that stands,
and the bad input it was seen to fail on: a change to a scratch copy of the
RTL or of the bench, never to the design or the bench themselves.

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
     - Caught by the bus run's counter carry phase (below), and proved
       with every carry (``make check-formal-counter-carry``).
     - RTL copy whose counter 19 drops ``carry_q[1]`` from its pending
       flag: 136 reads of the run return a value 256 short, the first
       ``counter 19 reads 512, model 762 to 775 in cycles 4392 to 4405``.
   * - Top 9
     - Wrong in part. The bus rule holds, but a short core reset could
       leave a request behind (Core reset and counter requests, below).
     - The handshake proof (Proofs, below), which holds on the committed
       slave. The bench's master check (``address phase ... started or
       changed while the slave held ready low``) and run ``reset_write``
       still run.
     - Release 1.0's slave: the proof fails with a counterexample of ten
       ``hclk`` edges (``make check-formal-counter-handshake-fault``).
   * - Top 11
     - Holds: the first cycle after reset carries no lane word and no
       load-port issue, and a report then finds no held load.
     - Proofs ``clear-filter`` and ``clear-fifo`` (runs, survivor proofs):
       the report filter and the lane FIFOs give the same outputs with the
       mutant from reset on, the FIFOs under the credit protocol.
     - The filter keeping its history through reset, and the FIFOs without
       the credit rule: each proof fails with a counterexample.
   * - Top 16 and control 106
     - Holds: loads are steered to slices 0 to 2 only (the specification,
       Rotation and steering).
     - Proofs ``dispatch-steer``, ``slice-load`` and ``entry-load-16``,
       ``entry-load-106``: dispatch never sends a load to slices 3 to 7, a
       slice sent no load holds none, and an entry written no load acts as
       the mutant's. The bench's check ``load on issue port N`` still runs,
       flushed loads included.
     - Dispatch without the credit rule sends a load to slice 7; the slice
       and entry proofs fail with loads dispatched.
   * - Top 3 (release 1.1)
     - Wrong: the counter index's top bit taken as 1 where the select picks
       a pending carry makes a read of an issue counter wait on the slice's
       replay counter, and a read of a kill counter on none.
     - Caught in release 1.2 by the bus run, which reads all 24 counters
       around their carries. The select's proof against release 1.0's also
       fails on it (``make check-formal-counter-select-mutant``).
     - The mutant as a patch (``make bench-carry-mutant``): ``counter 4
       reads 0, model 250 to 263 in cycles 4273 to 4286``.
   * - Slice 10
     - Holds: a ready source with a count of 1 for one cycle reaches the
       same next state.
     - Proof (Proofs, below).
     - The same proof with the constant set to 2 instead of 1 fails at the
       first step.
   * - Slice 22 and 26
     - Holds: a waiting source of an issued entry matches a remote bus only
       if two buses carry one register in one cycle.
     - Proofs ``bus-live-22`` and ``bus-live-26`` on two entries, with
       ``age-grant`` (runs, survivor proofs), under the rule that one tag is
       on one bus at most in a cycle (Perch-IQ specification, Source
       state). The bench's assertion ``ports S and T broadcast register R
       in one cycle`` still runs.
     - Without the tag rule each proof fails in step 3; the assertion fails
       on a scratch bench that gives op 3 the destination of op 2.

Counter carries
---------------

Release 1.1's bus run read counter 19 (the replays of slice 3) back to back
and aimed reads at its carries out of the low byte and into the third. Its
phase read no issue or kill counter at a carry, which left top mutant 3
alive. Release 1.2's phase drives every counter past the carry out of its
second byte and aims reads at the carries out of the first and second bytes
of all 24 counters (runs, counter carry reads). In the release run's bench
1,731 reads were aimed at first-byte carries and 873 of them took a counter
while its carry was pending, at least 27 for each counter, and all 32 reads
aimed at second-byte carries met them.

The carry into the fourth byte needs 16,777,216 events, far beyond a run.
The counters and all their byte carries are proved instead at full width by
k-induction against a 32-bit reference count, with the read's pending flag
exact, and four faulted carries fail (runs, counter carry proof; ``make
check-formal-counter-carry``).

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
Yosys's equivalence passes. Release 1.2 adds the proofs of slice mutants 22
and 26 and top mutants 11, 16 and control 106 (runs, survivor proofs) and
the counter carry proof. ``make check-formal`` runs the proofs, and ``make
check-formal-fault`` shows each failing on a faulted copy, and the select's
proof failing on top mutant 3.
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
slave of release 1.0 the proof fails with a counterexample of ten ``hclk``
edges, the ``reset_write`` case above. With the repair, and with release
1.2's held transfer, it holds (abc pdr, under 1 s, ``make
check-formal-counter-handshake``).
A cover run, not kept in the project, reached a completed read, a completed
clear and a ``CONTROL`` write in its data phase under a two-edge core reset.
With a core reset seen for one edge only, shorter than the specification
allows, the repaired slave fails too, so the proof has no margin below the
four-cycle minimum.

Until release 1.1 the bench's own core resets in the core_reset and credit
runs were two and three ``clk`` cycles long, shorter than the four that the
specification asks for. Release 1.2 holds every core reset for four cycles
or more (runs, testbench reset lengths).

The directed cases and the counter carry phase depend on the present
dispatch and grant timing. A legitimate change of that timing leaves them
passing but may stop them catching these mutants, so the mutant scores must
be run again after any RTL change.
