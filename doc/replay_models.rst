Replay models
=============

Two Murphi models check the replay rules of Perch-IQ as the specification and
the interface state them. The column model follows the column protocol as
messages between rename, the allocator, the entries and the load pipe, with
no notion of time. The kill pipeline model runs the same rules cycle by cycle
through every register that holds an op, a vector or a report, from the lane
FIFO to the report filter. Both check ownership of columns, the data each op
is issued on, the order of reissue, and deadlock. They are run by hand, not in
CI.

Running the models
------------------

The models need Rumur (Debian package ``rumur``, version 2025.02.02 was used).
From ``murphi/``:

.. code-block:: sh

   make model BUILD=/path/to/build     # both models, about two minutes
   make mutants BUILD=/path/to/build   # each broken rule must be caught

``BUILD`` defaults to ``../build/murphi`` and must lie outside the checkout.
Rumur generates a C verifier, which is compiled with ``-O2 -mcx16`` and
linked with ``-lpthread``. The verifiers use two threads (``THREADS``).
``make model`` fails when a verifier reports an error, crashes or runs past
five minutes (``TIME_LIMIT``), and it keeps each log with the state count,
the run time and the cover counts. Deadlock detection is set to ``stuck``.
Each model also states a liveness property, which Rumur checks as "from every
reachable state a state that satisfies it is reachable".

Each model has ``BREAK_`` constants, each of which removes one rule.
``make mutants`` builds one verifier per constant with it set and expects a
failure, so you can see every check fail on a broken design.

Column model
------------

``murphi/column.m`` holds five ops in program order:

.. list-table::
   :header-rows: 1

   * - Op
     - Kind
     - Source
     - Lane
   * - L0
     - load
     - none
     - 0
   * - L1
     - load
     - L0
     - 1
   * - L2
     - load
     - L1
     - 0
   * - X0
     - single-cycle op
     - L0
     - 1
   * - L3
     - load
     - L1
     - 0

There are two columns, one pool of three entries and two lanes. The load
pipe may report a miss or a bank conflict at most twice in a run and holds at
most six outstanding issues.

This is the smallest size at which the requests collide. Four loads share two
columns, so a load waits at a lane head and a column is reused while
dependents of its previous owner are still in flight. L1 is a load that
depends on a load, and X0 and L1 are two dependents of one load. L2 and L3
both depend on L1 but not on each other, so their reports can arrive in one
cycle and a kill and a clear apply together. Three entries hold L0, L2 and L3
at once, which is what the deadlock of row 5 of the design review needs when
lanes are dispatched independently: L2 and L3 take both columns ahead of L1,
and L1 never gets one.

The messages are:

.. list-table::
   :header-rows: 1

   * - Message
     - Effect
   * - send
     - Rename puts the next op on its lane with rename's view of the source
   * - allocate
     - D1 takes the oldest lane head (the rotation), and a load takes the
       lowest free column
   * - issue
     - An entry with its source ready is granted. Its broadcast vector is its
       source vector plus its own column, and a load's issue joins the load
       pipe.
   * - broadcast
     - The wakeup reaches every entry, every op on its way in and rename's
       register state, all at once
   * - report
     - The load pipe reports its oldest issue as hit, miss or conflict, once
       per issue. The filter drops the report of a cancelled issue. A second
       report may join the masks before they apply when neither load depends
       on the other.
   * - apply masks
     - Kill and clear reach every source, issued entry, in-flight broadcast,
       rename register and held issue in one step, and cleared columns are
       freed
   * - retire
     - An issued entry with an empty vector and no pending column leaves
   * - reuse
     - An allocate that takes a column freed by an earlier clear

A message that the receiver's state does not expect is an error: a broadcast
to a source that is already ready or to a retired op, a broadcast while
rename holds the register ready, a report that the filter accepts for a load
that is not issued, for an older issue or for a column it does not own, and a
grant while the op's previous broadcast is still in flight.

The model checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - A column has one owner, which is a dispatched load holding it pending
     - invariant
   * - No source, rename register or broadcast holds a column that is free or
       owned by a load it does not depend on (no stale bit)
     - invariant
   * - At grant, the producer is issued and its issue is the one the source
       matched (reissue after the producer)
     - assertion
   * - At retirement, the op and each of its ready dependents used the
       producer's final issue
     - assertion
   * - No state without a next step
     - deadlock
   * - Every op retires, whatever the load pipe reported before
     - liveness

Kill pipeline model
-------------------

``murphi/kill_pipeline.m`` is the block for one clock cycle per rule, with
its rename and its load pipe. It holds four ops:

.. list-table::
   :header-rows: 1

   * - Op
     - Kind
     - Source
     - Latency
     - Slice
   * - L0
     - load
     - none
     - 2 or 4
     - 0
   * - L1
     - load
     - L0
     - 2 or 4
     - 0
   * - X
     - single-cycle op
     - L1
     - 1
     - 1, or 0 when slice 1 is held by other work
   * - L2
     - load
     - X
     - 4
     - 0

The latencies of L0 and L1 and the placement of X are chosen at the start of
each run, so eight programs are checked. Slice 0 is the load slice with two
entries and drives load pipe 0. Slice 1 has one entry. There is one lane and
there are two columns. In every cycle rename may send the next op or not, and
the load pipe reports each load issue of port 0 five cycles after the issue
port showed it (D = 6), as a hit, a miss or a bank conflict. A miss or
conflict is reported at most twice in a run. One core reset may come at any
cycle after the first op is sent. It empties the block and rename, but not
the load pipe, which goes on reporting the issues from before it.

These are the tables of the specification that the model holds, each updated
in the cycle the specification gives:

.. list-table::
   :header-rows: 1

   * - Table
     - Cycle
   * - Lane FIFO words, with the source-state rule on the word taken and on
       every word held
     - D0 and every cycle after
   * - Steering by availability (``free_count`` as the top registered it, less
       the dispatches of the last three cycles) and the lowest free column
     - D1
   * - Dispatch register of each slice, written into the lowest free entry
     - D2
   * - Entries: source state, request with the own-slice bypass, oldest-first
       grant, kill and replay, clear, ``column_pending`` and retirement
     - t and every cycle
   * - Issue and wakeup registers, with the broadcast vector cleared by the
       clear mask of the grant cycle
     - t+1
   * - Report registers
     - k
   * - Report filter (six held issues) and the kill and clear mask register
     - k+1
   * - Kill and clear applied to entries, to every op on the way in, to the
       held issues and to the vector granted in this cycle, with cleared
       columns freed at the end of the cycle
     - k+2
   * - Rename's register state under the ready-state contract, each accepted
       report applied to the issues up to two cycles after it, and rename's
       own copy of the report rule
     - every cycle

The only stalls are a lane head that finds no available slice or no free
column, and the only bypass is the own-slice latency-1 bypass.

A reference tracks the truth beside the design. Every grant gives the op a new
generation, and every source records the generation of the issue it matched.
When an accepted report says that an issue missed, that issue is bad from the
report's cycle k, and so is every issue that used it. The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - No op is granted with a source from a bad issue in k+2 or later (the
       3-cycle limit)
     - assertion at grant
   * - No op is granted on a cancelled issue, before its producer, or before
       its producer's latency has passed
     - assertion at grant
   * - No entry holds a source ready or counting on a bad issue after k+2
     - invariant
   * - No lane word, FIFO word or dispatch register holds such a source: from
       k+1 for what rename sends, after k+2 for what the block holds
     - assertion and invariant
   * - The block's filter, rename's report rule and the reference accept the
       same reports
     - assertion at k+1
   * - No vector anywhere (lane, dispatch, entries, issue and wakeup
       registers, rename) holds a free column, so the clear reached the
       vector granted in k+2 and every vector in transit before the column was
       freed
     - invariant
   * - One owner per column, and a pending column is never free
     - invariant
   * - Every dispatch register finds a free entry
     - assertion
   * - Every op retires, and none retires on a bad issue
     - liveness and assertion

Covers confirm that the runs reach the cases that matter: a dependent issued
before its kill applied, an own-slice bypass grant, a load head waiting for a
column, a column reused by the last load, a dropped report, and a dropped
report from before the reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Column
     - 81,220
     - 310,945
     - 3 s
     - no error
   * - Kill pipeline
     - 611,854
     - 1,040,611
     - 97 s
     - no error

The figures are from ``make model`` with two threads, which took 1 min 55 s
with compilation. ``make mutants`` took 6 min 28 s, most of it in the
liveness search of ``BREAK_WAY_IN_COMPARE``.

Neither model found a counterexample to the rules as the specification and
the interface state them, once the two readings under Decisions were taken.
With the other reading, each of those fails, as the mutants below show.

.. list-table::
   :header-rows: 1

   * - Model
     - Constant
     - Rule removed
     - Check that fails
   * - Column
     - ``BREAK_OWN_COLUMN``
     - A load's own-column kill also matches a column it no longer holds
     - no stale bit
   * - Column
     - ``BREAK_LANE_COMPARE``
     - Ops on the way in do not compare the wakeup buses
     - deadlock
   * - Column
     - ``BREAK_TRANSIT_CLEAR``
     - The clear does not reach a broadcast in flight
     - no stale bit
   * - Column
     - ``BREAK_EARLY_FREE``
     - A column is freed when its hit is accepted
     - no stale bit
   * - Column
     - ``BREAK_FILTER``
     - Reports of cancelled issues are accepted
     - unexpected report
   * - Column
     - ``BREAK_INDEPENDENT_LANES``
     - Lane heads are dispatched independently
     - deadlock
   * - Kill pipeline
     - ``BREAK_WAY_IN_COMPARE``
     - Lane FIFO, D1 and dispatch register do not compare the buses
     - liveness
   * - Kill pipeline
     - ``BREAK_WAY_IN_KILL``
     - Kill and clear do not reach ops on the way in
     - entry ready on a killed column
   * - Kill pipeline
     - ``BREAK_GRANT_CLEAR``
     - The vector granted in k+2 keeps the cleared column
     - freed column held
   * - Kill pipeline
     - ``BREAK_COUNT_KILL``
     - A counting source keeps counting through a kill
     - source on the way in ready on a killed column
   * - Kill pipeline
     - ``BREAK_EARLY_FREE``
     - A column is freed in k+1
     - one owner per column
   * - Kill pipeline
     - ``BREAK_FILTER_ISSUE_CYCLE``
     - The filter takes an issue word without the masks of its issue cycle
     - block and rename filter differently
   * - Kill pipeline
     - ``BREAK_RENAME_WINDOW``
     - Rename applies a report of k only to issues up to k+1
     - freed column held

Decisions
---------

The specification left these points open, and the models take the reading
given here.

#. **Own-column kill.** An issued load returns to waiting when its own column
   is in the kill mask only while its ``column_pending`` is set. A load keeps
   its column number after the clear, and without this condition the column
   model finds: L0 hits and its column is cleared, L1 takes the same column
   and misses, and the kill re-arms L0, which reissues with a column it no
   longer owns. In the pipeline the load retires in the cycle of its clear,
   because every column in its vectors belongs to an older load whose report
   came first, so the case cannot arise there: the pipeline model without the
   condition also passes (611,854 states). The condition costs nothing and
   keeps the rule safe if retirement is ever delayed.
#. **Filter timing.** The report filter takes the issue word of cycle ``i``
   with the kill and clear masks of cycle ``i`` already applied, as a
   dispatch register takes its op. Otherwise the kill accepted in ``i - 2``
   misses it, although the interface's report rule cancels it
   (``i <= k' + 2``). The pipeline model's trace with the other reading
   (``BREAK_FILTER_ISSUE_CYCLE``): L0, of latency 2, is granted in cycle 4
   and shown in 5. L1 is sent in 8 and granted in 11. L0's miss is reported
   in 10, so L1's grant is in k+1 and its issue word is shown in k+2, the
   cycle in which the kill applies. L0 and L1 reissue and are shown in 13 and
   15. The hit for L1's first issue comes in 17. Rename drops it, but the
   filter has kept that issue live and accepts it, which would clear L1's
   column while its reissue is still unverified.
#. **Accepted in cycle k.** The interface's "accepted in cycle k" is the
   report's own cycle on the ``ld`` port, although the filter decides in
   k+1. Rename decides at the end of k on the same issue.
#. **Rename's order within a cycle.** At the end of cycle x rename counts
   down, records the issues of x, and then applies the accepted reports of
   x-2, x-1 and x in that order, each kill before its clear. Applying a
   report again to a register or held issue that it already reached changes
   nothing, so rename needs to keep only the last two cycles of reports.
#. **Free entry.** The dispatch register in D2 writes an entry that was not
   valid at the start of D2. An entry freed at the end of D2 is not taken in
   D2.
#. **Reports of one cycle.** Reports of one cycle on different ports never
   depend on each other, so the column model lets a second report join the
   masks only when neither load depends on the other. A kill and a clear of
   one cycle apply as the source-state rule orders them: the kill is tested
   on the vector before the clear removes anything.
#. **Tags.** A wakeup matches by the producer's identity. A physical register
   reused by rename for a new producer is not modelled.

What the models leave out
-------------------------

Both models finish well inside five minutes, so neither was cut down after a
run. They are small by design, and these parts are not checked:

- The column model has no time: it does not check the 3-cycle limit, the
  latency countdowns or the rename window, which the pipeline model does. It
  has one pool of entries rather than slices, one source per op, no credits
  and no reset.
- The pipeline model has one lane, so rename sends at most one op a cycle and
  the rotation among lanes is left to the column model. It has two slices of
  two and one entries instead of eight of 20, two columns instead of 16, one
  load pipe, so two reports never arrive in one cycle there, and one source
  per op (the second is ready with an empty vector). The age matrix is not
  modelled because with one lane program order is age order.
- Neither model holds the credit loop (the four ops never fill the lane
  FIFO), the issue word's payload and tags, ``replayed``, the event outputs,
  the counters, the AHB-Lite slave or the fabric reset.
- The pipeline model's reset lasts one cycle and comes at most once a run.
- A run allows two misses or conflicts in all, which bounds the number of
  reissues.

Tests from the models
---------------------

Every trace of a mutant is a directed case for the testbench, and the runs
that carry them are:

.. list-table::
   :header-rows: 1

   * - Trace
     - Run
   * - Own-column kill after reuse: a hit, the column given to a dependent
       load, then its miss
     - ``columns``
   * - Consumer sent in k-2 to k+2 around its producer's kill, with a
       latency-4 producer counting down
     - ``kill``
   * - Filter timing: a load granted in k+1 on a killed source, whose report
       must be dropped
     - ``kill``
   * - Clear of the vector granted in k+2 and of a broadcast in flight, then
       reuse and a miss of the new owner
     - ``columns``
   * - Consumer sent while its producer's wakeup is on the bus, with the lane
       head stalled
     - ``transit``
   * - Younger loads that depend on an older load waiting for a column
     - ``columns``
   * - Report from before a core reset
     - ``core_reset``
