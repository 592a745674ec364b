Hand-off constraints by corner
==============================

Release 1.1 handed off one resolved constraint file for each level and mode.
Each was written in a single timing session with the parasitics of SS, TT
and FF loaded together, so at_mean_arrival picked one reference register a
clock for all three corners. Sign-off times each corner in a session of its
own and picks the register nearest the mean at that corner alone. A budget's
launch and capture are timed from the late and early arrival at its
register, which differ between registers near the mean, so the hand-off did
not time as sign-off did.

What changed
------------

``make handoff-sdc`` now writes a file for each level, mode and corner
(``iq_top_func_SS.sdc`` and so on, twelve in all), each in a session that
loads that corner alone, and the hand-off, its manifest and Integration
notes (Constraints) follow the new names. The manifest lists the corner and
the registers of each file, and the manifest step fails on a file whose
table names another corner than its name or on a level and mode that lacks
a corner.

The sessions first ran in the router's timer. Its port budget procedures
are built from public commands, and its clock arrivals differ from
OpenROAD's by about 0.1 ps, so it picked other registers than sign-off for
five of the nine levels, clocks and corners (the slice at every corner, and
``clk`` of the top at SS and TT). They now run in OpenROAD, as sign-off does.
In scan shift OpenROAD then lost the clock of 1,344 of the slice's 3,166
registers, because with ``scan_en`` high the condition on each ASAP7 clock
gate's falling-only arc disables its default arc. Sign-off reads the
sequential cells with that condition removed, and
``scripts/mend_icg_liberty.py`` writes the same copies for these sessions.
With both changes every register, arrival and WNS equals sign-off's.

``make check-handoff-sdc`` reads each file at its own corner and compares it
with the session that resolved it from the project's constraints: the
constraints as the timer holds them exactly, and every endpoint's slack
within 0.01 ps. It also holds the file's registers, their arrival and the
corner's WNS to sign-off's, within 0.01 ps. Flat, each corner's resolved top
file is timed beside the project's constraints at SS, TT and FF in both
modes. A path may move there only where its port's clock counts from two
registers at most 0.5 ps apart, and then by its clock lines alone.

``make check-flat`` counted the port budgets from the register nearest the
mean over both levels' registers, which lay inside a slice. The flat session
now replaces at_mean_arrival, once the constraints have sourced it, with one
that ranks the top's own registers alone, as sign-off sees them with the
slices as macros. The report gives the registers and means both ways, and
the check fails where a budget counts from a register inside a slice or
from another than the top's nearest one.

Figures
-------

.. list-table:: Reference registers, midway arrival in ps
   :header-rows: 1

   * - Level and clock
     - Corner
     - Release 1.1, one for all corners
     - Now, as sign-off
   * - ``iq_slice`` ``clk``
     - SS
     - ``g_entry[15].u_entry.word[51]``, 176.3
     - ``g_entry[21].u_entry.word[37]``, 176.4
   * - ``iq_slice`` ``clk``
     - TT
     - the same, 128.2
     - ``g_entry[20].u_entry.issued``, 128.3
   * - ``iq_slice`` ``clk``
     - FF
     - the same, 101.4
     - ``g_entry[8].u_entry.word[36]``, 101.4
   * - ``iq_top`` ``clk``
     - SS
     - ``g_lane[5].u_fifo.g_word[2].state_q[17]``, 315.0
     - ``u_column_alloc.free_below_q[41]``, 314.9
   * - ``iq_top`` ``clk``
     - TT
     - the same, 228.8
     - ``u_report_filter.held_column_q[21]``, 228.5
   * - ``iq_top`` ``clk``
     - FF
     - the same, 180.5
     - ``g_lane[4].u_fifo.g_word[2].state_q[7]``, 180.4
   * - ``iq_top`` ``hclk``
     - SS, TT, FF
     - ``u_counter_bridge.index_q[3]``, 52.4, 39.2, 31.7
     - ``u_counter_bridge.index_q[3]``, ``u_counter_bridge.request_q``,
       ``u_ahb_slave.start_index[4]``; 52.4, 39.2, 31.7

Registers are named without their cell suffix and clock pin. Both modes
count from the same registers. The budgets themselves are unchanged: at the
slice's inputs 991 or 450 ps late and 20 or 0 ps early, at its outputs 991 or
450 ps and 0 ps, and at the top those of Integration notes (Ports and
budgets).

.. list-table:: Setup WNS in ps: release 1.1's check, now, and sign-off
   :header-rows: 1

   * - Level and mode
     - SS
     - TT
     - FF
   * - ``iq_slice``, functional
     - 26.820, 26.815, 26.815
     - 66.063, 66.660, 66.660
     - 83.645, 83.531, 83.531
   * - ``iq_slice``, scan shift
     - 8,850.820, 8,850.815, 8,850.815
     - 8,890.062, 8,890.661, 8,890.661
     - 8,907.667, 8,907.553, 8,907.553
   * - ``iq_top``, functional
     - 47.116, 49.372, 49.372
     - 213.908, 215.023, 215.023
     - 304.179, 305.036, 305.036
   * - ``iq_top``, scan shift
     - 150.754, 157.824, 157.824
     - 394.005, 399.703, 399.703
     - 533.463, 538.097, 538.097

Hold WNS now equals sign-off's too: 22.370, 14.000 and 9.005 ps for the slice
and 17.530, 14.628 and 14.215 ps for the top at SS, TT and FF, in both
modes. The old figures mix the register and the timer. The top's scan shift
path at SS has no port, and its 7.1 ps comes from the router's timer alone.
The check found every endpoint of the twelve files equal to the project's
constraints. In an earlier run of the same files one endpoint of the top in
scan shift at TT differed by 0.004 ps, within the tolerance.

.. list-table:: Flat check, setup WNS in ps, budgets counted over both levels and from the top's own registers
   :header-rows: 1

   * - Run
     - Both levels
     - Top's own
     - Where the budgets of ``clk`` start
   * - Functional, SS
     - 49.8
     - 47.8
     - 314.9 ps, 2.7 ps after the mean of both levels (312.2 ps)
   * - Functional, FF
     - 297.8
     - 304.2
     - 180.4 ps, 5.6 ps before it (186.0 ps)
   * - Scan shift, SS
     - 150.8
     - 150.8
     - as functional
   * - Scan shift, FF
     - 533.5
     - 533.5
     - as functional

Hold is unchanged at 17.5 ps at SS and 9.0 ps at FF, and ``hclk`` counts from
the same register both ways, since only the top has ``hclk`` registers. In
check-handoff-sdc's flat runs the resolved files gave 48.7, 214.4 and 304.2
ps of functional setup at SS, TT and FF against 47.8, 214.1 and 304.2 ps from
the project's constraints. At SS and TT the flat session's nearest register
of ``clk`` is another one than sign-off's, 0.07 and 0.03 ps away, and the port
paths on ``clk`` moved by 0.35 to 0.85 ps, and by -6.0 to +4.8 ps on the scan
outputs in scan shift, where the clock pessimism shared with each register
differs. At FF every path was identical.

Fault cases
-----------

.. list-table::
   :header-rows: 1

   * - Target and case
     - Bad input
     - Message
   * - check-handoff-sdc-fault, corner
     - The slice's functional SS file counting from the FF file's register
     - ``clk counts from g_entry[8].u_entry.word[36]$_DFF_P_/CLK in
       iq_slice_func_SS.sdc, and at_mean_arrival chose
       g_entry[21].u_entry.word[37]$_DFF_P_/CLK at SS``, the same against
       sign-off, and ``1444 of 6471 endpoints differ by more than 0.01 ps``
       (setup WNS 20.806 against 26.815 ps)
   * - check-handoff-sdc-fault, budget
     - The same file with the wakeup inputs at 460 ps in place of 450 ps
     - ``1197 of 6471 endpoints differ by more than 0.01 ps, such as
       g_entry[0].u_entry.count0[0]$_DFF_P_/D in clk, 141.988 against
       131.988 ps``, and 189 constraint lines differ
   * - check-handoff-sdc-fault, copy
     - The TT file under the SS name
     - ``its table of reference registers is for TT, not SS``, the register
       against the session's and sign-off's, and 1,444 endpoints (setup WNS
       28.880 ps)
   * - check-flat-fault, short clock
     - The functional constraints with a 1,000 ps core clock
     - ``func/SS setup slack -128.2 ps``
   * - check-flat-fault, both levels
     - The functional SS run with ``clk`` counted from the register nearest
       the mean of both levels
     - ``clk budgets count from u_slice7/g_entry[18].u_entry.word[35]$_DFF_P_/CLK,
       inside a block instance``
   * - handoff-fault, corner
     - The top's functional TT file under the SS name, in a link copy of
       the hand-off
     - ``iq_top/iq_top_func_SS.sdc lists clk at corner TT, not SS``

Every fault target passed, that is, its check failed as it must.

Runs and times
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make handoff-sdc``, twelve sessions
     - written
     - 20 min 32 s
   * - ``make check-handoff-sdc``, after it
     - PASS
     - 19 min 16 s
   * - ``make check-handoff-sdc-fault``
     - PASS
     - 2 min 48 s
   * - ``make check-flat``
     - PASS
     - 55 s
   * - ``make check-flat-fault``
     - PASS
     - 15 s
   * - ``make handoff-fault``
     - PASS
     - 2 s

Every timing session ran on four threads. The check's first run failed in its last step
on faults of its own: it took every register pin for one inside a slice, and
it let no port path move by more than 1 ps, where the scan outputs moved by
6 ps for the pessimism described above. Both were corrected before the runs
in the table. The layouts, parasitics and sign-off output are those of runs
top 29 and slice 11 (release 1.1). ``make handoff`` was not run, because its
views target would write the top's timing views again. The manifest step and
handoff-fault ran on a link copy of release 1.1's hand-off with the twelve
new files in place of the old four.

Release run
-----------

The release run of commit b04726e (release 1.2, layouts of top 33 and
slice 11) ran ``check-handoff-sdc`` and ``check-handoff-sdc-fault`` on the
new layouts, both passing; their figures are in Integration notes (Views,
Constraints) and runs/checks_own.txt. At SS the flat session counted from
sign-off's own registers, and at TT and FF from others 0.07 and 0.05 ps
from them, so up to 20 port paths moved, by at most 5.0 ps in scan shift.
``make handoff`` then collected the hand-off from that run's layouts and
wrote its manifest of 36 files (PASS), and ``make handoff-fault`` failed
the manifest step on its three bad inputs as it must.

Not checked
-----------

- The resolved files were read in OpenROAD at each level and in the router's
  timer flat, and in no other tool.
- The router's timer and OpenROAD differ by 7.1 ps on the top's worst scan
  shift path at SS (``u_counter_bridge.index_q[2]`` to ``data_q[31]``) of
  top 29, which has no port (top 33: 116.3 against 116.9 ps). The cause was
  not looked into.
- Flat, the project's constraints count from the register that the router's
  timer finds nearest the top's mean, which is not sign-off's at SS and TT
  on top 29, and at TT and FF on top 33.
  Matching it would need sign-off's own arrivals.
- The flat runs read the kit's sequential cells as they stand. The router's
  timer reached every register of both levels in scan shift with them, but
  that was not compared path by path with the mended cells.
- In the development runs above, the new handoff-fault case and the
  manifest ran on a link copy; the release run's hand-off was collected by
  ``make handoff``.
