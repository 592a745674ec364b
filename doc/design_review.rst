Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, each hunting one kind of failure: ordinary
operation; limits, errors and mode changes; and the budgets. A second reading
of the plan added rows 14 to 16. Rows 17 to 21 are the faults that the
closure of the layouts found, and rows 22 to 27 those that a reading of
release 1.0 found, the last by one of its new checks. Rows 28 to 33 come
from the reviews that each change of release 1.1 to the RTL or the floorplan
had before the layout run that depends on it, and row 34 a fault that the
first release run found. Row 35 is a fault that release 1.2's testbench
found, and rows 36 and 37 come from the review of its repair. Row 38 comes
from the review of the two clock changes that the repaired top's layout
needed, held after its layout run. Rows 39 to 46 come from a review of
release 1.2's testbench by a reader who had the specification and the bench
only. Rows 47 to 62 come from the review of the 900 MHz grade's plan (the
specification's Speed grades section, the grade's constraints, layout
settings and sign-off configurations, and the build's grade switch) by a
reader new to the project, held while the grade's first layouts ran. Rows
63 to 68 come from a reading of release 1.3.1's testbench repair and its run
record against the specification, by a reader new to the project, with
short runs of patched copies of the RTL at 1.111 and 1.176 ns. Each
row gives the
failing case, its severity, the fix that the specification now carries (or
why it is still open) and the testbench run, replay model or flow run that
covers it. Runs are named by their ``+test`` plusarg; the replay models are
described in Replay models.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Producer P is granted in t and broadcasts in t+1. Consumer X, sent in t
       with its source waiting, is in D1 in t+1 and written in t+2, so it
       misses the only broadcast and waits forever. A load stalled at a lane
       head stretches the window without bound.
     - serious
     - Every place that holds an op on the way in (lane FIFO write, FIFO
       words, D1, dispatch register) applies the source-state rule like an
       entry; rename's state covers issues up to cycle n-1 for an op sent in
       n.
     - ``transit`` run; kill pipeline model
   * - 2
     - Load L1 misses (report in k). X, sent in k with L1's destination ready
       and vector {c}, is in the dispatch register in k+2, is written ready
       and granted in k+3 on data that never came.
     - serious
     - The kill mask of k+2 applies to every op on the way in; rename applies
       a report of cycle k from k+1 on.
     - ``kill`` run; ``FIGURE kill_cycles`` in every run; kill pipeline model
   * - 3
     - An op granted in k+2 muxes its stored vector before the clear of a hit
       reported in k takes effect, so its broadcast still carries c after c
       is freed and given to a new load. When that load misses, a consumer
       holding the stale bit is re-armed with no producer left.
     - serious
     - The clear mask is removed from the vector of the op granted in k+2
       and from every in-transit vector; the column is free only at the end
       of k+2.
     - ``columns`` run; column model
   * - 4
     - Load L2 (vector {c1, c2}, latency 4) is granted in k+1 and broadcasts in
       k+2; consumer Y starts its countdown and becomes ready after the kill
       of c1 has passed, and runs on a cancelled result.
     - serious
     - A source whose stored or incoming vector meets the kill mask loses its
       ready bit and its count and waits for its tag again.
     - ``kill`` run; kill pipeline model
   * - 5
     - All 16 columns are held. A load waits at lane 7's head while younger
       loads on lanes 0 to 6 take every freed column and every entry of the
       load slices, so the older load never dispatches.
     - serious
     - Rename fills the lanes in a fixed rotation and the top dispatches the
       heads in that rotation, stopping at the first head that cannot go.
     - ``columns`` run; column model (deadlock)
   * - 6
     - A 72-bit issue word cannot hold a 61-bit payload with tags, column and
       vector, and unused lane bits would go unread.
     - serious
     - The issue word carries a 24-bit payload; lane bits 121:90 are reserved
       and listed as unread inputs.
     - Perch-IQ interface, field maps; the bench's rename model reads only
       the issue and report ports
   * - 7
     - The slice's dispatch port has no bits for the column that the
       allocator gives in D1, so a load's dependents never gain its bit.
     - serious
     - ``disp_column[3:0]`` is a slice port.
     - ``kill`` and ``columns`` runs
   * - 8
     - After a fabric-only reset the core half of the counter handshake
       keeps its acknowledge high, and the first read returns the previous
       counter for a new address.
     - serious
     - Each half of the handshake is reset by either reset, synchronized
       into its own clock.
     - ``fabric_reset`` run
   * - 9
     - After a short core reset, a report for a load granted before the reset
       clears a column that was given to a new load after it.
     - serious
     - All core logic leaves reset in the same cycle, and the report filter
       drops any report that matches no held issue.
     - ``core_reset`` run
   * - 10
     - 100 by 50 um at 52% holds 2,600 um2 of cells, less than the flops and
       compare arrays alone.
     - minor
     - The slice size is set from the first synthesis (Perch-IQ
       specification, Sizes).
     - first synthesis record in runs/
   * - 11
     - The top's own logic, with the in-transit wakeup logic, is about twice
       the 16,000-cell estimate.
     - minor
     - The planned size is corrected from the first synthesis; the locked
       ceiling is twice the estimate.
     - first synthesis record in runs/
   * - 12
     - A column is held at least D+4 cycles, so 16 columns carry at most 1.6
       loads a cycle, and a workload of 25% loads cannot reach 8 issues a
       cycle.
     - minor
     - The bound is stated and the workload keeps its load share below it.
     - ``workload`` run, ``FIGURE issues_per_cycle``
   * - 13
     - The own-slice wakeup and select loop needs about 1,130 ps in RVT
       against 1,121 ps available.
     - note
     - LVT at least on the loop, SLVT where needed, within the 32% cap.
     - placed timing at SS in runs/
   * - 14
     - A hit for c is reported in k, and P (vector {c}) is granted in k+1, so
       its issue word shows c in k+2. Rename removes c for the report, then
       records P's destination with c from the later issue. c is freed and
       reused; consumer X, sent later, arrives with the stale bit and hangs
       when the new owner misses. With a miss in k, X arrives ready after
       the kill has passed.
     - serious
     - The ready-state contract applies a report of cycle k to every issue up
       to k+2.
     - ``columns`` and ``kill`` runs (directed case); kill pipeline model
   * - 15
     - With D = 6 and load latency 2, load B is cancelled and reissued, and
       the report of its cancelled issue arrives as a hit. The block drops
       it, but rename acts on it and sends a consumer ready without B's
       column; B's real miss later does not reach that consumer.
     - serious
     - The report rule, with D, is part of the interface, and rename must
       drop the same reports.
     - ``kill`` run (directed case); kill pipeline model
   * - 16
     - The block returns its initial credits a few cycles after its own
       reset ends. A rename unit with a slower reset path counts only some of
       them, and a lane runs below one op a cycle for good, or hangs.
     - serious
     - The first credit comes 16 to 24 cycles after ``rst_n`` rises, and
       rename must count from cycle 16.
     - ``credit`` run
   * - 17
     - The dispatch path from D1 into the slices met setup on top 6 only
       because its launch and capture clocks happened to sit about 90 ps
       apart, a skew that no document allowed for. The same layout had
       125.9 ps of flat skew and port registers 81.5 ps from their mean,
       both over their limits.
     - serious
     - The specification gives a clock latency schedule, a window for every
       register group around the median of the top's registers, with no
       early launch for D1 (Clocking, Latency schedule). A scripted clock
       ECO after detailed routing holds the top to it.
     - top 11 sign-off run (clocks check) and the flat check: 74.9 ps of
       skew at SS, port registers within 40.1 ps, setup +31.0 ps
   * - 18
     - The virus run had eight grants and eight matching wakeups in only
       0.769 of its cycles, so the power and drop figures rested on a
       workload well short of its definition.
     - serious
     - The virus stimulus keeps six to nine ops ready in every slice, and
       the specification states the three design rules that bound each
       share, with cycle examples (Power, Power workload).
     - ``virus`` run: 0.989 of cycles with both, kills in 0.404, 158.2
       entries
   * - 19
     - The README's cell row compared the synthesized counts with the size
       check's ceiling of 1.5 times the locked count, so a level 40% over
       its planned size would have read as met.
     - minor
     - The row gives the planned sizes (26,000 for the slice, a corrected
       35,000 for the top) and the synthesized and placed counts of each
       level, and the block's placed total against about 224,000.
     - README targets table, release 1.0 runs
   * - 20
     - The bad inputs of the project's checks lay outside tests/cases, so a
       reader could not tell test inputs from design files.
     - minor
     - Every bad input is in tests/cases, and no test input is taken from
       elsewhere.
     - the ``-fault`` targets of each project check
   * - 21
     - No document said at which corner, supply and temperature the virus
       power and the drop percentages are taken; the drop sum printed only
       "VDD at 0.7 V".
     - medium
     - The specification (Power) states the corner and the supply that each
       percentage divides by, and every drop figure names its corner.
     - README targets table, integration notes, runs/
   * - 22
     - The review table ended at row 16, though the closure work had
       answered five more faults.
     - medium
     - Rows 17 to 27 give each fault with its failing case, fix and run.
     - this table
   * - 23
     - Power and drop were run only at the typical corner, while the fast
       corner has the highest supply and draws the most power.
     - medium
     - A variant of each level's sign-off configuration takes the virus
       power and drop at FF, with the top counting each slice by the slice's
       FF run, and the drop sum is taken on those runs at 0.77 V.
     - ``make signoff`` (fast-corner power and drop runs)
   * - 24
     - The latency schedule said that windows of median -25 to +60 ps keep
       every flip-flop within 70 ps of every other, with 30 ps of the
       100 ps limit left. That span is 85 ps, and the port register bound
       of 50 ps did not follow from the windows either.
     - low
     - The schedule gives the span of 85 ps and a margin of 15 ps, and says
       that the port register limit is measured on each layout rather than
       derived from the windows.
     - top 11 sign-off run (clocks check): port registers within 40.1 ps
   * - 25
     - Mutant 5 of the top survived because no run carried counter 19 out
       of its low byte while a bus read was waiting. Mutants 9, 11, 16 and
       control mutant 106 of the top were judged unreachable by reading
       alone.
     - medium
     - The bus run carries counter 19 past 65,535 with reads aimed at each
       carry, which catches mutant 5. Each reading of the others has a
       check: testbench assertions of the bus rule (9) and of the first
       cycle after reset (11), the check that loads issue only on ports 0
       to 2 (16, 106), and a proof of the counter handshake (9).
     - ``bus`` run; mutants of both levels in the release run;
       ``make check-formal``
   * - 26
     - The hand-off's constraints sourced the sign-off command's port budget
       procedures, so an integrator without that command could not read
       them.
     - medium
     - The hand-off carries each level's constraints of both modes in
       resolved form, written from the final layout, with each port budget's
       reference register named. The project's own constraints are
       unchanged.
     - ``make check-handoff-sdc``: the resolved files read with the sign-off
       command hidden, and give the same slack as the project's at every
       endpoint of each level at SS, TT and FF
   * - 27
     - A core reset of four ``clk`` cycles is seen in ``hclk`` for two
       edges. A ``CONTROL`` write accepted at the first of them starts its
       clear after the counter bridge's reset has ended, so the request
       stays up, and the next read returns a counter value from before the
       reset.
     - medium
     - A write whose data phase meets a core reset ends with ERROR and
       starts no clear. Release 1.0.1 carried it as a routed ECO of three
       cells on top 11 (runs, top slave repair); release 1.1 has it in the
       RTL.
     - ``reset_write`` run; the handshake proof
   * - 28
     - The slave's repair, now in the RTL, holds only while a core reset is
       seen at two or more ``hclk`` edges, which no document stated, and the
       specification placed the ERROR window loosely: a transfer completed
       in the first cycle of the reset is still answered normally. The
       handshake proof checked only that no second request waits behind the
       first.
     - low
     - The specification (Reset) states the ERROR window and the two-edge
       reliance. The proof also holds the ERROR response to two cycles and
       forbids any request while the slave waits for none; it fails on the
       slave of release 1.0. The ``core_reset`` run's first round still
       holds the reset for two ``clk`` cycles, below the specification's
       four, and the locked testbench keeps it (listed open).
     - ``make check-formal-counter-handshake`` and its fault
   * - 29
     - A taller, sparser dispatch region was proposed against the spine's
       overflow. The overflow lay west of the region, in front of slices 1
       and 5, a region adds no track to that cut, and the taller box would
       have pushed 1,650 cells out of the middle edge bands and moved the
       clock root.
     - medium
     - Withdrawn before any layout run. The overflow was taken at its
       causes instead: crosstalk repairs that no limit asks for, shift links
       across clock leaves, the counter select drawn to the west end, and
       the global router's layer reserve (runs, top area and power).
     - ``make top-diagnose`` of top 13 and of the release layout
   * - 30
     - The counter read select was rewritten by slice. With an unknown
       index it gives unknown data where release 1.0 gave 0, the region
       rule could still draw the select to the west end, and the select's
       fault check broke one path only and passed on any error of the run.
     - low
     - The four-state runs pass (``make bench-four-state``, ``make
       check-xprop``), since the bridge loads the index before it reads. The
       region rule is row 31. The fault now breaks data and pending, and
       counts only when cells stay unproven.
     - ``make check-formal-counter-select`` and its fault

   * - 31
     - The placement regions drew the whole counter read select into the bus
       region at the west end, since its only reader is the bridge's data
       register. Keeping every cell that the counters' registers drive out
       of that region would also have moved the bridge's handshake logic,
       which the pending carries reach.
     - medium
     - Only the cone of the count registers stays out of the bus region,
       and the script reports how many cells it keeps out. The pending
       carries are not followed, so the handshake logic stays at the west
       end. Without the select the bus region shrank to 1.5 um, where a
       flop found no place, so it keeps at least 4 um (a second review).
     - the regions' report in the placement log; ``make top-diagnose`` of
       the release layout (select cells beside their counters, crossings
       of the spine's middle)
   * - 32
     - The last global-route overflow of the top, 10 to 20 tracks, sat on the
       gcell columns of the spine's M5 straps, whose via stacks to every
       rail close M3 and M4 tracks. Halving the straps doubles the rail span
       and the current in each remaining via stack.
     - low
     - The M5 straps stand every 10.8 um, offset to leave out the column at
       x 195.8 um that held most of the overflow. The estimate adds at most
       0.1% of drop, inside the top's share. Electromigration is not judged:
       the kit's LEF carries no current limits and the specification sets
       none (listed open).
     - the sign-off ``grid`` and ``ir`` checks of the top, ``make
       check-ir-sum`` at TT and FF
   * - 33
     - To clear the last two tracks of global-route overflow, the tree was to
       give its spacing rule to the upper half of the clock levels only. One
       of the two gcells holds gated-clock roots of that upper half, so it
       would stay over, and the rule would leave the eight nets into the
       slices' clock pins, each the root of a slice's own tree, to cure one
       of them.
     - medium
     - Withdrawn before any layout run. The two tracks stand as the best
       figure of that target, at slice 6's clock pin and where two
       gated-clock roots cross the middle of the spine (runs, top area and
       power).
     - the global-route log of the release layout
   * - 34
     - The scan chains are stitched again after the tree, when the ports
       already have their buffers. The last flop of chain 40 also drives
       logic, so ``scan_out[40]`` met logic with no buffer between, which
       the sign-off command's ``electrical`` check failed in the first
       release run.
     - medium
     - After routing, the clock ECO's stage buffers each output port that
       shares its net with logic and routes the two nets again (top 29).
     - sign-off ``electrical`` check of the top
   * - 35
     - ``hresetn`` is held low for two ``hclk`` cycles during a counter read,
       and a master starts another read in the first cycle after it rises.
       The slave, still in reset behind its synchronizer for two more
       edges, shows ``ahb_hreadyout`` high, takes the address phase, ignores
       it and ends the read OKAY with data 0, a wrong value with no error.
       The testbench of releases 1.0 and 1.1 sampled that read's address
       four edges late and missed it.
     - serious
     - The slave holds an address phase that it takes while its
       synchronized reset lasts, keeps ``ahb_hreadyout`` low and serves the
       transfer once the reset has passed (Perch-IQ specification, Reset;
       interface, Resets).
     - ``fabric_reset`` run, which reads in the first ``hclk`` cycle after
       each two-cycle fabric reset; ``make check-bench-fabric-read-fault``,
       in which release 1.1's slave fails it
   * - 36
     - The hold rests on two AHB-Lite rules that no document stated. A
       master that starts while ``hresetn`` is low is taken at full speed
       and then dropped by the reset, so its transfer ends OKAY with data 0
       and no clear; and an interconnect whose ``ahb_hready`` does not
       follow this slave during the held data phase lets a second address
       phase in, which is lost.
     - low
     - The interface (Resets) states both rules as the master's and the
       interconnect's, as AHB-Lite has them. The RTL keeps them as
       assumptions.
     - no run: the bench's master keeps to AHB-Lite, and no run breaks the
       rules on purpose
   * - 37
     - The interface put the core reset's ERROR window at the address phase,
       bounded a read's wait at 16 cycles and said the slave holds no
       state, all untrue for a held transfer, and it did not say that
       ``ahb_hresp`` and ``ahb_hrdata`` still change for two edges after
       ``hresetn`` falls, against AHB-Lite's rule of a ready slave during
       reset.
     - low
     - The interface (AHB-Lite registers, Resets) and the specification
       (Reset) now state each of these.
     - ``fabric_reset`` and ``core_reset`` runs for the normal cases; the
       boundary of the ERROR window against a held transfer is not run
   * - 38
     - The repaired slave's netlist failed the port skew limit at SS (61.2
       ps against 58.8): a clock gate stood 24.4 um from its only buffer,
       and the clock ECO's sizing of late leaves made the latest register
       later. The fix moves a gate over 15 um from its buffer after the
       tree, and leaves late leaves alone. The review found: the 15 um
       reach measures distance, not the gate's delay, and counter 19's gate
       stood 14.7 um off; the move comes after the tree builder balanced
       the tree; 30 late leaves of whole gated subtrees, late from the tree
       above their gates, now get no action; a counter's gate would be
       moved out of its placement region; gates left in place were not
       reported; and the run record miscounted the sized leaves and left
       figures out.
     - medium
     - The move step reports each gate that it leaves in place and skips
       any that is not simply placed, and the record is corrected. Choosing
       gates by delay, placing them before the tree, acting on late gated
       subtrees above their gates and keeping a moved gate in its region
       are open (runs, top layout with the held-transfer slave).
     - sign-off ``clocks`` check of the top (port skew 31.4 ps in top 33)
   * - 39
     - The bench held read data and issue data in two-state variables, so
       an unknown ``ahb_hrdata`` or issue word read as 0 in the four-state
       simulator and passed wherever the model expected 0, as every read
       after a core reset did.
     - medium
     - Four-state variables; an OKAY data phase must end with known read
       data, a valid issue port must show known data, and the slave's ready
       and response must be known once the fabric reset has acted.
     - every run in ``make bench-four-state``;
       ``check-bench-unknown-read-fault``,
       ``check-bench-unknown-issue-fault``,
       ``check-bench-unknown-response-fault``
   * - 40
     - The ERROR window after ``rst_n`` rises was tried at the first
       ``hclk`` edge only, and the next read accepted either answer, so a
       window that ended after one edge or lasted nine passed.
     - medium
     - Reads at edges 1 to 8 after the rise must get ERROR up to edge 4 and
       OKAY from edge 6; reads at edges 3 and 4 after the fall must get
       ERROR.
     - ``reset_write``; ``check-bench-short-error-window-fault``,
       ``check-bench-long-error-window-fault``,
       ``check-bench-fall-error-fault``
   * - 41
     - In ``reset_write`` every ``CONTROL`` write ended in ERROR and every
       read after a reset saw zero counters, so a slave that replayed an
       old read or an old clear after the reset passed.
     - medium
     - Some writes end OKAY before the reset and the model clears with
       them; after each reset traffic runs and two counters that were not
       in flight must match the model.
     - ``reset_write``; ``check-bench-stale-clear-fault``,
       ``check-bench-model-clear-fault``
   * - 42
     - The four-cycle core reset of ``core_reset`` was seen at three
       ``hclk`` edges, so the flush and first-edge checks never met the
       two-edge minimum that the handshake relies on.
     - medium
     - The reset starts at a phase that gives exactly two edges, and the
       run fails otherwise.
     - ``core_reset``; ``check-bench-reset-edges-fault``
   * - 43
     - Whether the block drops a late load report after a core reset does
       not show at the ports: its masks apply by ``R + 3`` and the first op
       comes at ``R + 17``.
     - low
     - The bench may not look inside the block. The report filter's emptied
       history is proved instead (``check-formal-survivors-clear-filter``),
       and the bench checks the model, rename and the order of masks and
       ops.
     - the proof above; ``core_reset`` for the model and rename
   * - 44
     - A check of the master could never fire, since ``ahb_hready`` is the
       slave's own ready, and nothing checked that the slave took the read
       that ``hresetn`` interrupts, nor its outputs during a fabric reset.
     - low
     - The master may not start or change an address phase while the slave
       holds ready low outside a fabric reset; the interrupted read must
       meet ready high; from the fourth edge after ``hresetn`` falls until
       the reset ends the slave must show ready with OKAY.
     - ``fabric_reset``; ``check-bench-master-fault``,
       ``check-bench-fabric-take-fault``,
       ``check-bench-fabric-outputs-fault``
   * - 45
     - Every transfer could wait 18 cycles where the interface allows 16,
       and the first read after a reset could be stretched in its address
       phase, so a slow bridge or a slave that stayed busy passed.
     - low
     - 16 wait states for a normal transfer and 18 only for one held
       through a fabric reset; the first read after ``rst_n`` must be taken
       at once.
     - every run; ``check-bench-read-wait-fault``,
       ``check-bench-held-wait-fault``,
       ``check-bench-rise-extension-fault``
   * - 46
     - In the bus run a lag conflict was only printed and the issue
       counters' own offset was never judged, and the mutant target's
       message also matched a quiet-point error. The clk-domain inputs
       change 0.1 of a period after the edge, too early for a netlist with
       back-annotated delays.
     - low
     - Conflicts and a nonzero offset of any counter kind fail the run, and
       the mutant target needs the read-window message. The drive offset
       stays, since gate-level runs take no delays.
     - ``bus``; ``bench-carry-lag-fault``, ``bench-carry-mutant``; the
       drive offset is open
   * - 47
     - The slice's stage report read the 850 MHz mode constraints for the 900 MHz
       slice, so it timed the grade at 1,176 ps.
     - serious
     - The report reads the grade's mode constraints, which make passes to it.
     - ``make GRADE=900 slice-timing``; the class reports of runs, 900 MHz grade
   * - 48
     - The floorplan check read the 900 MHz slice's settings without the file that
       they include, so it found no die or core and stopped.
     - serious
     - The check follows an include into the including file's folder.
     - ``make GRADE=900 slice-place-check`` on slice 900-1
   * - 49
     - No setting of the 900 MHz grade recovers the 65 ps that the period loses;
       release 1.2's slack would go negative at both levels.
     - serious (risk)
     - The grade synthesizes at 1,111 ps, which gives the slice its SLVT where the
       loop needs it (13.9% of its placed cells), and the paths were measured at
       placement and global route before any fix (runs, 900 MHz grade). The
       top needed no SLVT.
     - sign-off of slice 900-1 and top 900-1; class reports at placement and global
       route
   * - 50
     - The 900 MHz list of own checks left out the bench's faulted copies and the
       carry mutants, which run at the grade's period.
     - moderate
     - They run in both grades' lists; only the formal proofs, which count edges,
       stay in the 850 MHz list.
     - ``make GRADE=900 check-bench-fault bench-carry-mutant bench-carry-lag-fault``
   * - 51
     - CI read no file of the 900 MHz grade.
     - moderate
     - ``make ci`` runs lock, design and the bench of both 900 MHz configurations
       (``ci-grade``).
     - ``make ci``
   * - 52
     - The grade switch rewrote the shared constraints, so release 1.2's layouts
       might not be rebuilt as they were.
     - moderate
     - Both 850 MHz levels were laid out again from the new files: the final DEFs
       and the slice's views equal release 1.2's byte for byte.
     - runs, 900 MHz grade (850 MHz rebuild)
   * - 53
     - The 63.9 mW power target had no stated basis and no run judged it; the
       README's other targets were not given for the grade.
     - moderate
     - The specification gives the basis (1.10 times release 1.2's 58.1 mW), and the
       grade's top configuration judges the block's power and placed cells as
       goals. The README lists every target of both grades.
     - sign-off of top 900-1, whose whole run counted the slices at 0 mW;
       ``make GRADE=900 signoff-power-typical`` gives 61.53 mW
   * - 54
     - A user of the 900 MHz grade had no integration notes, and its hand-off could
       not be told from the 850 MHz one.
     - moderate
     - The integration notes have a table of what differs between the grades, and
       the manifest names its grade and period.
     - ``make GRADE=900 handoff``
   * - 55
     - The 15 um clock-gate reach was chosen at 850 MHz and was not shown to suit a
       55.55 ps port-register limit.
     - low
     - A layout of the grade without the move measures what it is worth (runs, 900
       MHz grade); the reach stays.
     - top 900-1 against its variant without the move
   * - 56
     - The port-register limit of the grade was rounded up to 55.6 ps, above sign-
       off's 55.55 ps.
     - low
     - The specification gives 55.55 ps.
     - sign-off clocks check
   * - 57
     - The specification said late clock leaves get a larger driver, which the clock
       ECO no longer does.
     - low
     - The specification says a late leaf is reported and left as it is (row 38).
     - the clock ECO's log
   * - 58
     - The 562 ps insertion limit was written as the requirements', which give 595
       ps.
     - low
     - The specification calls 562 ps the project's own tighter limit for the grade;
       595 ps holds at both.
     - ``make GRADE=900 check-clock``
   * - 59
     - The sign-off record had no rows of the 900 MHz configurations.
     - low
     - The grade's first whole runs of each level used ``--record``.
     - ``record`` check of later runs
   * - 60
     - The 900 MHz slice layout did not restart when the shared slice constraints
       changed.
     - low
     - The layout stamp hashes the shared file too.
     - ``make -n GRADE=900`` after an edit
   * - 61
     - The constraints kept the grade's period and budgets in global variables, so a
       later file read in the same session could inherit them.
     - low
     - Each base constraints file unsets them at its end.
     - both grades' layouts and sign-off runs read them
   * - 62
     - The top's shared sign-off file fails validation on its own.
     - low
     - Its header says that it is validated through the two grades' configurations.
     - ``signoff validate`` of both
   * - 63
     - A counter clear that also takes the cycle after it passes every bench
       run at both grades' periods (workload, reset_write and bus at 1.111 ns
       on a patched copy), because every CONTROL write that ends OKAY comes
       with the core drained, so the rule that only the event of the clear's
       own cycle is lost is never seen at the ports. The gap is older than
       the repair.
     - moderate
     - The counter carry proof's reference clears in the clear's cycle alone,
       and its new faulted copy (``counter_carry_clear.patch``) must fail it.
       A bench run that clears under traffic is still open.
     - ``make check-formal-counter-carry-fault``
   * - 64
     - The run record measured the carry repair and the reset checks' repair
       each without the other, and still gave the 900 MHz grade's bench as
       failing two faulted copies.
     - moderate
     - The record's Joined bench and sign-off section holds the joined
       bench's runs at both grades.
     - ``make check-bench-fault``, ``bench-carry-mutant`` and
       ``bench-carry-lag-fault`` at both grades; the release run
   * - 65
     - The bench's pending list still held the 900 MHz bus run's rows, so a
       regression at 1.111 ns would end open, not failed.
     - moderate
     - The rows and the list are gone with the repair (the reader had the
       tree before that commit).
     - ``signoff lock``; the release run with ``--release``
   * - 66
     - At 1.111 ns the three-edge faulted copy of the core_reset run fails
       only on the aim's own limit of 16 cycles, so the edge-count check is
       not seen to fail at the 900 MHz grade.
     - low
     - A copy whose aim may search 256 cycles reaches a three-edge phase at
       1.111 ns and fails on the edge count.
     - a scratch run of that copy (Testbench: counter carry reads at any
       clock ratio, Joined bench and sign-off)
   * - 67
     - The aim's delay model and the reset_write run's aimed read edges
       rest on the bridge's latency, which the specification does not state,
       and the record cited the specification's Counters section for byte
       carries that it does not describe. A synchronizer one flop longer is
       absorbed (as the interface allows), and one flop shorter is caught by
       no run.
     - low
     - The delay is learned, not assumed, and any clean read outside it
       fails the run. The record now cites the interface's AHB-Lite
       registers for the read that waits. Sign-off's ``crossings`` check
       requires the synchronizer's structure on the handshake's request
       and acknowledge in the netlist.
     - bus run; ``crossings``
   * - 68
     - Aimed reads counted as off their cycle or lost do not fail the run
       by themselves; only the least count of pending reads guards them.
     - low
     - Open. Both counts are 0 in every run of the record.
     - bus run's table of aimed reads
