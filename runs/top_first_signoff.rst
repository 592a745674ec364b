Top: first routed layout and its sign-off
=========================================

The top reached GDS with the slices' GDS merged (die 470.44 by 176.86 um,
channels 4.98 to 5.03 um, spine 60 um, no router violation). Its whole
sign-off run, with a typical slice view written by hand from the slice's
final layout, judged every check but drc, mutants, levels and goals before
the run was stopped:

.. code-block:: text

   PASS  size, design, placement, grid, crossings, equiv, rtl, macros, power,
         lvs, ir, routing, bench, coverage, parasitics, corners, exceptions,
         constrained, sdc, gatesim
   PASS  slack        36 of 36 items passed
   FAIL  structure    32 unread inputs not listed under [[allow]]: ahb_htrans[0], ahb_hwdata[31:1]
   FAIL  electrical   1 ports meet logic with no buffer or pad between: rn5_data[71]
   FAIL  clocks       port_skew/func/SS/clk: 0.079619 ns (at most 0.0588),
                      g_lane[5].u_fifo.write_ptr_q[0] at 0.4134, mean 0.3338
                      slew/func/TT: 61.655 ps (at most 60), u_report_filter.kill_applied[6]

The project's own flat run over both levels found setup +16.3 ps and hold
+3.7 ps at func SS, and insertion from 318.8 to 443.5 ps at SS (limit 595),
so 124.7 ps of skew (limit 100). The slices' flops lie within 22 ps of each
other; the spread is in the top's own tree. The tree builder held its own
estimate to 80.9 ps with a 40 ps limit, but gated branches and the repair
after it spread the top's registers further.

Fixes that followed: the unused bus bits are listed as unread inputs with
their reason; a hook after global routing puts back any input port buffer
that timing repair removed (only ``rn5_data[71]`` had lost it); and the tree
is built to a 25 ps limit with a 30 ps slew aim at the leaves. The IR check
passed with 0.74% on VDD and 0.67% on VSS, but the top's power run gave
each slice 0 mW, because the slice's run was not where the top looks for it,
so that figure leaves out the slices' current.

Three trees were tried before this run for the skew target: a hand-built
trunk with its tap nets listed (257 ps between registers), the same trunk
without the list (110 ps), and the stock builder (81 ps by its own estimate),
which the flow keeps.
