Testbench: counter carry reads at any clock ratio
=================================================

The bus run's carry phase (Counter carry reads) aims bus reads of the 24
counters at the cycles in which a carry between a counter's bytes is still
pending. The interface (AHB-Lite registers) has a counter read wait in the
``clk`` domain for the counter's value, and the specification (Counters)
defines the counters. The byte carries and the cycles in which a read waits
for one are the RTL's, learned by the bench from its reads. Every counter must have a read that met a pending carry out of
its first byte and one out of its second byte. The phase failed that check at
the 900 MHz grade's period and now passes it at four periods and five seeds.
Two reset checks of the bench caught their faulted copies at 1.176 ns but
not at 1.111 ns, and are repaired too (Reset checks at every clock ratio).
Each part was measured on commit 94e23d7 with that part's change alone, in
Verilator unless it says otherwise, and is marked as before for 94e23d7 as it
stands. The joined bench is judged in Joined bench and sign-off. The RTL, the
model, the constraints and the layout scripts are unchanged.

Cause
-----

A read that starts at an ``hclk`` edge with the bus idle takes the counter a
fixed time later, in the ``clk`` cycle that the bridge's synchronizer gives
for the phase of that edge against ``clk``. The bench kept the lag of each
phase in ps in a table, learned from reads of the issue counters, and aimed
only from a phase that it had seen, or that lay between two seen phases of
equal lag. How many phases there are, and how many of them a run sees, is set
by the clock ratio.

The bench also took the ``clk`` period from ``+period_ns``. Both simulators
round each half period to 1 ps, so a run at 1.111 ns has a 1,112 ps clock,
and the phase that the bench predicted for an edge up to 24 edges ahead was
up to 44 ps off, usually on a key that the table could not hold:

.. list-table::
   :header-rows: 1

   * - ``+period_ns``
     - Simulated period (ps)
     - Phases against 2,000 ps
     - Spacing (ps)
     - Phases learned before, seeds 1 to 5
     - Bus run before
   * - 1.176
     - 1,176
     - 147
     - 8
     - 130 to 132
     - passes
   * - 1.111
     - 1,112
     - 139
     - 8
     - 97 to 116
     - fails
   * - 1.033
     - 1,034
     - 517
     - 2
     - 244 to 262
     - passes
   * - 1.237
     - 1,238
     - 619
     - 2
     - 221 to 228
     - passes

So the 900 MHz grade's run has 139 phases, not the 1,111 that the 900 MHz
grade's record counts (The bus run at 1,111 ps). A scratch copy of the old
bench with only the period corrected still failed at 1.111 ns (seed 1:
counters 17, 18, 21 and 23; seed 4: counters 1 and 7), so the table's need
for nearly every phase is the main cause and the period error adds to it.
In the failing runs every aim at those counters' single second-byte carry
was counted as lost: no edge with a lag in the table took either pending
cycle.

Fix
---

The bench now learns one delay in place of one lag a phase. A read started
at phase ``p`` takes the counter ``floor((p + delay) / period)`` cycles after
its start, and every clean read of an issue counter narrows the range of
delays that all reads so far allow. Any phase whose lag is the same over the
whole range is known, whether or not a read has started at it. In every run
below the range closed to 2 to 16 ps and holds four ``hclk`` periods plus
two ``clk`` periods (10,352 ps at 1,176 ps, within 10,347 to 10,354), which
is the bridge's path: the address phase, the slave's start and the fabric
half's pending and request registers, then the two-flop synchronizer into
``clk``.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``clk_ps`` and ``hclk_ps`` are measured between rising edges
     - The simulated period differs from ``+period_ns`` by up to 1 ps
   * - The delay range replaces the table of lags and its spreading
     - A read teaches the lag at every phase, so no exact phase has to be
       seen
   * - A read that starts at phase 0 neither teaches nor is aimed
     - The start shares its time step with a ``clk`` edge, and the bench's
       cycle count may be taken before or after that edge. This happens at
       1.034 and 1.238 ns (once in 517 and 619 ``hclk`` edges), never at
       1.176 or 1.112 ns. The read is still checked against the model
   * - An idle edge whose phase the range leaves open reads an issue counter
       rather than the next counter in turn
     - The range narrows where it is still open. In the first version
       without this, it stayed 48 ps wide at 1.176 ns, seed 5
   * - An aim at a second-byte carry takes an edge whose lag is open between
       the carry's two pending cycles
     - Either cycle meets the carry. In the first version without this,
       the only edge that reached counter 16's carry at 1.176 ns, seed 5,
       had an open lag, and the run failed

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - Now
   * - Lag conflict (``listed_fail``)
     - Two reads that started at the same phase in ps gave different lags
     - A clean read gave a lag outside the delay range learned before it.
       A conflict no longer needs two reads at one phase, so the check's
       reach does not depend on the clock ratio. The range then widens over
       both, and no lag that a read contradicted is used again
   * - Offset of each counter kind
     - Checked on reads at phases in the table
     - Unchanged, and checked on every read whose phase has a known lag
   * - Pending reads of the first byte
     - At least 1 for each counter
     - At least 8. The fewest in the runs below is 21, and a run with
       ``+carry_target=3000`` fails with ``2 aimed reads of counter 0 met a
       pending carry out of byte 1, under 8``
   * - Pending reads of the second byte
     - At least 1 for each counter
     - Unchanged. An issue or replay counter carries out of its second byte
       once in the run, so one read is its most

The conflict check has a new message, and tools/bench_carry.mk expects it:
``N reads of the issue counters gave a lag that the delay learned before
them excludes``. tests/cases/bench_lag_jitter.patch injects the same fault
into the new code: the lag of every third read is learned one cycle long.

Carry reads by period and seed
------------------------------

Bus run, ``+test=bus +period_ns=P +seed=S``, least count of pending reads a
counter at the first and second byte. A second-byte carry of every counter
kind was met by an aimed read in every run after the change (32 of 32). Wall
times are with three runs side by side after, and two before, so they are
only a rough guide (see Run times):

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Seed
     - Before: result, byte 1, byte 2
     - After: result, byte 1, byte 2
     - After: delay learned (ps)
     - After: wall time (s)
   * - 1.176
     - 1
     - PASS, 26, 1
     - PASS, 26, 1
     - 10,347 to 10,354
     - 14.7
   * - 1.176
     - 2
     - PASS, 25, 1
     - PASS, 27, 1
     - 10,347 to 10,354
     - 14.7
   * - 1.176
     - 3
     - PASS, 25, 1
     - PASS, 27, 1
     - 10,347 to 10,354
     - 14.2
   * - 1.176
     - 4
     - PASS, 26, 1
     - PASS, 27, 1
     - 10,347 to 10,354
     - 17.3
   * - 1.176
     - 5
     - PASS, 26, 1
     - PASS, 26, 1
     - 10,347 to 10,354
     - 19.0
   * - 1.111
     - 1
     - FAIL, 17, 0 (3, 17, 21, 23)
     - PASS, 21, 1
     - 10,219 to 10,226
     - 15.3
   * - 1.111
     - 2
     - FAIL, 16, 0 (3, 17, 23)
     - PASS, 22, 1
     - 10,219 to 10,226
     - 22.8
   * - 1.111
     - 3
     - FAIL, 16, 0 (3, 17, 23)
     - PASS, 22, 1
     - 10,219 to 10,226
     - 22.6
   * - 1.111
     - 4
     - FAIL, 18, 0 (21)
     - PASS, 21, 1
     - 10,211 to 10,226
     - 24.2
   * - 1.111
     - 5
     - FAIL, 16, 0 (3, 17, 23)
     - PASS, 23, 1
     - 10,219 to 10,234
     - 24.6
   * - 1.033
     - 1
     - PASS, 23, 1
     - PASS, 23, 1
     - 10,068 to 10,069
     - 23.5
   * - 1.033
     - 2
     - PASS, 24, 1
     - PASS, 24, 1
     - 10,068 to 10,069
     - 25.0
   * - 1.033
     - 3
     - PASS, 24, 1
     - PASS, 24, 1
     - 10,068 to 10,069
     - 26.0
   * - 1.033
     - 4
     - PASS, 23, 1
     - PASS, 23, 1
     - 10,068 to 10,069
     - 24.4
   * - 1.033
     - 5
     - PASS, 21, 1
     - PASS, 23, 1
     - 10,068 to 10,071
     - 26.1
   * - 1.237
     - 1
     - PASS, 24, 1
     - PASS, 26, 1
     - 10,476 to 10,477
     - 25.6
   * - 1.237
     - 2
     - PASS, 26, 1
     - PASS, 27, 1
     - 10,476 to 10,479
     - 25.9
   * - 1.237
     - 3
     - PASS, 26, 1
     - PASS, 27, 1
     - 10,476 to 10,479
     - 25.9
   * - 1.237
     - 4
     - PASS, 26, 1
     - PASS, 27, 1
     - 10,476 to 10,477
     - 23.8
   * - 1.237
     - 5
     - PASS, 24, 1
     - PASS, 26, 1
     - 10,476 to 10,477
     - 25.9

The counters in parentheses are those with no read at a pending second-byte
carry. No run after the change had a lag conflict, and every kind's offset
was 0. Seeds 6 and 7 at 1.111 ns pass too (first-byte least 21 and 22,
second-byte least 1),
and so does ``+carry_target=131584`` at 1.111 ns, seed 1, in 42 s (least
counts 45 and 2, 72 of 72 second-byte carries met).

Faulted copies
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - 850 MHz grade, 1.176 ns
     - 900 MHz grade, 1.111 ns
   * - ``make bench-carry-mutant``
     - fails as it must, 872 errors, the first ``counter 4 reads 0, model
       250 to 263 in cycles 4273 to 4286``
     - fails as it must, 976 errors, the first ``counter 5 reads 0, model
       250 to 264 in cycles 4332 to 4346``
   * - ``make bench-carry-lag-fault``
     - fails on both lag checks as it must: 723 conflicts, issue offset 99
     - fails on both lag checks as it must: 410 conflicts, issue offset 99
   * - ``make check-bench-kill-timing-fault`` (bus run, four-state
       simulator)
     - fails as it must, ``kill and replay counters take their values -1
       and 0 cycles off the issue counters``
     - the same
   * - ``make check-bench-fault``, 33 copies
     - 33 fail as they must
     - 31 fail as they must with the carry repair alone.
       ``check-bench-stale-clear-fault`` and
       ``check-bench-reset-edges-fault`` give ``BENCH PASS``, as before
       this change; with the reset checks' repair joined, 33 fail as they
       must (Joined bench and sign-off)

Before this change the lag-fault copy at 1.176 ns reported 60 conflicting
phases and the same issue offset of 99. The offset 99 means that no single
offset agrees with every read, since a conflict widens the delay range until
no lag is known. Both fault copies are built from the bench as it now stands.

Reset checks at every clock ratio
---------------------------------

Two of the 33 faulted copies failed as they must at 1.176 ns but passed at
1.111 ns: the three-edge core reset of the core_reset run
(check-bench-reset-edges-fault) and the slave that starts the clear of a
CONTROL write ended with ERROR (check-bench-stale-clear-fault). Both escapes
came from scenarios that the bench reached only through the drift of ``clk``
against ``hclk``, and that drift depends on the clock ratio.

Cause
~~~~~

The core_reset run aims its 4-cycle reset at a ``clk`` edge whose phase gives
a pulse seen at exactly two ``hclk`` edges, with no ``hclk`` edge within 0.2 ns
of either end. It tried 16 edges and then went on silently at whatever phase
it had. The faulted copy aims at three edges. At 1.176 ns such a phase comes
within 11 cycles from any start, so the reset was seen at three edges and the
final edge count failed. At 1.111 ns a 4.444 ns pulse leaves a window of only
0.044 ns for three edges, and the phase of ``clk`` against ``hclk`` steps by
0.222 ns and repeats about every nine cycles, so a three-edge phase can take
up to 213 cycles to come. The search gave up, the reset fell at two edges and
the run passed. At 1.033 ns no phase gives three edges with those margins, and
the faulted copy of 94e23d7 passed there too.

The stale clear shows only when a CONTROL write is sampled at the third
``hclk`` edge after ``rst_n`` falls, in a reset seen at exactly two ``hclk``
edges. Its data phase then ends ERROR at the fourth edge, after the
synchronized reset has already released the fabric half of the counter
handshake (the specification, Reset). The faulted slave's clear is taken and
served once the core leaves reset, and its acknowledge reaches the fabric at
about ``hclk`` edge 8 after the rise. A read of counter 0 taken at edge 5 to 7
completes with the data of the read before the reset. In the 48-trial sweep
this happens only by drift. At 1.111 ns one write trial (trial 3) met a
two-edge reset this way, but its read was at edge 8, one edge after the stale
acknowledge had passed. Every other ERROR write met a three-edge reset, whose
fabric-half reset drops the clear. At 1.176 ns trials 5 and 37 combined a
two-edge reset with a read at edge 6.

Fix
~~~

The aim of the core_reset run became a task, ``aim_core_reset``, with the
number of ``hclk`` edges as an argument. It keeps the 16 tries and the phase
rule (``two_edge_phase`` became ``edge_count_phase``). When no phase is found,
it fails with ``no phase in 16 clk cycles places a 4-cycle core reset at N hclk
edges``. Between 1.0 and 1.25 ns a two-edge phase comes within four cycles
from any start, for either 1 ps rounding of the half period, so the unfaulted
runs never reach that failure.

The reset_write run ends with two aimed trials after its sweep. Each one reads
counter 0, aims a 4-cycle reset at two ``hclk`` edges and drives a CONTROL
write that is sampled at ``hclk`` edge 3 after the fall. The write must end with
ERROR, and counter 0 is then read at edge 6 (first trial) and edge 7 (second
trial) after the rise. That read must end OKAY and match the model, with the
existing message. A trial that could not be placed fails with its own
message. The sweep and its coverage checks are unchanged.

.. list-table::
   :header-rows: 1

   * - Check or file
     - Change
     - Reason
   * - core_reset run, phase aim
     - Fails when no phase is found in 16 cycles, where it went on before
     - A reset at the wrong phase passed silently
   * - reset_write run
     - Two aimed trials, with five new placement failures (reset not at
       two edges, write not at edge 3, read not at the edge asked for,
       counter 0 still 0, write ended OKAY)
     - The sweep reaches the stale-clear case only at some ratios
   * - bench_three_edge_reset.patch
     - Changes the aimed count at the call (2 to 3), where it changed the
       phase rule
     - The rule now takes the count as an argument, so the old context is gone
   * - check-bench-reset-edges-fault
     - Expects either the final edge count (3, not 2) or the aim failure for
       3 hclk edges
     - At 1.033 ns no three-edge phase exists, and at 1.111 ns it is rarely
       found in 16 tries

Each new placement failure was seen once on a scratch copy at 1.176 ns with its
aim shifted (three edges, write one edge late, read asked at edge 2, counters
cleared before the trial, slave that ends the write OKAY). The aim failure was
seen on the faulted copy itself.

Results
~~~~~~~

Faulted copies and unpatched runs in the simulator, four-state, default seed. A
result in a cell names the failing check, and trials of the sweep are counted
from 0. *Before* is 94e23d7.

.. list-table::
   :header-rows: 1

   * - clk (ns)
     - Three-edge copy, before
     - Three-edge copy, after
     - Stale-clear copy, before
     - Stale-clear copy, after
     - core_reset
     - reset_write
   * - 1.033
     - passed (escape)
     - fails, aim for 3 edges
     - fails, sweep trials 4, 5, 36
     - fails, sweep and both aimed trials
     - PASS
     - PASS
   * - 1.111
     - passed (escape)
     - fails, aim for 3 edges
     - passed (escape)
     - fails, both aimed trials
     - PASS
     - PASS
   * - 1.176
     - fails, edge count 3
     - fails, edge count 3
     - fails, sweep trials 5 and 37
     - fails, sweep and both aimed trials
     - PASS
     - PASS
   * - 1.237
     - fails, edge count 3
     - fails, edge count 3
     - fails, sweep trials 4, 5, 36
     - fails, sweep and both aimed trials
     - PASS
     - PASS

The 1.111 ns lines of the two faulted copies read::

  ERROR cycle 179: no phase in 16 clk cycles places a 4-cycle core reset at 3 hclk edges
  ERROR cycle 7985: read of 0x00 in hclk cycle 6 after rst_n rose gave 39, model 0 to 0 in cycles 7980 to 7986
  ERROR cycle 8136: read of 0x00 in hclk cycle 7 after rst_n rose gave 32, model 0 to 0 in cycles 8133 to 8137

``make check-bench-fault`` failed all 33 copies as it must in both grades. In
the 850 MHz grade ``make bench`` (Verilator) and ``make bench-four-state``
passed all 11 runs. In the 900 MHz grade both passed 10 of 11. The bus run,
measured before the carry repair above was joined, failed in both simulators
with ``no aimed read of counter 3 met a pending carry out of byte 2`` (also
for counters 17 and 23), as the bench of 94e23d7 does at 1.111 ns. The unpatched core_reset and reset_write runs passed with
``+seed=1`` to ``3`` at 1.111 ns.

Not run and open
~~~~~~~~~~~~~~~~

- At 1.033 and 1.237 ns only the two faulted copies and the two unpatched runs
  were run, in the simulator alone. The other 31 copies, the other nine runs
  and Verilator were not run at those periods.
- The faulted copies ran with the default seed only.
- The read edges of the aimed trials (6 and 7) rely on the stale acknowledge
  arriving at about edge 8 after the rise, as seen here. A handshake with a
  shorter latency would need an earlier read, and edge 5 detects it only when
  its read ends OKAY.
- The simulator rounds the half period to 1 ps, so the 1.111 ns grade's
  ``clk`` runs at 1.112 ns (from the spacing of the ``rst_n`` rises). The
  phase aim predicts with 1.111 ns. Over a 4-cycle pulse the error is 4 ps,
  well inside the 0.2 ns margin.
- Sign-off, the carry checks (bench-carry-mutant, bench-carry-lag-fault) and
  check-xprop were not run.

Whole runs
----------

``make bench`` passes all 11 runs at both grades. ``make bench-four-state``
passes all 11 runs at both grades (GRADE=900 in 52.9 s, GRADE=850 in
54.1 s, each with its compile), and its bus run gives the same figures as
Verilator: at 1.111 ns byte 1 least 23, byte 2 least 1, 1,785 aimed
first-byte reads; at 1.176 ns least 27 and 1, 1,761 aimed.

Run times
---------

The bus run alone with its default seed, one run at a time on an otherwise
idle machine, in s (Verilator). Two passes gave these spreads, so the change
does not move the run time beyond the machine's own variation, and every run
stays well within the 40 s budget:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Before
     - After
   * - 1.176
     - 25.9, 26.1
     - 25.6, 21.8
   * - 1.111
     - 24.2, 20.3 (fails)
     - 22.1, 25.1

The whole ``make bench`` took 34.7 s at GRADE=850 after the change. The
four-state simulator's bus run at GRADE=900 took 14.1 s with its compile.

Joined bench and sign-off
-------------------------

The joined bench is that of commit 8794771, the release commit, with
both repairs. These runs were made on it:

.. list-table::
   :header-rows: 1

   * - Run
     - 850 MHz grade, 1.176 ns
     - 900 MHz grade, 1.111 ns
   * - Sign-off's bench check, ``--only bench --record``, at the slice's
       and the top's configuration
     - all 11 runs pass at both; 1,761 aimed first-byte reads, least
       pending counts 27 and 1
     - all 11 runs pass at both; 1,785 aimed first-byte reads, least
       pending counts 23 and 1
   * - ``make check-bench-fault``, 33 faulted copies
     - 33 fail as they must
     - 33 fail as they must, the stale clear and the three-edge reset
       among them
   * - ``make bench-carry-mutant``
     - fails as it must
     - fails as it must
   * - ``make bench-carry-lag-fault``
     - fails on both lag checks (723 conflicts, issue offset 99)
     - fails on both lag checks (410 conflicts, issue offset 99)

The three-edge faulted copy fails at 1.111 ns on the aim's limit of 16
cycles. A scratch copy of it whose aim may search 256 cycles, run once in
the four-state simulator and not kept as a make target, reaches a
three-edge phase at both periods and fails on the edge count itself::

  1.111 ns: ERROR cycle 2703: the fewest hclk edges that saw a core reset is 3, not 2
  1.176 ns: ERROR cycle 2515: the fewest hclk edges that saw a core reset is 3, not 2

At 1.111 ns the long search also lets the traffic drain before the reset,
so that run fails two more checks (no op flushed, no late load report).

A reading of the repair found that a counter clear that also takes the
cycle after it passes every bench run at both periods, since every CONTROL
write that ends OKAY comes with the core drained (design review, row 63).
The counter carry proof's reference clears in the clear's cycle alone, and a
faulted copy of the counters with that clear
(tests/formal/counter_carry_clear.patch) fails the proof with a
counterexample (``make check-formal-counter-carry-fault``). A bench run with
a clear under traffic is still open.

The release run of commit 8794771 cloned the repository into a new folder
with an empty build folder, built both grades' slices (``make
slice-views``) and then both tops (``make top-final``), the two grades side by
side, and then ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10``
and ``make GRADE=900 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10``, the
second once the first's top run had ended, so that one whole sign-off run
ran at a time. The final DEFs equal release 1.2's (850 MHz: slice
b48fa810..., top b9a9b764...) and release 1.3's (900 MHz: slice 13b96e3d...,
top 7163f405...). The clone lies outside the folder that holds the locked
files, so each run's ``lock`` check is not applicable there; ``signoff
lock`` and each configuration's ``--only lock`` pass in the working
checkout on the same files. A first attempt at the same commit, with
``make -j3``, stopped in the layout flow, which is not safe under ``-j``,
and was discarded.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, ``--release``
     - Mutants caught, all and control
     - Line and branch coverage
   * - ``iq_slice``
     - SIGNOFF PASS, 27 passed
     - 27 of 30, 20 of 20
     - 100%, 100%
   * - ``iq_top``
     - SIGNOFF PASS, 29 passed
     - 27 of 30, 19 of 20
     - 99.4%, 99.2%
   * - ``iq_slice_900``
     - SIGNOFF PASS, 27 passed
     - 27 of 30, 20 of 20
     - 100%, 100%
   * - ``iq_top_900``
     - SIGNOFF PASS, 29 passed
     - 27 of 30, 19 of 20
     - 99.4%, 99.2%

Release 1.2's figures were 27 of 30 and 20 of 20 with 100% of lines at the
slice, and 27 of 30 and 19 of 20 with 99.4% of lines at the top. Every
project check of both grades in the same run passed (both make calls ended
with status 0), among them the 33 faulted copies, ``bench-carry-mutant``
and ``bench-carry-lag-fault`` at each grade's period.
The sign-off excerpts are in runs/signoff_iq_slice.txt,
runs/signoff_iq_top.txt, runs/signoff_iq_slice_900.txt and
runs/signoff_iq_top_900.txt, and the own checks' in runs/checks_own.txt and
runs/checks_own_900.txt.

Not run, and weaknesses
-----------------------

* ``make bench-carry-signoff-mutant``, which takes a mutant of a sign-off
  run's draw, was not run.
* No bench run clears the counters under traffic (design review, row 63),
  and aimed reads off their cycle or lost do not fail the run by themselves
  (row 68).
* The 900 MHz grade's bench runs at 1,112 ps, not 1,111 ps, because the
  simulator rounds the half period. The clock generator is unchanged,
  since it drives every run.
* The kill counters' second-byte carries are not spaced from the other
  counters' carries. A kill counter has two, so one lost read does not fail
  the run, and in these runs none was lost.
* The delay model holds for a read started with the bus idle, as every read
  of the phase is. A read that waits on a previous handshake would show as
  a conflict and fail the run.
