Counter carry proof
===================

Each of the 24 counters is four bytes. The first byte adds the event count
of the cycle, and each carry out of a byte is registered in ``carry_q`` and
added to the next byte one cycle later, so a carry into the fourth byte
arrives three cycles after the first byte wraps. The counter's pending flag
is the OR of ``carry_q``, and the bridge takes a read only while the flag of
the selected counter is low. Each counter has its own clock gate, enabled by
reset, clear, a nonzero event count or a pending carry.

The bus run reaches the carries out of the first and second bytes (Mutants,
Counter carries). The carry into the fourth byte needs 16,777,216 events
and is proved instead, for all 24 counters at their full 32 bits, by
k-induction. You run the proof with ``make check-formal-counter-carry`` and
the faulted copies with ``make check-formal-counter-carry-fault``.

What is proved
--------------

The check (tests/formal/counter_carry.sv) drives the whole counter module,
with every input free, and keeps its own reference for each counter. The
reference registers the events at the module's inputs once, as the module
does, and sums them in a plain 32-bit register that reset and
``CONTROL``'s clear set to 0. The event of the clear's cycle is lost in
the reference as in the RTL (Perch-IQ interface, AHB-Lite registers).
These hold in every cycle after the counts are taken:

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - ``count_q`` plus each pending carry at its byte's weight equals the
       reference, modulo 2\ :sup:`32`
     - No event and no carry is lost or counted twice
   * - ``read_pending`` is 1 exactly when ``read_data`` differs from the
       selected counter's reference, for every ``read_index``
     - A read that the bridge takes returns the exact count, and the flag
       is never raised without a carry on its way
   * - ``read_pending`` is 0 for indices 24 to 31
     - Those read as 0 and never wait
   * - No counter keeps a carry pending for more than three ``clk`` cycles
       in a row
     - A read waits at most three cycles for a counter
   * - The module's event registers equal the check's own
     - The steps added are the slices' events

The issue and replay counters add 0 or 1, and the kill counters add any
value from 0 to 31, which covers every ``event_kill_count`` (at most the 24
entries of a slice). Because all 24 counters are in the one proof, no
argument is needed that the instances are alike.

The bound of three cycles needs three helper properties, which the proof
also establishes: at most one of the three carries is pending, the carry
into the second, third or fourth byte has been pending for 0, 1 or 2
cycles before, and the first byte is then at most 30, 61 or 92. A first byte that has just wrapped holds at
most 255 + 31 - 256 = 30 and grows by at most 31 a cycle, so it cannot wrap
again until the carry has reached the fourth byte.

Model and assumptions
---------------------

The clock gate cell is modelled as a latch that holds the enable while
``clk`` is high, which is how the cell works (tests/formal/icg_latch_model.v).
The proof runs in sby's multiclock mode, in which each ``clk`` cycle is two
solver steps, so an enable that changes after the edge cannot reach the
counter's clock in the same cycle. The gate is not replaced by an enable, so
a gate that stops for a pending carry fails the proof.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Why it holds
   * - ``clk`` toggles in every solver step, starting low
     - Every register of the module is in the ``clk`` domain (Perch-IQ
       specification, Counters)
   * - The first state has no event registered and no carry pending, with
       any value in every counter
     - Every such state can be reached from reset by counting to the
       value and waiting three cycles without events. The reset state is
       one of them.
   * - No events in the first two cycles, and the counts of cycle 2 taken
       as the references
     - Reset and clear stay free in those cycles. The quiet cycles matter
       only for a faulted copy. They let a register that the check does
       not see settle, so that the copy's counterexample starts from a
       state that the copy can reach.
   * - ``reset``, ``clear``, ``scan_en``, the events and ``read_index`` are
       free in every cycle after
     - No constraint is needed, so none is made

Every trace from a reset is covered: it is the same trace, two cycles later,
from the all-zero start state.

Faults
------

Each fault is a patch (tests/formal/counter_carry_*.patch) applied to a copy
of the RTL under build/. The fault target runs the same check on each copy
as a bounded search to 16 steps with ABC's bmc3, which is the base case of
the proof, and requires a counterexample. The proof's own engine finds
traces of the same length, but took up to 4 minutes for one fault in a
trial on an earlier form of the check.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing property
     - Trace
   * - ``late``: the carry into the fourth byte goes through one more
       register, which the pending flag leaves out
     - Count plus carries against the reference, step 13
     - Kill counter 13 taken at 0x10FFFFFE adds 22, 9, 1 and 8 kills.
       After the carry has left ``carry_q[3]`` the flag is low and the
       count is 0x10000026 against 0x11000026.
   * - ``pending``: the pending flag leaves out ``carry_q[3]``
     - Bus view, step 11
     - Issue counter 1 taken at 0x00FFFFFF counts one issue. With the
       carry in ``carry_q[3]``, a read of index 1 returns 0x00000000 with
       ``read_pending`` low, against 0x01000000.
   * - ``gate``: the clock gate's enable leaves out ``carry_q[3]``
     - Bound of three cycles, step 13
     - Kill counter 14 taken at 0x00FFFFF4 adds 18 kills. The carry into
       the fourth byte then waits for the next event with the flag up, so
       a read of an idle counter would never end. The count and the
       reference still agree.
   * - ``wrap``: the first byte's carry taken from a byte of 255 and a
       nonzero step
     - Count plus carries against the reference, step 7
     - Kill counter 12 taken at 0xF2 adds 17 kills and holds 0x003 with no
       carry, against 0x103. For the issue and replay counters, which add
       1, the faulted carry equals the RTL's.

Steps are solver steps, two to a ``clk`` cycle, and the counts are taken
in steps 3 and 4, so a trace that fails at step 13 runs five cycles from
the taken counts. The counter and the values are the solver's choice and
can change when the check is edited.

The ``wrap`` fault shows that the kill counters' steps above 1 are
checked. The ``gate`` fault shows why the bound of three cycles is
proved: a carry held by a stopped clock loses no count and is found only by
the wait.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Depth
     - Time
   * - Proof, all 24 counters
     - sby with yosys-smtbmc and Yices, k-induction
     - 2 steps (one ``clk`` cycle); it also closes at 1
     - 26 to 29 s
   * - ``late``
     - ABC bmc3
     - 16 steps, fails at 13
     - 21 to 30 s
   * - ``pending``
     - ABC bmc3
     - 16 steps, fails at 11
     - 18 to 22 s
   * - ``gate``
     - ABC bmc3
     - 16 steps, fails at 13
     - 24 to 29 s
   * - ``wrap``
     - ABC bmc3
     - 16 steps, fails at 7
     - 9 s

Times are from two runs on the shared machine, and a run under heavier
load took 40 s for the proof. The proof uses two threads, its base case
and its induction. A trial of
ABC's PDR on an earlier form of the check had decided nothing after 8
minutes, so PDR is not used.

What is not proved
------------------

- The bridge and the slave. The proof ends at ``read_data`` and
  ``read_pending``. That the bridge takes the value only while the flag is
  low is read from its RTL, and its handshake has its own proof.
- The top's wiring of the slices' ``iss_valid``, ``event_replay`` and
  ``event_kill_count`` to the counters, which the testbench covers.
- The clock gate cell itself, which is modelled, and the netlist, whose
  scan paths do not exist in the RTL. In the RTL ``scan_en`` only turns
  the gate on, and the proof leaves it free.
- The specification's limit of 16 ``hclk`` cycles for a read. The proof
  gives the counter's share of it, three ``clk`` cycles.
