Testbench: counter carry reads at any clock ratio
=================================================

The bus run's carry phase (Counter carry reads) aims bus reads of the 24
counters at the cycles in which a carry between a counter's bytes is still
pending (Perch-IQ specification, Counters; Perch-IQ interface, AHB-Lite
registers). Every counter must have a read that met a pending carry out of
its first byte and one out of its second byte. The phase failed that check at
the 900 MHz grade's period and now passes it at four periods and five seeds.
Every figure below is from commit 94e23d7 with this change to tb/iq_tb.sv,
tests/cases/bench_lag_jitter.patch and tools/bench_carry.mk, in Verilator,
unless it is marked as before (94e23d7 as it stands). The RTL, the model
and the constraints are unchanged.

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
     - 31 fail as they must. ``check-bench-stale-clear-fault`` and
       ``check-bench-reset-edges-fault`` give ``BENCH PASS``, as before
       this change

Before this change the lag-fault copy at 1.176 ns reported 60 conflicting
phases and the same issue offset of 99. The offset 99 means that no single
offset agrees with every read, since a conflict widens the delay range until
no lag is known. Both fault copies are built from the bench as it now stands.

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

Not run, and weaknesses
-----------------------

* Sign-off runs, gate-level runs, coverage and the sign-off mutant draw were
  not run, nor ``make bench-carry-signoff-mutant``, which needs a sign-off
  run's mutants folder. The lock was not renewed.
* The bench pending list still holds the 900 MHz grade's bus run rows, and
  Counter carry reads (Aiming) and the 900 MHz grade's record still describe
  the table of lags.
* The 900 MHz grade's bench runs at 1,112 ps, not 1,111 ps, because the
  simulator rounds the half period. The clock generator is unchanged,
  since it drives every run.
* The kill counters' second-byte carries are not spaced from the other
  counters' carries. A kill counter has two, so one lost read does not fail
  the run, and in these runs none was lost.
* The delay model holds for a read started with the bus idle, as every read
  of the phase is. A read that waits on a previous handshake would show as
  a conflict and fail the run.
