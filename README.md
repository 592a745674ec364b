# Perch-IQ

Perch-IQ is the load-speculative issue scheduler of a wide server core, with
selective replay, implemented in ASAP7 in two speed grades of the same RTL
and outline, 850 MHz and 900 MHz. It takes up to eight
renamed ops a cycle from eight credit-based rename lanes, holds them in eight
hardened slices of 24 entries, and grants up to eight a cycle to execution,
the oldest ready op first in each slice. Every source carries a 16-bit
load-dependence vector, so a load miss cancels and re-arms exactly its
dependents, in every slice, two cycles after the load pipe reports it. A
32-bit AHB-Lite slave on the fabric clock reads per-slice issue, kill and
replay counters.

![Top layout of the 850 MHz grade (top 33): eight slices around the spine, M4, M6, M7 and M9](doc/images/iq_top.png)

![Top layout of the 900 MHz grade (top 900-1), the same layers](doc/images/iq_top_900.png)

## Status

Release 1.3 is commit cff1049. It adds the 900 MHz speed grade (`clk` at
1.111 ns) beside the 850 MHz grade (1.176 ns), with the same RTL, cycle
behaviour, outlines, floorplan and drop budget. One set of scripts builds
both: `make` builds the 850 MHz grade as before, and `make GRADE=900` the
900 MHz grade, with its own constraints, sign-off configurations
(`iq_slice_900`, `iq_top_900`) and build folders (specification, Speed
grades).

- **850 MHz grade: SIGNOFF PASS** with `--release` at `iq_slice` and
  `iq_top` (sign-off runs of commit cff1049 with `--release`). Its layouts were built again from the new scripts and
  their final DEFs equal release 1.2's byte for byte (slice b48fa810...,
  top b9a9b764...), so every figure of release 1.2 stands for it.
- **900 MHz grade: not signed off.** Every check of both levels passes but
  the locked testbench's bus run, which fails at 1.111 ns on the RTL and on
  every netlist, and coverage and mutants, which a failing run stops. These
  items stand in tb/pending. Slice 900-1's whole run with the rows in
  place ends SIGNOFF OPEN on exactly these items (24 passed; open: bench,
  coverage, mutants, gatesim). Top 900-1's whole run came before the rows
  and failed, besides these items, only `levels`, since the slice's run of
  that time had failed; `levels`, power and drop judged again against the
  slice's OPEN run give `levels` OPEN and 61.53 mW. The bus run aims counter reads at pending carries out of a
  counter's second byte from a read lag that it learns for each phase of
  `hclk` against `clk`. At 1,111 ps against 2,000 ps the clocks have 1,111
  phases (147 at 1,176 ps), the bench learns about 100, and for counters
  3, 17 and 23 no aimed read meets the carry. No seed tried passes, nor a
  run twice as long. The RTL gives the model's value on every read, and the
  carries are proved at full width; the bench is locked, so the run stays
  as it is ([runs/grade900.rst](runs/grade900.rst), section "The bus run at
  1,111 ps").

Release 1.2's netlists already close at 1.111 ns at placement and global
route, with no failing path in any class. The grade's own synthesis at
1.111 ns puts SLVT on the slice's loop (13.9% of its placed cells), and the top
needs none. No RTL, floorplan or clock change was needed.

### Figures of both grades

The 850 MHz figures come from the release run of release 1.2 (commit
b04726e, slice 11 and top 33), whose layouts release 1.3 rebuilds
unchanged, and its sign-off verdicts from the release runs of commit
cff1049. The 900 MHz figures come
from slice 900-1 and top 900-1: the sign-off runs named in the last column
(runs/signoff.csv) and the project's checks of the same layouts (`make
GRADE=900 ...`). "Flow" figures come from the layout flow's own logs (`make
top-diagnose`).

| Target | Limit, 850 / 900 MHz | 850 MHz slice | 850 MHz top | 900 MHz slice | 900 MHz top | Met, 850 / 900 | Run |
|---|---|---|---|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | **PASS** | **PASS** | OPEN (bus run), without `--release` | FAIL on `levels` alone, open on the bus run's items; `levels` OPEN when judged again | yes / no | sign-off |
| Setup at SS, 5% OCV, 35 ps uncertainty, func and shift | > 0; +20 ps at the top | +26.8 ps | +37.7 ps, +44.5 ps flat | +24.5 ps | +43.1 ps, +43.1 ps flat | yes / yes | sign-off; check-flat |
| Hold at FF and SS, 10 ps uncertainty | > 0; +5 ps at the top | +9.0 ps | +12.9 ps, +9.0 ps flat | +9.7 ps | +13.3 ps, +9.7 ps flat | yes / yes | sign-off; check-flat |
| Clock insertion, `clk` to any flip-flop | 595 / 562 ps | | 375.1 ps flat | | 367.5 ps flat | yes / yes | check-clock |
| Clock skew over all flip-flops of both levels | 100 ps | | 54.3 ps SS, 36.5 ps FF | | 54.0 ps SS, 30.9 ps FF | yes / yes | check-clock |
| Port registers from their mean clock arrival | 58.8 / 55.55 ps | 5.4 ps | 31.4 ps | 12.0 ps | 21.1 ps | yes / yes | sign-off |
| Clock slew at the register pins, TT | 60 ps | 26.0 ps | 26.6 ps | 30.9 ps | 29.6 ps | yes / yes | sign-off |
| SLVT share | 32% | 8.1% | 0% | 13.9% | 0% | yes / yes | top-check |
| Block virus power, TT | 63.9 mW at 900 MHz | 5.57 mW | 58.09 mW | 5.87 mW | 61.53 mW | - / yes | sign-off |
| Top's own virus power, TT | 13.4 mW at 850 MHz | | 13.54 mW | | 14.61 mW | no / - | sign-off |
| Static drop at the virus power, TT (0.7 V) | slice 0.6%, top 1.8%, sum 2.4% | 0.131% VDD | 0.886% VDD, 1.030% VSS; sum 0.982% | 0.162% VDD, 0.153% VSS | 1.011% VDD, 1.016% VSS; sum 1.058% | yes / yes | sign-off; check-ir-sum |
| Static drop at the virus power, FF (0.77 V) | the same | 0.144% VDD | 0.962% VDD, 1.114% VSS; sum 1.065% | 0.177% VDD, 0.167% VSS | 1.096% VDD, 1.097% VSS; sum 1.144% | yes / yes | signoff-power-fast |
| Sum at 1.25 times the virus power | 3% | | 1.227% TT, 1.332% FF | | 1.322% TT, 1.430% FF | yes / yes | check-ir-sum |
| Top repair buffers, clock buffers apart | 17,000 | | 10,840 | | 11,171 | yes / yes | flow |
| Placed top cells | 53,500 | | 47,060 | | 47,574 | yes / yes | sign-off |
| Global-route overflow of the top | 0 tracks | | 5 tracks | | 6 tracks | no / no | flow |
| Bench runs passing at the grade's period | all 11 | 11 | 11 | 10 (bus fails) | 10 (bus fails) | yes / no | sign-off |
| Sustained issue rate, workload run | 7.95 a cycle | 7.981 | 7.981 | 7.981 | 7.981 | yes / yes | sign-off |
| Kill to no dependent granted | 3 cycles | 2 | 2 | 2 | 2 | yes / yes | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27, 20 | 27, 19 | not run | not run | yes / no | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 99.4%, 99.2% | not run | not run | yes / no | sign-off |
| Outline | slice 6,300 to 6,400 um2, top 84,000 um2 | 6,368.7 um2 | 83,202 um2 | 6,368.7 um2 | 83,202 um2 | yes / yes | sign-off |

Each 900 MHz run is named in [runs/grade900.rst](runs/grade900.rst). The
850 MHz grade's mutant and coverage figures and its survivors' proofs
concern the same RTL and bench, run at 1.176 ns.

### What is closed in release 1.3

- The 850 MHz grade is laid out again from the new scripts, with the same
  final DEFs as release 1.2, and signed off with `--release` at both
  levels; its flat timing and clock checks give release 1.2's figures, and
  its resolved hand-off constraints' check and hand-off pass again.
- The 900 MHz grade is specified, reviewed, measured, laid out and judged
  at both levels, with its own checks, hand-off (`make GRADE=900 handoff`,
  36 files with a manifest that names the grade) and integration notes.
- The grade switch: `GRADE` chooses the constraints, the layout settings
  (`config_900.mk` extends each level's settings), the sign-off
  configurations and the build folders. The constraints derive every
  budget from the grade's period, the hand-off manifest names its grade,
  and the project's own checks run on either grade (the formal proofs,
  which count edges, in the 850 MHz list only). `make ci` reads the
  900 MHz configurations too.
- The specification's Speed grades section derives every budget of the
  900 MHz grade from 1.111 ns. A reader new to the project reviewed the
  grade's plan while its first layouts ran; its 16 findings are review rows
  47 to 62, each with its fix and the run that covers it.
- Release 1.2's netlists were measured at the grade's constraints before
  any fix, at placement, global route and (slice) the end of the flow, by
  path class (`make slice-classes`, `make top-classes`).
- The gap between the router's timer and sign-off is traced. On slice
  900-1 the flow's two-corner session is 12.8 ps pessimistic on the port
  paths that bind (the fast corner's latency enters the mean arrival), the
  extraction differs by 0.7 ps, and the register that sign-off counts the
  port budgets from adds 3.1 ps. A one-corner session agrees with sign-off
  within 3.1 ps at the slice (on sign-off's extraction) and 2.2 ps at the
  top (on the flow's). Release 1.2's top read 44.5 ps flat against 37.7 ps at sign-off
  because sign-off's worst path was a cross-slice wakeup path timed through
  the slices' timing views (`u_slice1` to `u_slice7`), which the flat run
  times at 44.9 ps through the netlists. In scan shift, the flat check reads
  +68.3 ps against sign-off's +77.2 ps on one crossing path of the top,
  8.7 ps of it in one gate behind a 64-load net, where the two timers'
  delay calculations differ.
- The clock-gate move was tried off on the 900 MHz top (top 900-2): without
  it the port registers lie within 39.7 ps of their mean and setup is
  +33.4 ps, against 21.1 ps and +43.1 ps with it. It stays; placing the
  gates by their delay before the tree was not tried.

### What is open

- The 900 MHz grade is not signed off: the locked testbench's bus run
  fails at 1.111 ns (above), which also stops coverage and mutants, and
  its own runs at that period fail in the four-state simulator as well.
  Two of the 33 faulted copies of the bench (`check-bench-stale-clear-fault`,
  `check-bench-reset-edges-fault`) pass at 1.111 ns, so at that clock ratio
  the bench no longer catches a slave that keeps a stale clear after an
  ERROR, nor a core reset seen at three `hclk` edges instead of two; both
  faulted copies fail at 1.176 ns. `bench-carry-mutant` cannot run at
  1.111 ns, since it takes the mutant draw that the failing run stops.
- `make signoff SIGNOFF_FLAGS=--release` from an empty build folder was not
  run for release 1.3. Release 1.2's run of record (b04726e) built
  everything from empty; release 1.3 rebuilt both 850 MHz levels from the
  new scripts in the existing build folder with identical DEFs, and ran
  each grade's sign-off and own checks on its layouts.
- The top's global-route overflow is 5 tracks at 850 MHz and 6 at 900 MHz
  against a target of none. Detailed routing is clean at both.
- The top's own virus power is 13.54 mW at 850 MHz against its 13.4 mW
  target (release 1.2).
- Top 900-1's whole run failed the `levels` check and counted the slices at
  0 mW, because slice 900-1's first whole run ended FAIL before the bus
  run's rows stood in tb/pending, and `check-ir-sum` on it fails on the
  0 mW slices alone. A second slice run with the rows ends OPEN; against it
  the top's `levels`, power and drop were judged again (`--only
  levels,power,ir`: `levels` OPEN, 61.53 mW, the drop of the table), and
  `make GRADE=900 signoff-power-typical` gives the same power. No whole run
  of the 900 MHz top was made after the rows, so its verdict is put
  together from the two runs.
- The four-state reset check (`check-xprop`) runs at 1.176 ns at both
  grades; it is a zero-delay run, so the period changes nothing it checks.
- Carried from release 1.2: no run analyses crosstalk, electromigration or
  glitch power (integration notes); the Murphi models run at reduced sizes;
  the survivor proofs are joined by written arguments; the block's own
  dropping of a late report after a core reset does not show at the ports
  (row 43); the bench's drive offset does not suit a back-annotated
  gate-level run (row 46); the flat check's reference register at TT and FF
  is not sign-off's (port paths within 5.0 ps); the clock ECO reads its
  slack with both corners loaded and repairs with a 30 ps margin for it;
  repair varies chaotically between layouts that differ only in placement;
  the clock-gate move is chosen by distance, not by the gate's delay (row
  38).

Release 1.2's own status, with the comparison of releases 1.0 to 1.2, is in
[runs/releases.md](runs/releases.md).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Behaviour cycle by cycle, sizes, budgets, floorplan, clock schedule, power workload, scan |
| [doc/interface.rst](doc/interface.rst) | Ports, field maps, credit protocol, rename contract, report rule, registers |
| [doc/integration.rst](doc/integration.rst) | What you need to place the block in the core: views, clocks, budgets, power, reset, scan |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/replay_models.rst](doc/replay_models.rst) | The two Murphi models of the replay rules |
| [runs/runs.rst](runs/runs.rst) | Table of layout runs, with a record of each decision |
| [runs/grade900.rst](runs/grade900.rst) | The 900 MHz grade: release 1.2's netlists at 1.111 ns by path class, the grade's layouts and sign-off, the router's timer against sign-off, the clock-gate move, and the bus run that stays open |
| [runs/releases.md](runs/releases.md) | Release 1.2's status and the comparison of releases 1.0 to 1.2 |
| [runs/top_area_power.rst](runs/top_area_power.rst) | Release 1.1's diagnosis of the top, the causes and the runs that fixed them |
| [runs/top_slave_relayout.rst](runs/top_slave_relayout.rst) | Release 1.2's top with the repaired slave: the port skew miss, its causes and fixes |
| [runs/mutants.rst](runs/mutants.rst) | Mutant scores of every bench, and each survivor's reading and proof |
| [runs/survivor_proofs.rst](runs/survivor_proofs.rst) | The proofs that the survivors change no output in any run |
| [runs/counter_carry_proof.rst](runs/counter_carry_proof.rst) | The proof of the 24 counters and their byte carries at full width |
| [runs/bench_counters.rst](runs/bench_counters.rst) | The bus run's reads of every counter around its carries |
| [runs/bench_resets.rst](runs/bench_resets.rst) | The testbench's reset lengths, first cycles after a reset and flushed ops, with their checks on faulted copies |
| [runs/bench_review.rst](runs/bench_review.rst) | The testbench's checks of unknown values, the ERROR window, slave outputs in a fabric reset and the master, with their checks on faulted copies |
| [runs/handoff_corners.rst](runs/handoff_corners.rst) | The hand-off constraints written for each corner, and the flat check's port budgets from the top's own registers |
| [tools/README.rst](tools/README.rst) | Tool versions and which tool runs each step |

## Building

You need the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts in
`/opt/orfs/flow` with the ASAP7 platform, Verilator, KLayout's Python module
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Make `build` a link to a folder with
room for about 40 GB if you like; otherwise it is made in the checkout. The
layout flow runs on eight threads, since its results change with the thread
count.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, coverage, mutants) of both levels, lock, design and bench of the 900 MHz grade's configurations, the slice from synthesis through global placement with its checks and equivalence proof, and the early constraint checks of both levels |
| `make GRADE=900 ...` | Any target below for the 900 MHz grade, with its constraints, settings, sign-off configurations and build folders (`*_900`) |
| `make bench`, `make bench-four-state` | The eleven testbench runs in two-state and four-state simulation |
| `make check-bench-fault` | The testbench's reset, flush and port checks, each failing on a faulted copy of the bench, model or RTL |
| `make bench-carry-mutant` | The bus run on a copy of the RTL with top mutant 3 of release 1.1's draw, which must fail |
| `make check-formal`, `make check-formal-fault` | The proofs in tests/formal (the survivors, the counter handshake, the counter select against release 1.0's, the counters' carries), and each proof failing on a faulted copy |
| `make model` | The Murphi replay models (needs the Debian package `rumur`) |
| `make signoff` | Rebuilds both levels from RTL to GDS, runs the sign-off command at each level and the project's own checks, with the fast-corner power and drop (`signoff-power-fast`) and the resolved constraints' check; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make slice-classes`, `make top-classes` | The endpoints of a stage (`SLICE_STAGE`, `TOP_STAGE`) under `CLASS_LIMIT` ps by path class, on the flow's or another extraction (`CLASS_SPEF`, `CLASS_CORNERS`) |
| `make signoff-power-typical` | The top's virus power and drop at TT with each slice at its own run's power, for a slice run that does not pass (the 900 MHz grade) |
| `make top-diagnose` | Tables of a top layout: inserted cells by stage, kind and net class, the longest nets' estimates, hold buffers by register group and the congestion by region with pictures, in build/iq_top/diagnosis |
| `make check-rtl10` | Release 1.0's RTL through the same layout scripts, in build/iq_top_rtl10, with flat timing and the clock at the flow's extraction |
| `make pictures` | After `make signoff` and `make top-diagnose`: the layout and congestion pictures in doc/images |
| `make handoff` | After `make signoff`: the hand-off views of both levels, their resolved constraints, the drop maps and the activity files, with a manifest, in build/handoff |
| `make check-handoff-sdc` | Reads each corner's resolved constraints without the sign-off command and compares their registers and slack with the project's constraints and with sign-off, at each level and flat |

To build and judge both grades, run `make signoff SIGNOFF_FLAGS=--release`
and then `make GRADE=900 signoff`. The 900 MHz grade's runs end SIGNOFF OPEN
while the locked bench's bus run fails at 1.111 ns, and `--release` refuses
any open item, so that grade runs without it. Each grade can be built
beside the other: their build folders and content stamps are separate.

The tests' own inputs, such as the bad inputs that each project check must
fail on, are in tests/cases. No test input is taken from elsewhere, so there
is no tests/fixtures.

CI runs `.ci/run`, which calls `make ci`.
