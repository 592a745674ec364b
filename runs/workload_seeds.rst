Sustained workload: issue rate over seeds
=========================================

The bench's issue-rate goal of 7.95 a cycle is taken with the sustained
workload, ``+test=workload``, which draws its op stream from a seeded random
generator (Perch-IQ specification, Power workload). The sign-off command and
``make bench`` run it with no ``+seed`` plusarg, that is with the bench's
default seed, and that run gives 7.981 at both grades. This record gives what
other seeds of the same mix give and why some give less. No design, test or
constraint changed for it; the RTL, model and bench are those of release
1.3.1 (8794771).

Runs
----

``make workload-seeds`` (``GRADE=850`` and ``GRADE=900``, six jobs) on commit
c7e43b0 runs the two-state bench at the default seed and at ``+seed=1`` to
``+seed=2000`` and reads the ``FIGURE issues_per_cycle`` line and the result
of each run. It fails if a run prints no figure or does not pass; it was seen
to fail on a stand-in bench that printed no figure and on a missing binary.

.. list-table::
   :header-rows: 1

   * - Period
     - Default seed
     - Seeds 1 to 2,000
     - Mean
     - Print below 7.950
     - Runs passed
   * - 1.176 ns
     - 7.981
     - 7.934 (seed 1864) to 7.995 (seed 1331)
     - 7.977
     - 20
     - 2,001 of 2,001
   * - 1.111 ns
     - 7.981
     - 7.934 (seed 1864) to 7.995 (seed 1331)
     - 7.977
     - 20
     - 2,001 of 2,001

The two periods give the same figure at every seed, as the cycle behaviour
does not depend on the period. The seeds that print below 7.950 are 295,
409, 428, 480, 862, 870, 937, 966, 1046, 1062, 1145, 1195, 1338, 1349, 1419,
1501, 1617, 1864, 1929 and 1934. The bench prints the rate to three decimals:
seed 1995 issued 19,874 ops in the 2,500 cycles, 7.9496 a cycle, and prints
7.950, so 21 seeds of the 2,000 are below 7.95 (this count comes from the
instrumented copy below). About one seed in a hundred falls below the goal.

Cause
-----

A scratch copy of the bench (not committed) added three counters over the
same 2,500 cycles and printed the window's exact issue count. It counted the
cycles in which the column allocator's free list was empty (all 16 columns
taken); the cycles in which dispatch stopped at a load for want of a column
(the first candidate that could not go was a load with a load slice free but
no free column of its rank); and the loads dispatched. It ran at seeds 1 to
2,000 at both periods, with the same counts at every seed.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Runs
     - Cycles with all columns taken, mean
     - Dispatch stops for a column, mean
     - Loads dispatched, mean
   * - Below 7.95
     - 21
     - 26.0
     - 27.8
     - 1,011
   * - All
     - 2,000
     - 13.0
     - 10.9
     - 997
   * - Above 7.985
     - 396
     - 7.4
     - 4.2
     - 985
   * - Default seed (7.981)
     - 1
     - 7
     - 5
     - 978

Across the 2,000 seeds the rate's correlation with the dispatch stops for a
column is -0.85, and with the number of loads -0.27 (894 to 1,103 loads a
run). The low seeds have about as many loads as the others; they have them
bunched. A new load holds its column while it waits behind the older ready
ops of its slice, so a bunch of loads takes all 16 columns, the next load
waits at dispatch, and the slices behind it run dry. The 16 columns and the
oldest-first select are the design's by its requirements, so the
specification states the 7.95 goal for the default seed and gives this
spread for the others.

Not done
--------

The column hold time of each load was not measured in these runs, and the
counters are not in the committed bench, so the cause figures can be
repeated only by adding them again.
