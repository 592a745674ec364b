Top: a tighter clock tree limit
===============================

After the first routed top, the flat check found 124.7 ps of skew over both
levels and the sign-off command found port registers up to 80 ps from the
mean and 17 clock pins at 61.7 ps of slew at TT. A second layout built the
top's tree with a 25 ps skew limit and a 30 ps slew aim at the leaves, in
place of 40 ps and the libraries' aim, to pull the top's registers together.

The builder's own estimate hardly moved (registers 79.6 ps apart against
80.9), and the flat run got much worse:

.. list-table::
   :header-rows: 1

   * - Tree
     - Flat setup, func SS
     - Flat hold, func SS
     - Failing setup endpoints
   * - 40 ps limit (first top)
     - +16.3 ps
     - +3.7 ps
     - 0
   * - 25 ps limit, 30 ps slew aim
     - -194.0 ps
     - -98.1 ps
     - 7,708

The worst path runs from ``u_dispatch.available_q[0]`` through steering and
the crossbar to ``u_slice2/disp_data_edge[1]``. Its launch register was
clocked at 431.4 ps and the slice's edge register at 340.7 ps, so the tree
gave the D1 path 90 ps less than a balanced one, on a path whose wires
already take most of the cycle. The tighter limit delayed the top's own
branches instead of bringing them together. The flow went back to the 40 ps
limit; the skew target stays open with the figure of the first top.
