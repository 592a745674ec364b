Perch-IQ interface
==================

Perch-IQ connects to rename through eight lanes, to execution through eight
issue ports, to the three load pipes through their report ports and to the
fabric through an AHB-Lite slave. This page gives every port, the field maps,
the protocols and the register map. The behaviour behind the ports, cycle by
cycle, is in the specification (Perch-IQ specification).

All times are in cycles of ``clk`` unless a clock is named. Cycle ``n`` is the
cycle that ends with the ``n``-th rising edge after reset, and a value "on a
port in cycle ``n``" is the value sampled at the end of cycle ``n``.

Ports of the block (``iq_top``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     - core
     - Core clock, 850 MHz or 900 MHz by speed grade (Perch-IQ specification, Speed grades)
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low, asynchronous assertion; synchronized inside
   * - ``hclk``
     - 1
     - in
     - fabric
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - async
     - Fabric reset, active low, asynchronous assertion; synchronized inside
   * - ``rn0_valid`` to ``rn7_valid``
     - 1 each
     - in
     - clk
     - Rename lane carries an op this cycle
   * - ``rn0_data`` to ``rn7_data``
     - 122 each
     - in
     - clk
     - Lane word (field map below)
   * - ``rn0_credit`` to ``rn7_credit``
     - 1 each
     - out
     - clk
     - One lane FIFO slot returned this cycle
   * - ``iss0_valid`` to ``iss7_valid``
     - 1 each
     - out
     - clk
     - Issue port carries a granted op this cycle
   * - ``iss0_data`` to ``iss7_data``
     - 72 each
     - out
     - clk
     - Issue word (field map below)
   * - ``ld0_valid`` to ``ld2_valid``
     - 1 each
     - in
     - clk
     - Load pipe report this cycle
   * - ``ld0_column`` to ``ld2_column``
     - 4 each
     - in
     - clk
     - Column of the reported load
   * - ``ld0_status`` to ``ld2_status``
     - 2 each
     - in
     - clk
     - 0 hit, 1 miss, 2 bank conflict, 3 reserved (taken as a miss)
   * - ``ahb_hsel``
     - 1
     - in
     - hclk
     - Slave select
   * - ``ahb_haddr``
     - 8
     - in
     - hclk
     - Byte address
   * - ``ahb_htrans``
     - 2
     - in
     - hclk
     - Transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - 1
     - in
     - hclk
     - Write when high
   * - ``ahb_hsize``
     - 3
     - in
     - hclk
     - Transfer size; only 2 (word) is accepted
   * - ``ahb_hwdata``
     - 32
     - in
     - hclk
     - Write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - hclk
     - Previous transfer on the bus has ended
   * - ``ahb_hrdata``
     - 32
     - out
     - hclk
     - Read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - hclk
     - Slave ends the data phase
   * - ``ahb_hresp``
     - 1
     - out
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - 1
     - in
     - clk, hclk
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - 41
     - in
     - clk, hclk
     - Scan chain inputs (chain map below)
   * - ``scan_out``
     - 41
     - out
     - clk, hclk
     - Scan chain outputs

Lane word
---------

Rename sends one op per lane per cycle at most. Each source carries rename's
view of its register, as the ready-state contract below defines.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``payload``
     - Op payload, passed to the issue word unchanged
   * - 24
     - ``dest_valid``
     - The op writes a register
   * - 32:25
     - ``dest_tag``
     - Destination physical register
   * - 34:33
     - ``latency``
     - Result latency ``L`` minus one (``L`` is 1 to 4)
   * - 35
     - ``load``
     - The op is a load
   * - 43:36
     - ``src0_tag``
     - First source register
   * - 44
     - ``src0_ready``
     - First source is ready in the cycle of the lane word
   * - 46:45
     - ``src0_count``
     - Cycles until the first source is ready (0 to 2)
   * - 62:47
     - ``src0_vector``
     - Load columns the first source depends on
   * - 70:63
     - ``src1_tag``
     - Second source register
   * - 71
     - ``src1_ready``
     - Second source is ready in the cycle of the lane word
   * - 73:72
     - ``src1_count``
     - Cycles until the second source is ready (0 to 2)
   * - 89:74
     - ``src1_vector``
     - Load columns the second source depends on
   * - 121:90
     - reserved
     - Not read by the block; rename drives 0

A source is in one of three states. Ready: ``ready`` 1, ``count`` 0. Counting:
``ready`` 0, ``count`` ``m`` from 1 to 2, so the source becomes ready ``m``
cycles after the lane word's cycle and ``vector`` holds its producer's
dependence. Waiting: ``ready`` 0, ``count`` 0, ``vector`` 0, and the source
waits for its tag on a wakeup bus. An op with fewer than two sources sends
the unused one as ready with a zero vector. Any other combination (ready with
a count, count 3, waiting with a vector) is illegal.

The reserved bits are kept in the lane word so that later payload growth does
not change the port. They are listed as unread inputs of both levels.

Issue word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``payload``
     - From the lane word
   * - 24
     - ``dest_valid``
     - From the lane word
   * - 32:25
     - ``dest_tag``
     - From the lane word
   * - 40:33
     - ``src0_tag``
     - From the lane word
   * - 48:41
     - ``src1_tag``
     - From the lane word
   * - 50:49
     - ``latency``
     - From the lane word
   * - 51
     - ``load``
     - From the lane word
   * - 55:52
     - ``column``
     - The load's column; 0 for other ops
   * - 71:56
     - ``vector``
     - The op's dependence vector: the OR of its sources' vectors, with its
       own column added for a load, less the columns cleared in its grant
       cycle

Issue port ``N`` carries the grants of slice ``N``. Ports 0, 1 and 2 feed load
pipes 0, 1 and 2, and only they carry loads. An op may appear on an issue
port more than once: every grant after the first is a replay of an op whose
earlier issue a kill cancelled.

Credit protocol
---------------

Each lane has a FIFO of four words. The block returns one credit on
``rnN_credit`` for every word that leaves lane ``N``'s FIFO, in the cycle after
it leaves, so that a word sent in cycle ``n`` can free its credit in cycle
``n + 2`` at the earliest and rename can reuse it in ``n + 3``. Four slots
therefore sustain one op per lane per cycle. Rename may raise ``rnN_valid``
only while it holds a credit for lane ``N``; a word sent without one is lost
and the block's behaviour is undefined.

After ``rst_n`` rises the block returns each lane's four credits in four
consecutive cycles, the first between 16 and 24 cycles after the first
``clk`` edge that samples ``rst_n`` high (the specification, Reset, gives the
exact cycle). A sender starts with no credits. Rename must leave its own reset
and count credits from cycle 16 after ``rst_n`` rises at the latest, so that a
rename unit whose reset path is up to 15 cycles slower than the block's still
receives every credit.

Counting cycle 1 as the ``clk`` cycle at whose end ``rst_n`` is first
sampled low, no lane word is taken from cycle 4, and no issue port is valid
and no credit is returned from cycle 5, until ``R``, the cycle in which the
core domain leaves reset (the specification, Reset). Rename may go on
sending on its old credits after ``rst_n`` falls until the cycle before
``R``, and from ``R`` sends only on the credits returned after the reset.

Lane order
----------

Rename fills the lanes in program order in a fixed rotation: after a word on
lane ``N`` the next op goes to lane ``N + 1`` (mod 8), starting from lane 0
after reset. The block dispatches lane heads in the same rotation and stops at
the first head that cannot go (the specification, Dispatch). Every op in a
slice is therefore older than every op still in a lane.

Rename ready-state contract
---------------------------

Rename keeps a ready state for each of the 256 physical registers, built only
from what it sees on the issue ports and the report ports, by these rules.

- An issue in cycle ``i`` with ``dest_valid`` 1, destination ``p``, latency
  ``L`` and vector ``V`` makes ``p`` ready in cycle ``i + max(L - 1, 1)``, with
  vector ``V``.
- An accepted report in cycle ``k`` (see the report rule) with status hit on
  column ``c`` removes ``c`` from the vector of every register whose state
  comes from an issue in cycle ``k + 2`` or earlier.
- An accepted report in cycle ``k`` with status miss, bank conflict or
  reserved on column ``c`` puts every register whose vector holds ``c``, and
  whose state comes from an issue in cycle ``k + 2`` or earlier, back to
  waiting (not ready, count 0, vector 0). The register becomes ready again
  from its producer's next issue.
- For an op sent on a lane in cycle ``n``, each source shows that state as it
  stands in cycle ``n``, counting every issue in cycles up to ``n - 1`` and
  every report in cycles up to ``n - 1``. The block applies everything from
  cycle ``n`` on.

The issues of cycles ``k + 1`` and ``k + 2`` are covered by a report of cycle
``k`` because their ops were granted before the report's masks reached the
slices. Rename may give a register to a new producer once it is ready with an
empty vector in this state. The register is then waiting until the new
producer issues.

Report rule
-----------

A load pipe reports each load shown on its issue port in cycle ``i`` in cycle
``i + 5``, six cycles after the load's grant, whether the issue was cancelled
or not. The block accepts a report on ``ldN`` in cycle ``k`` when all of these
hold, and drops it otherwise:

- ``issN`` showed a load in cycle ``k - 5`` with the reported column;
- that issue has not been cancelled by a kill accepted in cycles ``k - 7`` to
  ``k - 1``;
- the core domain has not been in reset since that issue.

An issue in cycle ``i`` is cancelled by a kill accepted in cycle ``k'`` when
``i <= k' + 2`` and the issue's vector, less every column cleared by a hit
accepted in cycles ``i - 2`` to ``k' - 1``, holds the killed column. Rename
must apply the same rule, so that it never acts on a report that the block
drops. Reports on different ports in one cycle are taken together, in any
order.

AHB-Lite registers
------------------

The slave holds no state of its own beyond the control register's write
strobe and, in the last edges of a fabric reset, one address phase (Resets):
every counter lives in the core domain. A read crosses to the core
domain and waits there for the counter's value, with ``ahb_hreadyout`` low,
for at most 16 ``hclk`` cycles. It returns the value that the counter held in
a ``clk`` cycle that ends after the address phase and before the data phase
ends.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00 + 4s
     - ``ISSUE_COUNT``\ s
     - read
     - Cycles in which ``iss``\ s\ ``_valid`` was 1, modulo 2\ :sup:`32`
   * - 0x20 + 4s
     - ``KILL_COUNT``\ s
     - read
     - Entries of slice s that kills re-armed (the specification, Kill)
   * - 0x40 + 4s
     - ``REPLAY_COUNT``\ s
     - read
     - Grants of slice s that were replays
   * - 0x60
     - ``CONTROL``
     - write
     - Bit 0 written as 1 clears all 24 counters; reads return 0

Here ``s`` is 0 to 7. Other word addresses read as 0 and ignore writes, with
an OKAY response. Writes to the counters are ignored with OKAY. A transfer
whose ``ahb_hsize`` is not 2, or whose address is not word aligned, gets an
ERROR response. A write of 1 to bit 0 of ``CONTROL`` clears the counters at
the end of one ``clk`` cycle within its data phase and then completes,
waiting at most 16 ``hclk`` cycles like a read. An event in the same ``clk``
cycle as the clear is lost.

A core reset gets its own ERROR window. Counting from the first ``hclk`` edge
that samples ``rst_n`` low, a transfer whose address phase is taken at the
fourth edge or later gets an ERROR response, and so does a counter read or
``CONTROL`` write still waiting at that edge. The window ends with the fourth
edge that samples ``rst_n`` high: an address phase taken at that edge still
gets ERROR, and one taken at the next edge is served. Of the transfers whose
address phase is taken at one of the first three edges that sample ``rst_n``
low, those that touch no core-domain register (writes to counters or unused
words, reads of unused words) end OKAY, and a counter read or ``CONTROL``
write ends with ERROR, and starts no clear, if it is still waiting at the
fourth edge. An ERROR takes the usual two cycles: ``ahb_hresp`` 1 with
``ahb_hreadyout`` 0, then both 1.

Resets
------

``rst_n`` resets every core-domain register of both levels, and all of them
leave reset in the same ``clk`` cycle, ``R``, about three cycles after
``rst_n`` rises. No lane word is taken from cycle 4, and no issue port is
valid and no credit is returned from cycle 5, until ``R``, with the cycles
numbered as in Credit protocol, and reports are dropped while the core domain
is in reset. Lane FIFOs, slices, columns and counters are empty after it. A
report that arrives after reset for a load issued before it is dropped by the
report rule.

``hresetn`` resets the bus slave. Hold it low for at least two ``hclk``
cycles. A transfer in progress when it falls is abandoned. The counters keep
counting. Each half of the read handshake is reset by either reset,
synchronized into its own clock, so a reset of one domain alone never leaves
the other half waiting: the first transfer after either reset ends is answered
normally (or with ERROR inside the core reset's ERROR window, AHB-Lite
registers).

The slave sees ``hresetn`` through a two-flop synchronizer, so it enters and
leaves reset two ``hclk`` edges after the pin does. As AHB-Lite requires, a
master drives IDLE while ``hresetn`` is low, and ``hresetn`` rises just
after an ``hclk`` edge. The lag then shows in three ways.

- At the two edges after ``hresetn`` falls the slave still serves a
  transfer in progress. Its ``ahb_hreadyout``, ``ahb_hresp`` and
  ``ahb_hrdata`` can change there: a read can complete, and an ERROR can end
  after one cycle. This departs from the AHB-Lite rule that a slave shows
  ``ahb_hreadyout`` high during reset. From the third edge on, the slave
  shows ready with OKAY until the reset ends.
- A transfer whose address phase the slave takes at one of the two edges
  after ``hresetn`` rises is held. The slave keeps ``ahb_hreadyout`` low and
  serves the transfer once it has left reset, with up to two more wait
  states than the 16 cycles above. The ERROR window of a core reset applies
  at the edge at which the slave leaves reset, not at the held address
  phase.
- The hold relies on ``ahb_hready`` following this slave's
  ``ahb_hreadyout`` during the held data phase, as an AHB-Lite interconnect
  reset by ``hresetn`` does. A master that starts while ``hresetn`` is low
  breaks AHB-Lite, and its transfer can end OKAY with read data 0 and no
  clear.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Clock
   * - 4s + c (0 to 31)
     - Slice s, chain c (c is 0 to 3)
     - clk
   * - 32 to 39
     - Top core-domain chains 0 to 7
     - clk
   * - 40
     - Top fabric-domain chain
     - hclk

Every chain holds at most 1,000 flip-flops. ``scan_en`` high shifts every
chain by one bit a clock edge. ASAP7's scan flop has only an inverted output,
so a chain may invert between flops; the scan-shift test states each chain's
length and inversion parity.

Slice ports (``iq_slice``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock; synchronized core reset, registered at the slice edge
   * - ``disp_valid``, ``disp_data``, ``disp_column``
     - 1, 122, 4
     - in
     - Dispatch from the top's D1 stage, registered at the edge
   * - ``free_count``
     - 5
     - out
     - Free entries, registered
   * - ``wk_out_valid``, ``wk_out_tag``, ``wk_out_vector``, ``wk_out_latency``
     - 1, 8, 16, 2
     - out
     - The slice's own wakeup bus, registered
   * - ``wk_in_valid``, ``wk_in_tag``, ``wk_in_vector``, ``wk_in_latency``
     - 7, 56, 112, 14
     - in
     - The other seven buses, compared on arrival
   * - ``kill_mask``, ``clear_mask``
     - 16, 16
     - in
     - Registered at the edge
   * - ``iss_valid``, ``iss_data``
     - 1, 72
     - out
     - The slice's issue port, registered
   * - ``event_replay``, ``event_kill_count``
     - 1, 5
     - out
     - Replayed grant; entries re-armed by a kill; registered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - Four scan chains

Bus ``j`` of ``wk_in`` (``j`` from 0 to 6) is bits ``j``, ``8j+7:8j``,
``16j+15:16j`` and ``2j+1:2j`` of the four fields. Slice ``s`` receives the
buses of the other slices in increasing slice order, skipping its own.
