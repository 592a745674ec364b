Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, each hunting one kind of failure: ordinary
operation; limits, errors and mode changes; and the budgets. A second reading
of the plan added rows 14 to 16. Each row gives the failing case, its
severity, the fix that the specification now carries and the testbench run,
replay model or flow run that covers it. Runs are named by their ``+test``
plusarg; the replay models are described in Replay models.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Producer P is granted in t and broadcasts in t+1. Consumer X, sent in t
       with its source waiting, is in D1 in t+1 and written in t+2, so it
       misses the only broadcast and waits forever. A load stalled at a lane
       head stretches the window without bound.
     - serious
     - Every place that holds an op on the way in (lane FIFO write, FIFO
       words, D1, dispatch register) applies the source-state rule like an
       entry; rename's state covers issues up to cycle n-1 for an op sent in
       n.
     - ``transit`` run; kill pipeline model
   * - 2
     - Load L1 misses (report in k). X, sent in k with L1's destination ready
       and vector {c}, is in the dispatch register in k+2, is written ready
       and granted in k+3 on data that never came.
     - serious
     - The kill mask of k+2 applies to every op on the way in; rename applies
       a report of cycle k from k+1 on.
     - ``kill`` run; ``FIGURE kill_cycles`` in every run; kill pipeline model
   * - 3
     - An op granted in k+2 muxes its stored vector before the clear of a hit
       reported in k takes effect, so its broadcast still carries c after c
       is freed and given to a new load. When that load misses, a consumer
       holding the stale bit is re-armed with no producer left.
     - serious
     - The clear mask is removed from the vector of the op granted in k+2
       and from every in-transit vector; the column is free only at the end
       of k+2.
     - ``columns`` run; column model
   * - 4
     - Load L2 (vector {c1, c2}, latency 4) is granted in k+1 and broadcasts in
       k+2; consumer Y starts its countdown and becomes ready after the kill
       of c1 has passed, and runs on a cancelled result.
     - serious
     - A source whose stored or incoming vector meets the kill mask loses its
       ready bit and its count and waits for its tag again.
     - ``kill`` run; kill pipeline model
   * - 5
     - All 16 columns are held. A load waits at lane 7's head while younger
       loads on lanes 0 to 6 take every freed column and every entry of the
       load slices, so the older load never dispatches.
     - serious
     - Rename fills the lanes in a fixed rotation and the top dispatches the
       heads in that rotation, stopping at the first head that cannot go.
     - ``columns`` run; column model (deadlock)
   * - 6
     - A 72-bit issue word cannot hold a 61-bit payload with tags, column and
       vector, and unused lane bits would go unread.
     - serious
     - The issue word carries a 24-bit payload; lane bits 121:90 are reserved
       and listed as unread inputs.
     - Perch-IQ interface, field maps; the bench's rename model reads only
       the issue and report ports
   * - 7
     - The slice's dispatch port has no bits for the column that the
       allocator gives in D1, so a load's dependents never gain its bit.
     - serious
     - ``disp_column[3:0]`` is a slice port.
     - ``kill`` and ``columns`` runs
   * - 8
     - After a fabric-only reset the core half of the counter handshake
       keeps its acknowledge high, and the first read returns the previous
       counter for a new address.
     - serious
     - Each half of the handshake is reset by either reset, synchronized
       into its own clock.
     - ``fabric_reset`` run
   * - 9
     - After a short core reset, a report for a load granted before the reset
       clears a column that was given to a new load after it.
     - serious
     - All core logic leaves reset in the same cycle, and the report filter
       drops any report that matches no held issue.
     - ``core_reset`` run
   * - 10
     - 100 by 50 um at 52% holds 2,600 um2 of cells, less than the flops and
       compare arrays alone.
     - minor
     - The slice size is set from the first synthesis (Perch-IQ
       specification, Sizes).
     - first synthesis record in runs/
   * - 11
     - The top's own logic, with the in-transit wakeup logic, is about twice
       the 16,000-cell estimate.
     - minor
     - The planned size is corrected from the first synthesis; the locked
       ceiling is twice the estimate.
     - first synthesis record in runs/
   * - 12
     - A column is held at least D+4 cycles, so 16 columns carry at most 1.6
       loads a cycle, and a workload of 25% loads cannot reach 8 issues a
       cycle.
     - minor
     - The bound is stated and the workload keeps its load share below it.
     - ``workload`` run, ``FIGURE issues_per_cycle``
   * - 13
     - The own-slice wakeup and select loop needs about 1,130 ps in RVT
       against 1,121 ps available.
     - note
     - LVT at least on the loop, SLVT where needed, within the 32% cap.
     - placed timing at SS in runs/
   * - 14
     - A hit for c is reported in k, and P (vector {c}) is granted in k+1, so
       its issue word shows c in k+2. Rename removes c for the report, then
       records P's destination with c from the later issue. c is freed and
       reused; consumer X, sent later, arrives with the stale bit and hangs
       when the new owner misses. With a miss in k, X arrives ready after
       the kill has passed.
     - serious
     - The ready-state contract applies a report of cycle k to every issue up
       to k+2.
     - ``columns`` and ``kill`` runs (directed case); kill pipeline model
   * - 15
     - With D = 6 and load latency 2, load B is cancelled and reissued, and
       the report of its cancelled issue arrives as a hit. The block drops
       it, but rename acts on it and sends a consumer ready without B's
       column; B's real miss later does not reach that consumer.
     - serious
     - The report rule, with D, is part of the interface, and rename must
       drop the same reports.
     - ``kill`` run (directed case); kill pipeline model
   * - 16
     - The block returns its initial credits a few cycles after its own
       reset ends. A rename unit with a slower reset path counts only some of
       them, and a lane runs below one op a cycle for good, or hangs.
     - serious
     - The first credit comes 16 to 24 cycles after ``rst_n`` rises, and
       rename must count from cycle 16.
     - ``credit`` run
