Slice placement: wakeup port copy and registered kill events
============================================================

The first placement of the 24-entry slice, with scan flip-flops, clock
gates, 5% OCV and 35 ps setup uncertainty at the slow corner and before any
repair, missed in functional mode:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Shift mode
   * - Before
     - -78 ps
     - -448 ps
     - met, +8.7 ns
   * - After (routed, run 4)
     - +22.6 ps
     - 0
     - met

Two paths caused it. The wakeup registers drove both the output pins and the
compare in every entry, with a fanout of 30 to 48, so the port branch reached
its pin 50 ps after its 150 ps budget. And the remote wakeup compare fed the
24-input count of kill events in the same cycle, about 230 ps of full adders
after the compare.

The RTL now keeps a second copy of the wakeup register for the entries, so
the port copy drives only its pin, and registers each entry's kill event
before the count. ``event_kill_count`` therefore counts the entries of cycle
x - 2 (Perch-IQ specification, Free count and events), which moves the kill
counters by one cycle and nothing else at the ports.
