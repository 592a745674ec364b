Perch-IQ specification
======================

Perch-IQ is the issue scheduler of a wide server core. It takes up to eight
renamed ops a cycle from eight rename lanes, holds them in eight identical
slices of 24 entries, and grants up to eight a cycle to execution, the oldest
ready op first in each slice. Loads are scheduled as if they hit. Each source
of each op carries a 16-bit load-dependence vector, one bit per in-flight load
column, so that a load miss cancels exactly the ops that depend on it, in
every slice, and re-arms them for reissue. This is the dependence-vector
scheme with parallel verification of Kim and Lipasti ("Understanding
Scheduling Replay Schemes", the slides on parallel verification and the
dependence vector) and the selective issue-queue recovery of Morancho,
Llaberia and Olive ("Recovery Mechanism for Latency Misprediction", the
section on the issue-queue mechanism). Their recovery-buffer, token and
position-matrix variants are not used.

The ports, field maps and register map are in Perch-IQ interface. This page
gives the behaviour cycle by cycle, so that you can build a model from it,
then the sizes, floorplan and clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Hardened
   * - Slice
     - ``iq_slice``
     - ``u_slice0`` to ``u_slice7``
     - One partition, placed 8 times
   * - Top
     - ``iq_top``
     - The block
     - Yes

Each slice holds ``ENTRIES`` entries, a parameter from 16 to 24 that is 24 in
the block. The plan asked for 20 entries, to be moved within 16 to 24 to bring
the slice nearest 26,000 cells once synthesis gave its size. The first
synthesis gave 19,811 cells at 24 entries (runs, first synthesis), still
below the estimate, so the block uses the largest size.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - What happens
   * - D0
     - Top, lane FIFO
     - A lane word on ``rnN_data`` is written into lane ``N``'s FIFO
   * - D1
     - Top, spine
     - The lane heads are steered to slices in rotation, loads take columns,
       and the crossbar writes each slice's dispatch register
   * - D2
     - Slice edge
     - The dispatch register writes a free entry
   * - t
     - Slice
     - Ready entries request, the oldest is granted, and its issue word and
       broadcast vector are selected
   * - t+1
     - Slice edge
     - The issue register drives ``issN``; the wakeup register drives the
       slice's bus to its own entries and, through the top, to every other
       slice

An op written in D2 can request from the next cycle. An op whose sources are
ready when it is sent in cycle ``n`` is written into the FIFO at the end of
``n``, dispatched in ``n + 1`` at the earliest, written into its entry in
``n + 2``, granted in ``n + 3`` and shown on its issue port in ``n + 4``.

Source state
------------

Every source, in an entry or on its way in, holds a tag, a ready bit, a count
and a vector, and is ready, counting or waiting as the interface defines.
In each cycle the source sees the eight wakeup buses (bus ``b`` carries
valid, tag, vector and latency code, ``L`` being the code plus one) and the
kill mask ``K`` and clear mask ``C`` that apply in that cycle. Its next state
is:

1. ``match`` is true when the source is waiting and some valid bus carries its
   tag. ``Lm`` is the latency of the matching bus, and ``M`` the OR of the
   vectors of every matching bus (rename guarantees that one tag is on one
   bus at most in a cycle).
2. The merged vector is ``W = vector | M``.
3. If ``W`` meets ``K``, the source becomes waiting: ready 0, count 0,
   vector 0.
4. Else, if ``match``: vector ``W & ~C``; ready 1 if ``Lm <= 2``, else
   counting with count ``Lm - 2``.
5. Else, if counting: count minus one, ready when the count was 1; vector
   ``vector & ~C``.
6. Else: unchanged, with vector ``vector & ~C``.

So a source that matches a bus of latency ``L`` in cycle ``c`` is ready from
cycle ``c + max(L - 1, 1)``. This rule is the same in the lane FIFO, in the
D1 stage, in the dispatch register and in the entries. The one exception is
the own-slice bypass below.

Slice
-----

Entry
~~~~~

An entry holds the issue word's fields (payload, destination, latency, load
flag, column), two sources in the state above, and four flags: ``valid``,
``issued``, ``replayed`` and ``column_pending`` (a load whose column is not yet
cleared). The dispatch register holds one op in the same form while it waits
to be written.

Request and own-slice bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle ``c`` a source is select-ready when it is ready, or when it is
waiting and matches its own slice's bus with latency 1 (the bypass that lets a
dependent single-cycle op issue back to back). An entry requests when it is
valid, not issued, both sources are select-ready, and its merged vector
``W0 | W1`` does not meet ``K``. The kill mask is ANDed into the request in
parallel with the tag compare, never after it.

Select and grant
~~~~~~~~~~~~~~~~

Entries are ordered by the cycle in which they were written. In each cycle
the slice grants the oldest requesting entry, at most one. The granted entry
becomes issued at the end of the cycle.

The granted op's broadcast vector is ``(W0 | W1 | own) & ~C``, where ``own``
is the one-hot of the op's column for a load and 0 otherwise. In the next
cycle the issue register drives the issue word with this vector on
``iss_data``, and the wakeup register drives ``wk_out`` with valid equal to the
op's ``dest_valid``, its destination tag, the broadcast vector and its
latency code.

Kill in an entry
~~~~~~~~~~~~~~~~

Sources follow the source-state rule. In addition, an issued entry returns to
not issued, and sets ``replayed``, when its merged vector meets ``K`` or when
it is a load whose own column is in ``K`` while its ``column_pending`` is set.
A load whose hit has been applied no longer owns its column, which may
already belong to a younger load, so a later kill of that column must not
touch it. A load whose own column is killed
but whose sources are not keeps them ready, so it requests again in the next
cycle.

Retirement
~~~~~~~~~~

An entry is freed at the end of a cycle when, after that cycle's updates, it
is issued, both source vectors are 0, and ``column_pending`` is 0.
``column_pending`` is set when a load is written and cleared when ``C`` holds
the load's column. So an op with no load dependence that is not a load leaves
its entry in its grant cycle, and every other op stays until a kill can no
longer re-arm it.

Dispatch write
~~~~~~~~~~~~~~

``disp_valid``, ``disp_data`` and ``disp_column`` are registered at the slice
edge (D2). In D2 the dispatch register's sources follow the source-state rule
twice, first with the buses and masks of D1 (held in the slice) and then with
those of D2, and the result is written into the
lowest-numbered free entry, which becomes the youngest. An op in the dispatch
register cannot request.

Free count and events
~~~~~~~~~~~~~~~~~~~~~

``free_count`` in cycle ``x`` is the number of entries not valid in cycle
``x - 1``. ``event_replay`` in cycle ``x`` is 1 when the grant of cycle
``x - 1`` had ``replayed`` set. ``event_kill_count`` in cycle ``x`` is the
number of valid entries in cycle ``x - 2`` whose merged vector met ``K``, or
that were issued loads with ``column_pending`` set whose own column was in
``K``. The kill events are
registered in each entry before they are counted, because the remote compare
leaves no time for the count in the same cycle.

Dispatch
--------

Lane FIFOs
~~~~~~~~~~

Each lane FIFO holds four words. A lane word taken in cycle ``n`` follows the
source-state rule with the buses and masks of cycle ``n`` and is written at
the end of ``n``. Every word in the FIFO follows the rule in every cycle.

Rotation and steering
~~~~~~~~~~~~~~~~~~~~~

A rotation pointer ``ptr`` names the lane whose head is oldest; it is 0 after
reset. In D1 the heads of lanes ``ptr``, ``ptr + 1`` and on, up to eight, are
candidates 0 to 7 in that order. Candidate ``j`` goes if its lane is not
empty and it gets a slice (and, for a load, a column); the first candidate
that cannot go stops dispatch for the cycle, and ``ptr`` advances by the
number that went.

Slice choice works from the slices available in this cycle. Among the
candidates that go before ``j``, let ``nl`` be the number of loads and ``nn`` the
number of other ops. A load takes the ``nl``-th available slice (counting from
0) in the order 0, 1, 2. Another op takes the ``nn``-th available slice in the
order 7, 6, 5, 4, 3, 2, 1, 0. Candidate ``j`` cannot go if that slice does not
exist or an earlier candidate of this cycle has taken it.

A slice ``s`` is available in cycle ``x`` when
``free_count_s(x - 1) - d_s(x - 1) - d_s(x - 2) - d_s(x - 3)`` is at least 1,
where ``d_s(y)`` is 1 when D1 sent an op to slice ``s`` in cycle ``y``. This
counts the dispatches that ``free_count`` cannot show yet and lets the top use
a registered count; entries freed late only make the estimate safe.

A load takes the ``nl``-th lowest free column; if there is none, it cannot go.

The crossbar carries each head as it stands at the start of D1. The slice
keeps a copy of the eight buses and the masks of D1 and applies the
source-state rule with them to its dispatch register in D2, ahead of the
rule with D2's own buses and masks. The result is the same as applying the
rule in D1, and the compare stays off the path across the spine. A word that
leaves its FIFO returns its credit in the next cycle.

A lane returns at most one credit a cycle. The first word sent on an initial
credit can leave in time for its credit to fall in the cycle of the last
initial credit. One credit is then returned and the other is owed, and an owed
credit goes out in the first later cycle in which no other credit is due. In
cycle ``x`` the lane returns a credit when a word left in ``x - 1``, an initial
credit is due, or a credit is owed; a credit stays owed while one of the other
two is also due.

Columns
~~~~~~~

All 16 columns are free after reset. A column is taken at the end of the D1
cycle that gives it to a load, and becomes free at the end of the cycle in
which a clear mask holding it is applied (``k + 2`` for a hit reported in
``k``), so a D1 stage can give it out again from ``k + 3``. A kill does not
free a column: the load keeps it and reissues.

Kill and clear
--------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - What happens
   * - k
     - Top
     - The report registers capture ``ld0`` to ``ld2``
   * - k+1
     - Top, spine
     - Each report is checked against the issue it names (the report rule),
       accepted reports are decoded into a 16-bit kill mask (miss, bank
       conflict, reserved) and a 16-bit clear mask (hit), and both reach every
       slice's edge register and the top's own mask register
   * - k+2
     - Every slice and every op on the way in
     - ``K`` and ``C`` apply as the rules above state; cleared columns are free
       at the end of the cycle

The first cycle in which no dependent of a killed column can be granted is
``k + 2``, two cycles after the report, within the 3-cycle limit.

Report filter
~~~~~~~~~~~~~

For each of issue ports 0 to 2 the top holds the last six issue words' valid
and load bits, column and vector in a shift register. In every cycle the
masks that apply (``K``, ``C``) act on the held vectors like on an entry: an
issue whose vector meets ``K`` is marked cancelled, and ``C`` is removed from
every held vector. An issue word enters the shift register with the masks
of its own cycle already applied, because its op was granted before they
reached the slice. In ``k + 1`` the report of cycle ``k`` on ``ldN`` is accepted
when the issue that ``issN`` showed in ``k - 5`` was a load with that column,
is not cancelled, and its vector does not meet the kill mask that applies in
``k + 1``. This is the report rule of the interface, and the kill accepted in
``k - 1`` is the last that can cancel the issue: a load's dependent is granted
at least a cycle after the load, so its report comes at least a cycle later,
and two reports of one cycle never depend on each other.

Reset
-----

``rst_n`` is synchronized by two flip-flops in the ``clk`` domain. The
synchronized reset drives every slice's ``rst_n`` port, where the slice
registers it at its edge, and a register of the same depth in the top, so
every core-domain register of both levels leaves reset in the same cycle,
``R``. If ``rst_n`` is first sampled high at the end of cycle 1, ``R`` is
cycle 4. Each lane's four credits are returned in cycles ``R + 16`` to
``R + 19``.

Entry into reset takes the same path, because no ASAP7 scan flop has an
asynchronous reset. If ``rst_n`` is first sampled low at the end of cycle 1,
the core domain is in reset from cycle 4, and its registered outputs (issue
ports, credits) show their reset values from cycle 5 until ``R``. Hold
``rst_n`` low for at least four ``clk`` cycles.

In reset every FIFO, slice, column, filter and counter is emptied. No lane
word is taken from cycle 4, and no issue port is valid and no credit is
returned from cycle 5, until ``R``.

The bus slave's half of the read handshake is reset by ``hresetn`` or by
``rst_n``, each synchronized into ``hclk``; the core half by ``rst_n`` or by
``hresetn`` synchronized into ``clk``. The slave answers a core reset with
the ERROR window that the interface gives in ``hclk`` edges (Perch-IQ
interface, AHB-Lite registers).

The handshake relies on a core reset being seen at two or more ``hclk``
edges. Four ``clk`` cycles (4.70 ns) give that at 500 MHz (4.0 ns for two
edges), so a slower ``hclk`` needs a correspondingly longer ``rst_n`` pulse.

Hold ``hresetn`` low for at least two ``hclk`` cycles. Its synchronizer in
``hclk`` then sees it at two edges, and its synchronizer in ``clk`` at three
or more while ``clk`` runs faster than ``hclk`` (4.0 ns against 1.176 ns at
850 MHz). A transfer in progress when it falls is abandoned, and the first
transfer after it ends is answered as the interface (Resets) states. The
slave's synchronized reset lasts two ``hclk`` edges past the rise of
``hresetn`` when the pin rises just after an edge, as AHB-Lite has it, and
three at most otherwise. A transfer whose address phase the slave takes at
one of those edges is held: the slave stretches its data phase with
``ahb_hreadyout`` low and serves it once the reset has passed. The hold ends
one edge after the one that took it if the reset lasts longer, which only a
master that starts while ``hresetn`` is low can meet.

Counters
--------

For each slice the top keeps three 32-bit counters in the ``clk`` domain, each
incremented from the slice's registered outputs: the issue count by
``iss_valid``, the replay count by ``event_replay`` and the kill count by
``event_kill_count``. A write of 1 to bit 0 of ``CONTROL`` clears them all.

Sizes and margins
-----------------

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - First synthesis
     - Reason for the difference
   * - Slice, 24 entries
     - 26,000
     - 21,086 cells, 3,166 flip-flops
     - The compare and merge array maps to wide AND-OR cells; the plan
       counted two-input gates
   * - Top, own logic
     - 16,000
     - 34,851 cells, 4,673 flip-flops
     - The in-transit update (80 copies of the source-state rule in the lane
       FIFOs) is about half of it, as the design review foresaw

The slice's count stays below the plan at the largest legal size, so the
block uses 24 entries. The top's corrected planned size is 35,000 cells. The
locked ceiling is 32,000 cells, and the size check allows 1.5 times it in the
synthesized netlist, so the top passes that check with room. Both counts are
from the synthesis of the RTL frozen at commit c7a7eb3.

Slice outline
~~~~~~~~~~~~~

After the scan swap the slice holds 3,171 um2 of cells at 24 entries. At
52% utilization the core needs 6,100 um2, and a 2:1 rectangle of that area is
110.7 by 55.35 um (2,050 sites by 205 rows). With 1.08 um and 0.54 um edge
margins for the rails and pins, the slice is 112.86 by 56.43 um.

Timing budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the slice's registers,
with the 1,176 ps period and 35 ps of setup uncertainty. Speed grades gives
the budgets of the 900 MHz grade beside these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Derivation
   * - ``disp_*``, ``kill_mask``, ``clear_mask``, ``rst_n``
     - input at 991 ps, at least 20 ps
     - Registered at the edge: the slice keeps 150 ps from pin to register
       and the top the rest, 1,176 - 35 - 150 ps
   * - ``wk_in_*``
     - input at 450 ps, at least 20 ps
     - 150 ps in the sending slice and 300 ps across up to 450 um of
       repeated M7 in the spine, leaving 691 ps to compare and merge
   * - every output
     - output at 991 ps
     - Registered, 150 ps from register to pin
   * - ``scan_*``
     - 450 ps each way
     - Like a wakeup bus, which keeps the chain ends near the pins

The 20 ps minimum arrival is the least clock-to-output of an LVT flip-flop
at the fast corner with the 5% early derate. With 0 ps the dispatch edge
registers could not meet hold at the fast corner without breaking setup at
the slow one.

Own-slice loop
~~~~~~~~~~~~~~

The loop from the wakeup register through the compare, request, age-matrix
select and grant mux back to the issue and wakeup registers has the whole
cycle less uncertainty, 1,141 ps. The design review estimated 1,130 ps in RVT
and about 900 ps in LVT, so the slice is built from LVT with SLVT where the
loop needs it; the SLVT share is reported for every run in runs/. Speed
grades derives the 1,076 ps that the loop has at 900 MHz.

Floorplan
---------

Slice
~~~~~

The slice is placed as one partition eight times. Every signal pin is on its
south edge, grouped from west to east as dispatch, issue, wakeup out, wakeup
in and the masks, with ``clk`` at the middle of the edge. The edge registers
sit along the pin edge, the compare and merge array fills the middle and the
entries' payload flip-flops lie towards the north edge. Signals route on M1
to M6. The supply grid is M1 and M2 rails with M5 and M6 straps, and the M6
straps are the slice's supply pins.

Top
~~~

The top places slices 0 to 3 west to east above a horizontal spine, mirrored
so that their pin edges face down, and slices 4 to 7 below it. Channels
between slices are 5 um, inside the 10 um limit, and the spine is 60 um tall,
which global routing needs for the east-west wires that only M2, M4 and M6
carry there. The steering, allocator and kill registers sit at the middle of
the spine, each slice's counters opposite that slice, and the bus slave and
``hclk`` logic at the west end. The lane FIFOs are spread along the spine by
the placer, because holding them at the middle put the far slices' wakeup
buses on the D1 path (runs, top placement). Rename ports are on the north
edge over the middle of the upper row, issue and load-pipe ports on the south
edge, bus, scan and ``hclk`` ports on the west edge and ``clk`` at the middle
of the north edge. Top signals route on M1 to M7 and cross the slices on M7
only; M8 and M9 carry power only.

Clocking
--------

``clk`` enters at the middle of the north edge and is buffered to the spine
and to the eight slice clock pins. Each slice builds its own tree from its
pin, and its timing view gives that tree's insertion (172 to 178 ps at SS,
100 to 104 ps at FF). The top's tree balances the slices' pins against the
top's own registers by that insertion, so that every flip-flop of both
levels is clocked at one common latency. ``hclk`` has a tree of its own.

Clock gates gate each entry's payload, each lane FIFO word and the counters.
Each is the kit's integrated clock gate behind the ``iq_clock_gate``
wrapper, with its test enable on ``scan_en``.

Latency schedule
~~~~~~~~~~~~~~~~

The schedule follows from three limits at the 1,176 ps period: every
flip-flop of both levels within 100 ps of every other, the port registers
within 5% of the period (58.8 ps) of their own mean, and at most 595 ps from
``clk`` to any flip-flop. The common latency is the median of the top's own
registers, about 350 ps at SS and 205 ps at FF, where the tree builder
places it. Each register group has the same window around it. The 900 MHz
grade keeps these windows, with the port register and insertion limits
scaled to its period (Speed grades).

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Window at SS
     - Window at FF
   * - Slices, every flip-flop
     - 8 slice pins plus the slice's own tree
     - median -10 to +10 ps
     - median -10 to +10 ps
   * - Lane FIFOs, words and pointers
     - ``g_lane[*].u_fifo``
     - median -25 to +60 ps
     - median -25 to +60 ps
   * - Dispatch and steering
     - ``u_dispatch``
     - median -25 to +60 ps
     - median -25 to +60 ps
   * - Column allocator
     - ``u_column_alloc``
     - median -25 to +60 ps
     - median -25 to +60 ps
   * - Kill registers and report filter
     - ``u_report_filter``
     - median -25 to +60 ps
     - median -25 to +60 ps
   * - Counters and their clock gates
     - ``u_counters``, the core half of ``u_counter_bridge``
     - median -25 to +60 ps
     - median -25 to +60 ps
   * - Reset synchronizers and start-up count
     - ``u_*reset*``, top-level registers
     - median -25 to +60 ps
     - median -25 to +60 ps
   * - Bus slave and fabric synchronizers
     - ``u_ahb_slave``, fabric half of ``u_counter_bridge``
     - ``hclk`` tree, no window
     - ``hclk`` tree, no window

Every window lies inside median -25 to +60 ps, a span of 85 ps, so all
flip-flops stay within 85 ps of each other, and 15 ps of the 100 ps limit is
left to the difference between the flow's extraction and sign-off's. On top
11 that difference was 1.7 ps (76.6 ps in the flow, 74.9 ps in the flat check
at SS). The latest flip-flop is at most about 410 ps at SS, under the 595 ps
limit.

The windows do not bound the port registers (lane FIFO words and write
pointers, credit registers, report filter inputs and the slices' issue
registers) to the 58.8 ps limit. With every port register somewhere in the
85 ps span, one register can lie up to 85 ps from the mean of the others.
Even with their mean at the median, a port register at the window's late
edge would be 60 ps from it. The limit is therefore not derived from the
schedule. It holds on the present layout because the port registers lie
close to the median (the lane FIFO words have a mean of +1.2 ps and 90% of
them are below +18.4 ps in the flat check of top 11 at SS), and the sign-off
run measures it on each layout (clocks check, port skew). On top 11 the worst
port register lay 38.8 ps from the mean at SS and 40.1 ps at FF.

The windows are asymmetric because routing only makes a clock net slower
than the tree builder's estimate. An early leaf can be delayed by a buffer
of about 20 ps, but a late one can only be sped up by a larger driver, which
loads the net above it.

D1 launches from the dispatch registers and is captured by the slices' edge
registers, so an early launch of the dispatch group by ``e`` would add ``e``
to D1's setup slack. The schedule gives no early launch (``e`` = 0), because
the paths into the dispatch registers (the slices' free counts and the lane
heads) would lose the same ``e``: on the current layout both sides have
+30 ps at SS (D1 +30.0 ps, into dispatch +30.8 ps). The hold cost of an
early launch would fall on D1, which has +131.8 ps of hold at FF.

How the top builds to the schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The tree builder builds the tree from ``clk`` through the spine to the
   register groups and the eight slice pins with a 40 ps limit. On its own
   estimate every flip-flop lies within 30 ps. The flow reports each group's
   window after the tree.
#. After detailed routing, on extracted wires, every clock net whose wire
   takes over 20 ps gets a driver one size larger and double width and
   spacing on M4 to M7, in up to three rounds.
#. Each leaf more than 20 ps before the median gets delay buffers in front
   of its driver. A leaf more than 20 ps after it is reported and left as
   it is, since a larger leaf driver slows its parent net and every leaf on
   it (review row 38).
#. Setup and hold are repaired on the moved clocks, and each change is
   routed incrementally.

The run record (runs, top clock schedule) gives the figures of each step.

Power
-----

VDD and VSS bumps sit on a 50 um array over the whole die, alternating by
column, so each rail has M9 straps under its own bumps. M8 and M9 carry
power only. M7 straps cross every slice and connect to its M6 strap pins.
The static drop at 1.25 times the virus power is at most 3% per rail, shared
as 0.75% inside a slice (from its M6 pins) and 2.25% in the top (from the
bumps to the slice pins and the top's own cells). Static drop scales with
current, so the limits at the virus power itself are 0.6% at the slice and
1.8% at the top, and the sum at each slice instance must stay at or below
2.4%. Speed grades gives the virus power expected at 900 MHz, where the same
drop limits apply.

The limits hold at every corner that the design is timed at. The sign-off
runs take power and drop at the typical corner (TT libraries, 0.7 V, 25 C),
and each drop percentage is the drop divided by that corner's supply of
0.7 V. The fast corner (FF libraries, 0.77 V, 0 C) has the highest supply of
the three and draws the most power, so the virus power and drop are also
taken there, with each percentage divided by 0.77 V. The slow corner (0.63 V,
100 C) is not run. By estimate, its switching and internal power are about
0.81 times the typical corner's (the square of the supply ratio), and its
leakage, about seven times the typical 0.5 mW of the whole block, does not
make up the difference.

Power workload
~~~~~~~~~~~~~~

The power and static drop figures of both levels are taken with the virus
workload, the testbench run ``+test=virus``; the last paragraph of this
section defines the sustained workload of the bench's issue-rate goal. In the
virus every slice is full, every slice grants an op in every cycle, the wakeup
of every grant matches a waiting source in the next cycle, and a load report
is killed in every other cycle. The rules below keep any stimulus from
reaching all of this at once, so the virus comes as close as they allow.

Entries
  A slice that takes ``r`` new ops a cycle holds at most about ``24 - 4r``
  valid entries, because an entry that a grant frees stays empty for four
  cycles (Slice, Free count and events, and Dispatch, Rotation and
  steering). Take an op with no load dependence that is granted in cycle
  ``k``. Its entry is freed at the end of ``k`` and is not valid in
  ``k + 1``. In ``k + 2`` ``free_count`` shows it, in ``k + 3`` D1 counts it
  and sends an op to the slice, and in ``k + 4`` the dispatch register
  writes that op, which is valid from ``k + 5``. A slice that takes a new op
  in every cycle always has four entries on this path and holds 20 of its 24.
  Only a replayed grant needs no new entry, so a full slice and a new op
  granted in every cycle exclude each other.

Grants and wakeups
  A kill holds back every op that depends on the killed column (Slice,
  Request and own-slice bypass, and Kill in an entry). Suppose that the load
  pipe reports a miss of load ``L`` on column ``c`` in cycle ``k``. In
  ``k + 2`` the kill mask applies. No entry whose merged vector holds ``c``
  may request, and every such entry that has issued returns to not issued.
  In ``k + 3`` ``L`` requests and is granted again, in ``k + 4`` its wakeup
  reaches the op that reads it, and that op is ready from ``k + 5``, since a
  load's latency is 2. A slice whose ready ops all hold ``c`` grants nothing
  in one of the cycles ``k + 2`` to ``k + 4``, and its wakeup bus is idle in
  the cycle after. A stimulus can only keep enough ops without ``c`` ready in
  every slice. Longer chains would keep more, but the virus already holds
  nearly all of the 256 physical registers in flight.

Kills
  A kill in every other cycle needs an accepted report in every other cycle,
  and the report rule accepts a report only for a load that its issue port
  showed five cycles earlier (Kill and clear, Report filter). A killed load
  keeps its column and issues again. If the report of ``L`` in cycle ``k``
  is a miss, the kill mask re-arms ``L`` in ``k + 2``. In ``k + 3`` ``L``
  requests, and as it is nearly always the oldest requesting op of its
  slice, it is granted at once. Its port shows it in ``k + 4``, and the load
  pipe reports it again in ``k + 9``. Nine is odd. With kills in ``k``,
  ``k + 2``, ``k + 4``, ``k + 6`` and ``k + 8``, the new report of ``L``
  comes one cycle after a kill and cannot be killed itself. Loads that issue
  again after a kill can therefore fill at most four cycles in nine, and the
  other kills need new loads. A new load takes its column in D1 and keeps it
  until a hit clears it, two cycles after the hit's report (Dispatch,
  Columns). It first waits behind the older ready ops of its slice, 22.8
  cycles on average in the virus, so it holds its column for about 32 cycles
  even when it hits at its first report. With 16 columns the virus can take
  one load in 20 ops. At one in 16 a load head often finds no free column
  and stops dispatch for the cycle, and the share of cycles with eight
  grants and eight matching wakeups falls to 0.246.

The shares below were measured with ``+test=virus`` on commit 9319fe8, over
2,700 cycles after 200 cycles of filling.

.. list-table::
   :header-rows: 1

   * - Share
     - Definition
     - Measured
   * - Cycles with eight grants
     - 1.0
     - 0.994
   * - Cycles with eight matching wakeups
     - 1.0
     - 0.993
   * - Cycles with both
     - 1.0
     - 0.989
   * - Valid entries in all slices, mean
     - 192
     - 158.2
   * - Cycles with a kill
     - 0.5
     - 0.404

The virus dispatches 6.87 new ops a cycle, so the entries rule allows about
164.5 entries, and the run holds 158.2. Every missed grant of the run falls
in a cycle in which a kill mask applies or in the three after it. Reports are
accepted in 63% of the cycles, and after 1,081 of 1,088 kills the killed load
is reported again exactly nine cycles later.

The bench's issue-rate goal (Speed grades) is taken with the sustained
workload, the testbench run ``+test=workload``. Rename sends ops as fast as
its credits and free registers allow, up to eight a cycle in lane order, from
a random stream: 5% loads, 2% of which miss once or twice (three in ten of
those loads report a bank conflict instead of a miss), 8% multiplies
(latency 3) and divides (latency 4), half each, 5% stores, which write no
register, and ALU ops otherwise, four in five of them with a latency of one
cycle and one in five with two. Each source of an op reads, with a chance of
30%, the result of an op 10 to 40 register-writing ops back, drawn evenly, and
is ready otherwise. The window is the 2,500 cycles after 300 cycles of
warm-up, counted from the cycle in which the core domain leaves reset. With
its default seed, that is with no ``+seed`` plusarg, the run must average at
least 7.95 issues a cycle over these 2,500 cycles, replays included. Other
seeds of the same mix give 7.934 to 7.995, mean 7.977, over seeds 1 to 2,000
(``make workload-seeds`` on commit c7e43b0, the same at both grades' periods),
and about one in a hundred falls below 7.95: there loads bunch, take all 16
columns and stop dispatch for want of a column, and the slices behind the
stopped load run dry. Streams with more loads than the 16 columns can serve,
or too few ready ops, issue fewer.


Scan
----

Every flip-flop is a scan flip-flop, swapped in after the floorplan and
stitched by location after global placement. Chains are per clock domain,
at most 1,000 flip-flops long, and none ends on a synchronizer's first stage.
Each slice has four chains; the top has eight core chains and one fabric
chain (Perch-IQ interface, Scan chains).

Speed grades
------------

A speed grade is the block built and signed off for one period of ``clk``. The
block comes in two grades, 850 MHz (1.176 ns), whose budgets the sections
above derive, and 900 MHz (1.111 ns). Both grades share the RTL and with it
the cycle behaviour, as well as the outlines, the floorplan, the drop budget,
the cell ceilings (52,000 cells for the slice and 32,000 for the top's own
logic) and the bench goals (7.95 issues a cycle in the sustained workload run
of Power workload, and at most three cycles from a kill report to the first
cycle in which no dependent can be granted). Each grade has its own
constraints and limits and is laid out and signed off on its own. Only the
budgets that follow from the period differ, and the tables below derive those
of the 900 MHz grade from 1.111 ns in the same way.

.. list-table::
   :header-rows: 1

   * - Clock
     - 850 MHz grade
     - 900 MHz grade
   * - ``clk``, functional
     - 1.176 ns
     - 1.111 ns
   * - ``hclk``, functional
     - 2.0 ns (500 MHz)
     - 2.0 ns (500 MHz)
   * - Both clocks, scan shift
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 35 ps and 10 ps
     - 35 ps and 10 ps

Slice budgets
~~~~~~~~~~~~~

As in Timing budgets of the slice, every budget counts from the mean clock
arrival at the slice's registers, with 35 ps of setup uncertainty. The
20 ps minimum arrival depends on the fast corner alone and is the same at
both grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - 850 MHz
     - 900 MHz
     - Derivation
   * - ``disp_*``, ``kill_mask``, ``clear_mask``, ``rst_n``
     - input at 991 ps, at least 20 ps
     - input at 926 ps, at least 20 ps
     - The slice keeps 150 ps from pin to register and the top the rest,
       1,176 - 35 - 150 = 991 ps and 1,111 - 35 - 150 = 926 ps
   * - ``wk_in_*``
     - input at 450 ps, at least 20 ps
     - input at 450 ps, at least 20 ps
     - 150 ps in the sending slice and 300 ps across up to 450 um of
       repeated M7 in the spine, neither of which scales with the period
   * - every output
     - output at 991 ps
     - output at 926 ps
     - Registered, 150 ps from register to pin, which leaves the top the
       same budget as the edge inputs
   * - ``scan_*``
     - 450 ps each way
     - 450 ps each way
     - Like a wakeup bus, which keeps the chain ends near the pins

The own-slice loop and the cross-slice wakeup path share the period as
follows.

.. list-table::
   :header-rows: 1

   * - Path
     - 850 MHz
     - 900 MHz
     - Derivation
   * - Own-slice loop, from the wakeup register through compare, request,
       select and grant mux to the issue and wakeup registers
     - 1,141 ps
     - 1,076 ps
     - The whole cycle less uncertainty, 1,176 - 35 and 1,111 - 35
   * - Cross-slice wakeup, sending register to its pin
     - 150 ps
     - 150 ps
     - The sending slice's output share
   * - Cross-slice wakeup, across the spine
     - 300 ps
     - 300 ps
     - Up to 450 um of repeated M7
   * - Cross-slice wakeup, receiving pin through compare and merge to the
       register
     - 691 ps
     - 626 ps
     - 1,176 - 35 - 450 = 691 ps and 1,111 - 35 - 450 = 626 ps

The receiving slice's compare and merge therefore carries the whole 65 ps by
which the period shrinks, and the own-slice loop loses the same 65 ps. The
design review estimated the loop at about 900 ps in LVT and 1,130 ps in RVT.
The slice of the 900 MHz grade is also built from LVT, with SLVT where the
loop needs it, within the SLVT share of Timing targets below.

Top budgets
~~~~~~~~~~~

The top's core-side port budgets keep the 850 MHz grade's share of the
period. Each is the 850 MHz budget times 1.111/1.176, rounded to the
picosecond, so that rename and execution keep the same share of their own
cycle at either grade. The budgets count from the mean clock arrival at the
top's port registers (Integration notes, Ports and budgets). The
fabric clock and scan shift do not change, and neither do their budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - 850 MHz
     - 900 MHz
     - Derivation
   * - ``rn0`` to ``rn7``, valid and data
     - input at 530 ps, at least 20 ps
     - input at 501 ps, at least 20 ps
     - 530 x 1.111/1.176 = 500.7 ps
   * - ``rn0_credit`` to ``rn7_credit``
     - output 590 ps, at least 0 ps
     - output 557 ps, at least 0 ps
     - 590 x 1.111/1.176 = 557.4 ps
   * - ``ld0`` to ``ld2``
     - input at 640 ps, at least 20 ps
     - input at 605 ps, at least 20 ps
     - 640 x 1.111/1.176 = 604.6 ps
   * - ``iss0`` to ``iss7``
     - output 590 ps, at least 0 ps
     - output 557 ps, at least 0 ps
     - 590 x 1.111/1.176 = 557.4 ps
   * - ``ahb_*`` inputs
     - input at 800 ps, at least 40 ps
     - input at 800 ps, at least 40 ps
     - On ``hclk``, whose 2.0 ns period is the same at both grades
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - output 800 ps, at least 0 ps
     - output 800 ps, at least 0 ps
     - On ``hclk``, as above
   * - ``rst_n``, ``hresetn``
     - at most 1,176 ps to the synchronizers, no hold check
     - at most 1,111 ps to the synchronizers, no hold check
     - One core period
   * - Paths between ``clk`` and ``hclk``
     - at most 1,176 ps from register to register, no hold check
     - at most 1,111 ps from register to register, no hold check
     - One core period, without the clock trees
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 5 ns each way in shift (10 ns), 100 ps in functional mode
     - 5 ns each way in shift (10 ns), 100 ps in functional mode
     - The shift clock is the same at both grades

Four ``clk`` cycles of ``rst_n`` last 4 x 1.111 = 4.44 ns at 900 MHz, still
longer than the 4.0 ns that two ``hclk`` edges need at 500 MHz. The minimum
reset pulse of Reset therefore holds at both grades.

Clock limits
~~~~~~~~~~~~

The latency schedule (Clocking, Latency schedule) is the same at both
grades. Its group windows follow from the skew limit, which is 100 ps at
both, so the slices keep median -10 to +10 ps and every other core group
median -25 to +60 ps. That span of 85 ps leaves 15 ps of the limit to the
difference between the flow's extraction and sign-off's. The limits that are
a share of the period scale with it.

.. list-table::
   :header-rows: 1

   * - Limit
     - 850 MHz
     - 900 MHz
     - Derivation
   * - Skew over every flip-flop of both levels, SS and FF
     - 100 ps
     - 100 ps
     - The specification's limit at both grades
   * - Window of the slices
     - median -10 to +10 ps
     - median -10 to +10 ps
     - Inside the 85 ps span
   * - Window of every other core group
     - median -25 to +60 ps
     - median -25 to +60 ps
     - A span of 85 ps, 15 ps under the skew limit
   * - Port registers from their own mean
     - 58.8 ps
     - 55.55 ps
     - 5% of the period, 0.05 x 1,176 and 0.05 x 1,111
   * - Insertion, ``clk`` to any flip-flop
     - 595 ps
     - 562 ps
     - 595 x 1.111/1.176 = 562.1 ps
   * - Clock slew at the clock pins, TT
     - 60 ps
     - 60 ps
     - Protects the flip-flops' characterized timing

As at 850 MHz, the windows do not bound the port registers to their limit.
The sign-off run measures it on each layout (clocks check, port skew), and
at 900 MHz it leaves 3.25 ps less room.

The block's requirements give 595 ps from ``clk`` to any flip-flop, so that
the block balances with its rename and execution neighbours, and that limit
holds at both grades. For the 900 MHz grade the project sets a tighter limit
of its own, the same share of the period, 562 ps, so that the neighbours'
balance keeps its margin at the faster clock. Each layout measures the insertion in the
flat check over both levels.

The slew limit is not a share of the period. It keeps the clock at the
flip-flops within the slews at which their timing is characterized, so it is
60 ps at the typical corner at both grades.

Power and drop
~~~~~~~~~~~~~~

Switching and internal power scale with the clock frequency, and leakage
does not. Release 1.2's sign-off run measured the whole block at 58.1 mW at
TT with the virus workload at 850 MHz (Integration notes, Power). At
900 MHz the block is therefore expected to draw about
58.1 x 1,176/1,111 = 61.5 mW. Leakage, about 0.5 mW of the whole block at TT,
does not scale, which lowers that estimate by less than 0.1 mW. The grade's
target is 63.9 mW at TT, 1.10 times release 1.2's 58.1 mW, which leaves about
2.4 mW above the estimate for SLVT leakage and repair cells.

The static drop limits are the 850 MHz grade's, taken at the grade's own
virus power and at the corners that Power gives. Static drop scales with
current, so about 6% more drop than at 850 MHz is expected
(1,176/1,111 = 1.059). Each layout measures it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 900 MHz
     - Derivation
   * - Virus power of the block, TT
     - 58.1 mW, measured in release 1.2
     - target 63.9 mW, about 61.5 mW expected
     - 1.10 x 58.1 = 63.9 mW, and 58.1 x 1,176/1,111 = 61.5 mW
   * - Static drop at the virus power, inside a slice
     - 0.6%
     - 0.6%
     - 0.75% at 1.25 times the virus power, divided by 1.25
   * - Static drop at the virus power, top
     - 1.8%
     - 1.8%
     - 2.25% at 1.25 times the virus power, divided by 1.25
   * - Static drop at the virus power, sum at each slice instance
     - at most 2.4%
     - at most 2.4%
     - 3% divided by 1.25
   * - Static drop at 1.25 times the virus power, each rail
     - at most 3%
     - at most 3%
     - The specification's budget

Timing targets
~~~~~~~~~~~~~~

The timing targets are the same at both grades, each taken at the grade's
own period. Each layout of the grade measures them.

.. list-table::
   :header-rows: 1

   * - Target
     - 850 MHz
     - 900 MHz
   * - Setup at SS, 5% OCV, 35 ps uncertainty, func and shift
     - above 0 at the slice, at least +20 ps at the top
     - above 0 at the slice, at least +20 ps at the top
   * - Hold at FF and SS, 10 ps uncertainty
     - above 0 at the slice, at least +5 ps at the top
     - above 0 at the slice, at least +5 ps at the top
   * - Flat timing over both levels
     - setup and hold met
     - setup and hold met
   * - Flat skew over every flip-flop of both levels
     - at most 100 ps at SS and FF
     - at most 100 ps at SS and FF
   * - SLVT share of the placed cells
     - at most 32% at each level
     - at most 32% at each level
