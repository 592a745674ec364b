Proofs of the surviving mutants of release 1.1
==============================================

Five mutants of release 1.1's draw survive every testbench run: slice
mutants 22 and 26, top mutants 11 and 16, and top control mutant 106. None
of them can change an output in a run that keeps to the interface, and each
is now proved equivalent to the design under the rules that the
specification and the interface state, instead of resting on testbench
assertions of those rules (Mutants, Survivors and their checks).

Each proof is small: one slice entry, the slice, the age matrix, the
dispatch with its lane FIFOs, one lane FIFO or the report filter. Where a
mutant needs more than one, the proofs are joined by the argument given with
the mutant below. Every proof is unbounded (k-induction with sby and Yices),
starts from reset, and fails with a counterexample on a bad input.

You run them from the repository root:

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Time
   * - ``make check-formal-survivors``
     - The nine proofs below, which must pass
     - 92 s
   * - ``make check-formal-survivors-fault``
     - Each proof on its bad input, which must fail with a counterexample
     - 87 s
   * - ``make check-formal-survivors-NAME``, ``...-NAME-fault``
     - One proof, or its failure, by the names in the table of proofs
     - Under 1 s to 58 s

The times are wall-clock times of one sby thread each
(``FORMAL_JOBS=1``), one proof after another. The mutated logic is built
from patches to copies of the RTL in the build folder (tests/formal), and rtl/
is not changed.

The mutants
-----------

Each patch reproduces the change that the sign-off netlist makes when the
mutant is selected. In the top's netlist the column of every entry of
slices 3 to 7 is a constant 0, because the dispatch gives those slices
column 0 only, so the two top entry mutants act on that constant.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change in the netlist, and patch
     - When it changes an output
   * - Slice 22
     - ``bus_live[7]`` is 1 (bit 15 of bus 7's flag term stuck at 1).
       bus_live_mutant22.patch.
     - A valid entry that is issued or granted in the cycle, and that would
       retire in it, has a waiting source whose tag is on bus 7 while bus 7
       carries no live column. The entry then stays valid one cycle longer.
   * - Slice 26
     - Bit 9 of bus 1's vector is taken as 1 in its flag term, so
       ``bus_live[1]`` also rises while ``clear_edge[9]`` is 0.
       bus_live_mutant26.patch.
     - As for 22, with bus 1, in a cycle whose clear mask leaves column 9.
   * - Top 11
     - ``clear_applied`` is ``16'h0001`` after each reset edge, not 0.
       clear_reset_mutant11.patch.
     - A lane word is taken in the first cycle out of reset with column 0 in
       a source vector. Its stored vector then lacks column 0.
   * - Top 16
     - In ``u_slice4.g_entry[9]`` the own column is ``load << 1``, not
       ``load << 0``. own_column_mutant16.patch.
     - That entry is granted while it holds a load. Bits 0 and 1 of the
       broadcast vector on ``iss4_data`` and slice 4's wakeup bus change,
       unless the clear mask or the sources' vectors hold those columns.
   * - Top control 106
     - In ``u_slice6.g_entry[16]`` the column kill is
       ``load & ~column_pending & kill_edge[0]``.
       column_killed_mutant106.patch.
     - That entry holds an issued load, whose sources are not killed, while
       the kill mask holds column 0. Its kill event and its re-arm change.

The netlist lines of the five mutants, in the sign-off run's mutated
netlists (``_01182_`` and ``_101142_`` are the mutant selects of the slice
and the top):

.. code-block:: verilog

   assign _01041_ = _04836_[15] | _01182_[22];             // slice: bus 7, bit 15
   assign _01045_ = wk_in_vector[9] | _01182_[26];         // slice: bus 1, bit 9
   assign _100245_ = _072798_ ? _100248_ : { 15'h0000, _100988_ };  // top 11, 0 ^ select[11] in reset
   assign _062170_ = _075840_[51] << _100994_;             // top 16, shift by 0 ^ select[16]
   assign _001914_ = _076901_[51] & _101094_;              // top 106, column_pending ^ select[106]

Slice mutants 22 and 26
-----------------------

``bus_live`` is used only by the entries, to decide whether a source stays
live after a match. With a bus flag forced high, an entry whose matching
source carries no live column is kept one cycle after the original retires
it, so ``free_count`` is one lower for a cycle and a dispatch in that cycle
may take another entry.

For that the matching source must be waiting while the entry is issued or
granted. An issued entry has no waiting source: a source becomes waiting
only by a kill, and the kill re-arms the entry. A granted entry may have one
only by the own-slice bypass, which matches bus 0 (Perch-IQ specification,
Request and own-slice bypass). The same source then matches bus 7 (or 1) in
the same cycle, so two buses carry one tag. Rename guarantees that one tag
is on one bus at most in a cycle (Perch-IQ specification, Source state), so
no run reaches it. For slice 0 under test, bus 7 is slice 7's wakeup bus and
bus 1 is slice 1's.

The proof ``bus-live-22`` (and ``bus-live-26``) is a miter of two copies of
one entry. The bus flags and bypass terms of each side are the slice's own
lines, cut from rtl/iq_slice.v and from the mutated copy, and the target
stops if it cannot find them. It proves that every register and output of the two
entries stays equal, and that a valid issued entry has no waiting source.
Its assumptions:

- At most one valid bus carries a given tag in a cycle (Perch-IQ
  specification, Source state).
- A grant goes only to a requesting entry, proved on the age matrix
  (``age-grant``, for 24 entries).
- Both sides start from one state with reset applied (Perch-IQ interface,
  Resets).

Within the slice every entry has the same inputs on both sides except
``bus_live``, and the entry proof covers every input sequence under these
rules, so the slices stay equal cycle by cycle.

Without the tag rule the miter fails in step 3: the entry written in step 1
is granted in step 2 with both sources on the bypass while all eight buses
carry tag 0x3a. The original retires it and the mutant keeps it valid.

Top mutants 16 and control 106
------------------------------

Both change only what an entry does with its own load bit, and slices 3 to
7 never hold a load. Loads are steered to slices 0 to 2 only (Perch-IQ
specification, Rotation and steering), and only issue ports 0 to 2 carry
loads (Perch-IQ interface, Issue word). Three proofs carry this:

#. ``dispatch-steer``: the dispatch with the eight lane FIFOs, connected as
   the top connects them, and the top's initial credit counter (its lines
   are cut from rtl/iq_top.v). In every cycle out of reset, no slice from 3
   to 7 gets ``disp_valid`` with the load bit set in ``disp_data``. The
   induction carries the FIFO pointers, the credit count of each lane
   (credits with rename, words held, credits on their way and initial
   credits still to come add up to at most four) and each candidate's flags
   against its lane's head. The buses, masks, free counts and free columns
   are left free.
#. ``slice-load``: the slice. While no load is dispatched to it out of
   reset, no entry is written with a load and no valid entry holds one.
   The top's reset and every slice's reset end in the same cycle (Perch-IQ
   specification, Reset), so the dispatch proof gives this slice proof its
   assumption.
#. ``entry-load-16`` and ``entry-load-106``: a miter of the original entry
   and the mutated one, with every input free except that no load is
   written. Valid, request, kill event and word stay equal, and in a valid
   entry every register, the broadcast vector and ``replayed`` too. The
   slice reads the broadcast vector and ``replayed`` only for a grant, which
   needs a valid entry. The proof holds for every entry, entry 9 of slice 4
   and entry 16 of slice 6 among them.

Their assumptions are the credit protocol (Perch-IQ interface, Credit
protocol: rename sends a word only on a credit it holds, starts with no
credits, and none is returned in reset) and a start in reset (Perch-IQ
interface, Resets).

Bad inputs:

- Dispatch without the credit rule: lanes write from the first cycle after
  reset, a FIFO is overwritten at its head after its flags were taken, and
  in step 6 slice 7 receives a load.
- Slice with loads dispatched freely: an entry is written with a load in
  step 4.
- Entry with loads written freely: for 16 the broadcast vector differs in
  step 2, and for 106 the kill event differs in step 3, when the kill mask
  holds the load's column while ``column_pending`` is set.

Top mutant 11
-------------

``clear_applied`` feeds only the report filter's history and the lane FIFOs'
clear mask. After each reset edge the mutant holds column 0 in it, so in the
first cycle out of reset (``R``) the two differ.

- The filter's history is emptied in reset, and a report is accepted only
  for an issue five cycles old, so no kill is applied before ``R + 7``. The
  issue that enters the history in ``R`` has reached its end before any
  kill can cancel it differently, and the kill and clear masks stay equal.
  This needs no assumption.
- A FIFO word that is held is not valid in ``R``, so only a word taken in
  ``R`` sees the mask. Rename has no credit in ``R``: the first credits are
  returned from ``R + 16`` (Perch-IQ specification, Reset) and none in
  reset (Perch-IQ interface, Credit protocol).

``clear-filter`` is a miter of the original and mutated filter from one
state in reset. It proves the kill and clear masks and ``kill_applied``
equal in every cycle, and ``clear_applied`` equal except in each cycle
after a reset cycle, where the original holds 0 and the mutant 1.
``clear-fifo`` is a miter of two lane FIFOs, the second with column 0 added
to its clear mask in each cycle after a reset cycle. Under the credit rule
both FIFOs' registers and outputs stay equal. Together they cover the eight
lanes and every user of ``clear_applied``.

Bad inputs:

- Filters whose history is kept through reset: a load held from before the
  reset is accepted, and in step 3 the kill mask differs.
- FIFO without the credit rule: a word taken in ``R`` is stored with
  different vectors in step 2.

The proofs
----------

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 8 30

   * - Name
     - Scope
     - Assumptions
     - Time
     - Bad input, and where it fails
   * - ``age-grant``
     - Age matrix, 24 entries
     - None
     - 1 s
     - Grant without the entry's own request (age_grant_fault.patch): step 0, 1 s
   * - ``bus-live-22``, ``bus-live-26``
     - Two entries, the slice's bus flag lines
     - Tag rule, grant only on request, reset
     - 4 s, 3 s
     - No tag rule: step 3, 5 s and 7 s
   * - ``slice-load``
     - Slice, 24 entries
     - No load dispatched out of reset, reset
     - 4 s
     - Loads dispatched: step 4, 6 s
   * - ``dispatch-steer``
     - Dispatch, eight lane FIFOs, initial credits
     - Credit protocol, reset
     - 10 s
     - No credit rule: step 6, 40 s
   * - ``entry-load-16``, ``entry-load-106``
     - Two entries
     - No load written, reset
     - 3 s, 2 s
     - Loads written: step 2 and step 3, under 1 s and 2 s
   * - ``clear-filter``
     - Two report filters
     - Reset
     - 1 s
     - History kept through reset (clear_reset_filter_fault.patch): step 3, under 1 s
   * - ``clear-fifo``
     - Two lane FIFOs
     - Credit protocol, reset
     - 58 s
     - No credit rule: step 2, 19 s

The miters read each copy's state through a port that a patch adds
(slice_entry_state.patch, lane_fifo_enable.patch, dispatch_state.patch,
report_filter_state.patch, slice_load_ports.patch). The entry and FIFO
copies write their word registers on the clock gate's enable instead of
through the gate. This holds with ``scan_en`` at 0, as in functional mode
(Perch-IQ interface, Ports of the block), so scan is outside these proofs.

A cover run of the dispatch proof, not kept in the project, reached a cycle
in step 19 in which loads went to slices 0 and 1 and another op to slice 7,
so its assumptions leave normal dispatch open.

Limits
------

- The tag rule is stated by the specification as a guarantee of rename. The
  interface gives no port rule for it, and the testbench checks it with its
  assertion that two ports never broadcast one register in one cycle.
- The proofs cover the logic after reset has acted. Before that, sign-off
  judges no output.
- The five patches were checked against the mutated netlists by reading the
  netlist lines above, not by an equivalence run of the netlist against the
  patched RTL.
- The proofs are joined by the written arguments above, not by one proof of
  the slice or the top.
- ``check-formal`` and ``check-formal-fault`` do not run these targets yet,
  so the sign-off's own checks do not include them.
