Slice scan ports and the repair after routing
=============================================

After the RTL moved the D1 compare into the slice (3,166 flip-flops), the die
grew to 112.86 by 56.43 um to stay at 52%. Routed run 6 then missed hold at
the fast corner by 1.8 ps on a ``scan_in`` path, and the whole sign-off run on
run 4 had failed electrical because ``scan_out[2]`` and ``scan_out[3]`` had no
port buffer.

Runs 7 to 9 put a buffer at every scan pin and added a timing repair after
routing. Two naming faults showed only at sign-off: buffer nets named
``*_port`` lost their port in the sign-off netlist (structure, parasitics and
a hold item failed in run 7), and names with brackets were read as bus bits
by the parasitics reader (16 nets unannotated and a false hold miss in run
8). Run 9 keeps the port names and uses no brackets.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (SS)
     - Hold (FF)
     - Sign-off
   * - 6
     - +22.8 ps
     - -1.8 ps
     - not run
   * - 9
     - +26.8 ps
     - +9.0 ps
     - 25 checks pass; mutants and record fail

In run 9 the slice's clock insertion is 176 ps at SS with 16 ps of skew,
utilization is 51.8% at the floorplan and 58.7% after the tree and repair,
5.5% of the cells are SLVT, the router reports no violation, and the static
drop under the virus is 0.137% (limit 0.6%).
