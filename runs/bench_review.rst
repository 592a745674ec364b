Testbench: port checks around resets
====================================

The testbench drives the bus as an AHB-Lite master whose ready is the slave's
own, and it judges the ports against the model once reset has acted. A review
of the bench found eleven gaps. Nine of them are closed here in the bench
alone, and every closed check was seen to fail once on a faulted copy. The
RTL is unchanged, and every run still passes in Verilator and in the
simulator.

Findings and changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Finding
     - Gap
     - Change
   * - F2
     - Read data and issue data were held in two-state variables, so an
       unknown value became 0 and could match the model.
     - They are four-state now. An OKAY data phase must end with known
       ``ahb_hrdata``, a valid issue port must show known data, and from the
       fourth ``hclk`` edge of the power-on fabric reset ``ahb_hreadyout``
       and ``ahb_hresp`` must be known. Valid and credit outputs were already
       compared exactly with the model from cycle 6, which fails on an
       unknown value.
   * - F1
     - The ERROR window after ``rst_n`` rises was tried at the first ``hclk``
       edge only, and the read that followed accepted either answer.
     - In ``reset_write`` a read of counter 0 is sampled at ``hclk`` edge 1 to
       4 after the rise in 16 trials and at edge 5 to 8 in the other 32. It
       must get ERROR up to edge 4 and OKAY from edge 6 (Perch-IQ interface,
       AHB-Lite registers). Edge 5 may get either, as margin for the
       synchronizers' phase. Four trials place a read of counter 1 at the third
       or fourth ``hclk`` edge after ``rst_n`` falls, which must get ERROR
       (Perch-IQ specification, Reset).
   * - F3
     - In ``reset_write`` every CONTROL write ended in ERROR, and the read after
       each reset saw only zero counters.
     - In two blocks of eight trials the reset starts 40 cycles in, so the
       transfer ends OKAY first. The model clears its counters when a write
       does, and a read before the reset must see the clear. After each reset
       traffic runs and drains, and an issue counter and a kill or replay
       counter other than the one in flight must match the model.
   * - F4
     - The 4-cycle reset of ``core_reset`` was seen at three ``hclk`` edges, so
       the two-edge minimum was never met there.
     - The reset starts at a phase that gives exactly two edges, with no edge
       within 0.2 ns of either end, and the run fails unless the fewest edges
       seen is 2.
   * - F7, F8
     - Slave outputs during a fabric reset were not checked. The first read
       after a reset could spend up to 18 edges in its address phase and 18
       wait states in its data phase, and every transfer 18 wait states.
     - The slave takes its reset values at the third ``hclk`` edge after
       ``hresetn`` falls (Perch-IQ interface, Resets), so from the fourth edge
       until two edges after the rise it must show ready with OKAY, unless it
       has taken an address phase after the rise. The first read after
       ``rst_n`` must be taken at once. The first read after ``hresetn`` may
       wait 18 ``hclk`` cycles in all, address phase included, and every other
       transfer 16 wait states.
   * - F6
     - The check for a transfer taken while the slave holds the last one could
       never fire, because ``ahb_hready`` is ``ahb_hreadyout``.
     - The bench now checks the master. After an edge at which the slave held
       ready low, outside a fabric reset, the master must neither start nor
       change an address phase. The read that each fabric reset interrupts
       must see ready high at its address edge.
   * - F9, F10
     - The bus run ignored lag conflicts and the issue counters' own offset,
       and the carry recipe accepted any counter message.
     - The bus run fails on any lag conflict and unless ``kind_offset(0)`` is
       0. The carry recipe matches only the window message
       ``counter N reads V, model A to B in cycles``.

F5 (masks inside the slice) and F11 (gate-level delays) are not covered. The
bench may not reach inside the block, and gate-level delays are beyond the
RTL runs.

The longest wait seen in any run is 7 ``hclk`` cycles, and the longest wait
of a read held through a fabric reset is 8, address phase included.

Checks on faulted copies
------------------------

Each target in ``tools/bench_checks.mk`` applies a patch from ``tests/cases``
to a copy of the bench, model and RTL, runs one test in the simulator and
requires BENCH FAIL with the message shown. ``make check-bench-port-fault``
runs all of them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Target
     - Patch
     - Run
     - Message seen
   * - ``check-bench-unknown-read-fault``
     - ``slave_unknown_read_data``
     - ``fabric_reset``
     - ``ahb_hrdata is 0000001X, unknown at the end of an OKAY data phase to
       0x04``
   * - ``check-bench-unknown-issue-fault``
     - ``slice_unknown_issue_data``
     - ``transit``
     - ``iss7_data is 00000000000300000X, unknown while the port is valid``
   * - ``check-bench-unknown-response-fault``
     - ``slave_unknown_response``
     - ``fabric_reset``
     - ``ahb_hreadyout 1 or ahb_hresp x unknown after the fabric reset``
   * - ``check-bench-short-error-window-fault``
     - ``slave_short_error_window``
     - ``reset_write``
     - ``read of 0x00 in hclk cycle 4 after rst_n rose got OKAY, ERROR
       expected``
   * - ``check-bench-long-error-window-fault``
     - ``slave_long_error_window``
     - ``reset_write``
     - ``read of 0x00 in hclk cycle 6 after rst_n rose got ERROR``
   * - ``check-bench-fall-error-fault``
     - ``slave_okay_in_core_reset``
     - ``reset_write``
     - ``read of 0x04 in hclk cycle 4 after rst_n fell got OKAY, ERROR
       expected``
   * - ``check-bench-stale-clear-fault``
     - ``slave_clear_after_error``
     - ``reset_write``
     - ``read of 0x00 in hclk cycle 6 after rst_n rose gave 40, model 0 to 0
       in cycles 848 to 854``
   * - ``check-bench-model-clear-fault``
     - ``bench_model_keeps_counters``
     - ``reset_write``
     - ``read of 0x18 gave 0, model 36 to 36 in cycles 2542 to 2555``
   * - ``check-bench-reset-edges-fault``
     - ``bench_three_edge_reset``
     - ``core_reset``
     - ``the fewest hclk edges that saw a core reset is 3, not 2``
   * - ``check-bench-fabric-outputs-fault``
     - ``slave_busy_in_fabric_reset``
     - ``fabric_reset``
     - ``slave shows ready 0 and response 0 at hclk edge 4 after hresetn
       fell, in its reset``
   * - ``check-bench-rise-extension-fault``
     - ``slave_idle_not_ready``
     - ``core_reset``
     - ``read of 0x04 in the first hclk cycle after rst_n rose taken 5 hclk
       edges late, at once expected``
   * - ``check-bench-read-wait-fault``
     - ``bridge_slow_acknowledge``
     - ``fabric_reset``
     - ``access to 0x00 waited more than 16 hclk cycles``
   * - ``check-bench-held-wait-fault``
     - ``bridge_slow_acknowledge``
     - ``fabric_reset``
     - ``read of 0x08 after hresetn rose waited 19 hclk cycles, more than 18``
   * - ``check-bench-master-fault``
     - ``bench_master_overlaps``
     - ``fabric_reset``
     - ``address phase to 0x04 started or changed while the slave held ready
       low``
   * - ``check-bench-fabric-take-fault``
     - ``bench_fabric_read_busy``
     - ``fabric_reset``
     - ``read of 0x00 that hresetn interrupts not taken, ready 0 at its
       address edge``

The bus run's lag checks are tried in Verilator by ``make -f
tools/bench_carry.mk bench-carry-lag-fault``, on a bench copy that learns a
lag one cycle longer for reads started in odd cycles
(``bench_lag_jitter``). It reports ``60 phases of hclk against clk gave two
different lags`` and ``issue counters take their values 99 cycles off their
own lag`` (99 marks a kind with no single offset left). The same recipe file
now requires the window message in ``bench-carry-mutant``, which still fails
as it must on top mutant 3, first with ``counter 4 reads 0, model 250 to 263
in cycles 4273 to 4286``. ``make signoff-checks`` runs the lag target after
the mutant's.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator before (s)
     - Verilator after (s)
     - Simulator after, pass
   * - ``workload``
     - 1.01
     - 0.99
     - yes
   * - ``virus``
     - 1.00
     - 1.09
     - yes
   * - ``kill``
     - 0.84
     - 0.89
     - yes
   * - ``columns``
     - 0.75
     - 0.82
     - yes
   * - ``transit``
     - 0.47
     - 0.51
     - yes
   * - ``credit``
     - 0.19
     - 0.18
     - yes
   * - ``core_reset``
     - 0.65
     - 0.63
     - yes
   * - ``fabric_reset``
     - 0.43
     - 0.48
     - yes
   * - ``bus``
     - 19.97
     - 19.90
     - yes
   * - ``reset_write``
     - 1.76
     - 2.03
     - yes
   * - ``stress``
     - 2.65
     - 2.59
     - yes
   * - Total
     - 29.7
     - 30.1
     - 33 s with compile

The two builds were run one after the other on a shared machine, and the
spread between repeated runs of one build is about 1 s. Every run passes in
both simulators. ``reset_write`` grows by about 0.3 s for the traffic and
drain after each reset. The 30 fault targets of ``make check-bench-fault``
take 80 s together.

What the runs print
-------------------

``reset_write`` reports its coverage and fails if a class is missing:

.. code-block:: text

   CONTROL writes: 8 OKAY before the reset, 16 ERROR
   reads after rst_n rose, by hclk edge 1 to 8: 4 4 4 4 8 8 8 8, 0 later, 0 moved by a busy bus

The reads at edge 5 all got OKAY. The reads at the third hclk edge after
``rst_n`` falls get ERROR on the committed RTL, but on the faulted slave that
answers OKAY in the window only the fourth-edge reads fail. The committed
slave takes a read at the third edge as a normal read and ends it with ERROR
one cycle later, when its window has started, so an ERROR at the third edge
does not show where the window begins.

The 4-cycle reset of ``core_reset`` is now seen at two ``hclk`` edges, and
the fabric run's 4-cycle fabric reset gives the slave's reset outputs two
edges to be judged at. With the power-on reset, every run judges them at
edges 4 and 5.

Weaknesses
----------

- The check of slave outputs in a fabric reset stops at the first address
  phase after the rise. In the four 2-cycle fabric resets the first read
  starts at once, so those resets judge no edge, and only the power-on reset
  and the 4-cycle one are judged.
- The master check trusts that a fabric reset resets the master. The first
  read after ``hresetn`` is driven while the slave still shows ready low
  from the abandoned read, which AHB-Lite allows there.
- The wait limits are far above what the RTL needs: the longest wait seen
  is 7 ``hclk`` cycles, and 8 for a held read.
