Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level, and the ten testbench runs must catch 26 and 14
of them. The first draws left survivors that showed gaps in the stimulus:
the high columns, the high entries of a full slice, and wakeups that meet a
kill or a clear in the same cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - First bench
     - Virus, counters, stress run
     - Directed column cases, full-slice stress
   * - Slice, all modules
     - 21 of 30
     - 23 of 30
     - 27 of 30
   * - Slice, control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - Top, all modules
     - 21 of 30
     - 22 of 30
     - 26 of 30
   * - Top, control logic
     - 19 of 20
     - not run
     - 19 of 20

Each survivor was answered with a better test, never with a change of the
design or the draw. The directed cases place an op in a chosen entry of a
chosen slice by the dispatch rules: a kill of column 15 while a dependent
chain broadcasts into entry 0, entry 9 of a full slice retiring while a store
with live columns is broadcast, entry 17 woken with column 10 while all 16
columns are held, and near tags in a full slice. The full-slice stress phase
fills every slice to its last entries with slow chains and loads read
through both source slots.

The survivors that remain were read and judged out of reach; no tool proved
them equivalent:

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Reading
   * - Slice 10
     - Leaves a ready source with a count of 1 for one cycle; the next state
       is the same.
   * - Slice 22 and 26
     - Act on the live flag of a remote bus, which matters only for an
       issued entry with a waiting source. A waiting source can be granted
       only through its own slice's bus.
   * - Top 5
     - The carry into the third byte of a replay counter needs more than
       65,535 replays, far beyond a run of the bench's length.
   * - Top 9
     - Differs only when a new read is pending while the old request is
       still up, which the slave never allows.
   * - Top 11
     - Acts on in-transit ops in the first cycle after reset, when there are
       none.
   * - Top 16 and control 106
     - Load logic in slices 4 and 6, which never receive loads.

Note that the directed cases depend on the present dispatch and grant timing.
A legitimate change of that timing leaves them passing but may stop them
catching these mutants, so the mutant scores must be run again after any RTL
change.
