Virus run: shape of the power workload
======================================

The virus run (``+test=virus``) is the workload for the power and static drop
figures of both levels. By its definition every slice is full, all eight
slices grant in every cycle, every grant's wakeup finds a waiting source, and
a load report is killed in every other cycle. This record gives what the run
measured before, why it fell short, what changed and what it measures now.
The rules that keep the run from the definition are in the specification
(Perch-IQ specification, Power workload).

Before
------

Each chain op read the chain op 40 before it, one op in 20 was a load, and
one chain op in eight also read the newest load. All eight slices granted in
86.1% of the measured cycles. In each of the 393 missed grants the slice held
14 to 23 entries, but none of them could request. Slices 2 to 7 had about
four ready ops on average, and a kill or an uneven arrival used them up. A
slice that misses a grant has nothing on its wakeup bus in the next cycle, so
393 of the 395 missed wakeups followed a missed grant, and the share of
cycles with both was 0.769.

The mean of 161.1 valid entries is what the availability rule allows. An
entry that a grant frees stays empty for four cycles before dispatch can fill
it, so a slice that takes ``r`` new ops a cycle holds about ``24 - 4r``
entries (Perch-IQ specification, Dispatch). The run dispatched 6.5 new ops a
cycle. Kills came in 40.3% of the cycles. The columns had 2.3 free on average
and none in 4.9% of the cycles, and rename had no free register in 7.1% of
the cycles.

Change
------

Only the virus stimulus in the testbench changed. Its figures are counted as
before, because each counter already measures one part of the definition.

- Each chain op reads the chain op 56 before it, which keeps six to nine ops
  ready in every slice on average. Each step of four in this distance holds
  about three more registers in flight, and at 56 the run leaves 3.9 of
  rename's 255 registers free on average.
- Every fifth group of eight ops ends in two loads with no sources, so one op
  in 20 is a load as before. One chain op 62 ops later reads each load, late
  enough that the load has issued before the rest of that chain. A kill then
  re-arms that reader and the part of its chain that issued before the kill.
- The first chain ops wait for a chain of eight divides, so the slices fill
  before the chains begin to issue. Without this start the full share is
  0.984 instead of 0.989.
- A stimulus check fails the run if a chain op would read a register outside
  rename's window of 64, because rename then sends the source as ready and
  the chain breaks without notice.
- The kill pacing is unchanged. A report is killed when it comes at least two
  cycles after the last kill, and one load is killed at most five times.

After its figures the run now ends with a directed case. It wakes the second
source of the op in entry 21 of slice 5 back to back from entry 20, with a
wakeup that carries the column of a load that then misses. The old shape
reached entry 21 now and then, and it was the only run that caught mutant 93
of the slice's control draw, which drops that wakeup's live column from the
retire test. The new shape keeps the slices at 19 to 21 entries and missed
it. The case catches it again. It runs after the measured window and does
not change the figures.

Results
-------

The figures are from ``make bench``, and ``make bench-four-state`` prints the
same lines. Both measure 2,700 cycles after 200 cycles of filling.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Before
     - After
   * - ``virus_full_grant_share``
     - 1.0
     - 0.861
     - 0.994
   * - ``virus_full_wakeup_share``
     - 1.0
     - 0.860
     - 0.993
   * - ``virus_full_share``
     - 1.0
     - 0.769
     - 0.989
   * - ``virus_entries_mean``
     - 192
     - 161.1
     - 158.2
   * - ``virus_kill_share``
     - 0.5
     - 0.403
     - 0.404

A traced copy of the bench, kept outside the repository, gave the measures
behind these figures.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - Slice-cycles without a grant
     - 393
     - 17
   * - New ops dispatched a cycle
     - 6.50
     - 6.87
   * - Free registers in rename, mean
     - 11.4
     - 3.9
   * - Cycles with no free register
     - 7.1%
     - 25.3%
   * - Free columns, mean
     - 2.3
     - 1.8
   * - Cycles with no free column
     - 4.9%
     - 9.3%

Every one of the 17 missed grants falls in a cycle in which a kill mask
applies or in the three after it. Entries fell by 2.9 because the run now
grants more new ops, and each slice stays within 1.1 entries of its
``24 - 4r`` bound. The kill share stayed where it was. Accepted reports came
in 63% of the cycles. After 1,081 of 1,088 kills the killed load was reported
again exactly nine cycles later. Nine is odd, so such a report often comes
one cycle after another kill, where the pacing cannot take it. This happened
in 550 cycles with a report.

A longer chain would need more registers than are left free. One load in 16
ops leaves a load head without a column so often that the full share falls
to 0.246. Up to ten kills of one load raised the kill share to 0.437 but
lowered the full share to 0.956. Two readers for each load gave 161.5
entries, a full share of 0.986 and a kill share of 0.391, and the full share
fell to 0.973 when the readers moved one op later, so the run keeps one
reader.

Checks
------

The other nine runs print the same lines as before. The sign-off's lock,
design, bench, coverage and mutant checks pass at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - Slice
     - 27 of 30
     - 20 of 20
   * - Top
     - 26 of 30
     - 19 of 20

The survivors are those of the last draw in the mutant record (runs, Mutants).
``make activity`` wrote the virus and workload activity files from the new
run. The virus file covers the whole run, with the fill, the drain and the
directed case as well as the measured window.

Not checked
-----------

The power and static drop figures of both levels were not run again with
the new shape, because they need the finished layouts. No gate-level
simulation of the virus was run.
