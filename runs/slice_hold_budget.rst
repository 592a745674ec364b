Slice hold at the fast corner and the minimum input arrival
===========================================================

Routed run 3 met setup (+21.8 ps at the slow corner) but missed hold at the
fast corner by 6.2 ps on 95 dispatch edge registers (TNS -404 ps). The
inputs had a minimum arrival of 0 ps. The edge registers near the clock pin
are clocked early at the slow corner and late at the fast corner against the
mean arrival, so their window between the 0 ps minimum and the 991 ps maximum
closed.

An LVT flip-flop in the top cannot launch in under 26 ps at the fast corner
with the 5% early derate, so the minimum arrival of every register-launched
slice input is now 20 ps. Run 4 then met both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (SS)
     - Hold (FF)
     - Hold TNS
   * - 3
     - +21.8 ps
     - -6.2 ps
     - -404 ps
   * - 4
     - +22.6 ps
     - +9.9 ps
     - 0
