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

Release 1.3.1 is commit 8794771. It repairs the testbench so that its
counter-carry reads and its reset checks hold at any ratio of `clk` to
`hclk`, and signs off the 900 MHz speed grade (`clk` at 1.111 ns) beside the
850 MHz grade (1.176 ns). The design is release 1.3's: no RTL, constraint or
layout script changed. One set of scripts builds both grades: `make` builds
the 850 MHz grade and `make GRADE=900` the 900 MHz grade, with its own
constraints, sign-off configurations (`iq_slice_900`, `iq_top_900`) and
build folders (specification, Speed grades).

- **Both grades: SIGNOFF PASS** with `--release` at `iq_slice`, `iq_top`,
  `iq_slice_900` and `iq_top_900`, in one release run of commit 8794771 from
  a clean clone and an empty build folder (`make signoff
  SIGNOFF_FLAGS=--release` for each grade). Every project check of both
  grades passed in the same run: the bench in the four-state simulator, the
  33 faulted copies, the carry checks, scan, the four-state reset, the top's
  own check, flat timing and clock, the drop sums, the hand-off constraints,
  the fast-corner power and drop, and at 850 MHz the formal proofs.
- The layouts rebuilt in that run equal those of release 1.2 (850 MHz:
  slice b48fa810..., top b9a9b764...) and release 1.3 (900 MHz: slice
  13b96e3d..., top 7163f405...) byte for byte in their final DEFs.
- The clone lies outside the folder with the locked files, so each run's
  `lock` check is not applicable there; `signoff lock` passes in the
  working checkout on the same files.

The bus run aims counter reads at the cycles in which a carry between a
counter's bytes is pending. It used to learn one read lag for each exact
phase of `hclk` against `clk`, and at 1.111 ns (1,112 ps as simulated, 139
phases) it learned too few of them to aim at every second-byte carry. It
now learns one delay in ps from every clean read, which gives the lag at
every phase, and it passes at four periods and five seeds each. Two
faulted copies of the bench that escaped at 1.111 ns now fail at every
period tried ([runs/bench_repair.rst](runs/bench_repair.rst)).

### Figures of both grades

Every figure comes from the release run of release 1.3.1 (commit
8794771, a clean clone with an empty build folder, both grades), unless its
last column names another run. Its layouts equal those of release 1.2 (850
MHz: slice 11, top 33) and of release 1.3 (900 MHz: slice 900-1, top
900-1) byte for byte in their final DEFs, so the layout figures that the
release run does not print (flat timing, clock, drop sums) are those
releases' own checks of the same layouts and are printed again by the
release run's own checks. "Flow" figures come from the layout flow's own
logs (`make top-diagnose`).

| Target | Limit, 850 / 900 MHz | 850 MHz slice | 850 MHz top | 900 MHz slice | 900 MHz top | Met, 850 / 900 | Run |
|---|---|---|---|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | **PASS** | **PASS** | **PASS** | **PASS** | yes / yes | sign-off |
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
| Bench runs passing at the grade's period | all 11 | 11 | 11 | 11 | 11 | yes / yes | sign-off |
| Sustained issue rate, sustained workload (`+test=workload`, specification, Power workload) | 7.95 a cycle | 7.981 | 7.981 | 7.981 | 7.981 | yes / yes | sign-off |
| Kill to no dependent granted | 3 cycles | 2 | 2 | 2 | 2 | yes / yes | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20; release 1.2's 27 and 20 (slice), 27 and 19 (top) | 27 of 30, 20 of 20 | 27 of 30, 19 of 20 | 27 of 30, 20 of 20 | 27 of 30, 19 of 20 | yes / yes | sign-off |
| Line and branch coverage | 90%; release 1.2's 100% (slice) and 99.4% (top) of lines | 100%, 100% | 99.4%, 99.2% | 100%, 100% | 99.4%, 99.2% | yes / yes | sign-off |
| Outline | slice 6,300 to 6,400 um2, top 84,000 um2 | 6,368.7 um2 | 83,202 um2 | 6,368.7 um2 | 83,202 um2 | yes / yes | sign-off |

The bench's faulted copies, its carry checks and the rest of the project's
own checks of both grades ran in the release run (`make signoff`, own
checks). The per-period carry table is in
[runs/bench_repair.rst](runs/bench_repair.rst), and the 900 MHz grade's
layouts and measurements in [runs/grade900.rst](runs/grade900.rst).

### What is closed in release 1.3.1

- The bus run's counter-carry reads hold at any clock ratio. The bench
  learns one read delay in ps from every clean read, measures both clock
  periods from their edges, and aims from the lag that the delay gives at
  every phase. At 1.176, 1.111, 1.033 and 1.237 ns, five seeds each, every
  counter has at least one read at a pending carry out of its first byte
  and one out of its second byte (least first-byte counts 21 to 27). Every
  counter now needs 8 first-byte reads, and the lag-conflict check judges
  every clean read, not only two reads at one phase.
- Two reset checks no longer depend on the clock ratio: the core_reset run
  fails when it cannot place its 4-cycle reset at two `hclk` edges, and the
  reset_write run adds two aimed CONTROL writes at the first ERROR edge of a
  two-edge reset. All 33 faulted copies fail at both grades' periods, and
  `bench-carry-mutant` and `bench-carry-lag-fault` fail as they must at
  both.
- The bench's pending list is empty and gone; signoff/pending has no rows.
  The record holds the repaired bench's figures at all four
  configurations, and the 900 MHz top's power with its slices counted.
- A reading of the repair against the specification gave review rows 63 to
  68. Row 63 (a counter clear that also takes the next cycle escapes every
  bench run) is covered by a new faulted copy of the counter carry proof.
- The 900 MHz grade is signed off with `--release` at both levels, and the
  850 MHz grade again, in one release run from an empty build folder.
- The 900 MHz record's count of phases is corrected: the simulators round
  each half period to 1 ps, so 1.111 ns runs at 1,112 ps, with 139 phases
  against `hclk`, not 1,111.

### Documents after release 1.3.1

The commits after 8794771 change documents, run records, one faulted copy of
a proof and one script with its make target (`make workload-seeds`), not the
design, so the figures above stay those of the release run. These sections
changed, and the README, specification, interface and integration notes agree
on them:

- Interface: AHB-Lite registers (the core reset's ERROR window, a counter
  read's value, a `CONTROL` clear's cycle and wait limit), Credit protocol,
  Resets, and Rename ready-state contract.
- Specification: Reset, Power workload (the sustained workload's op mix
  with its latencies, its window, and the seed for which its goal holds),
  and Speed grades (which run the issue-rate goal is taken with).
- Integration notes: Speed grades (the 900 MHz grade's sign-off row), Reset
  and start-up, and Rename.
- Design review: rows 63 to 68, from a reading of the testbench's repair.

The goal of 7.95 issues a cycle is the sustained workload's with its
default seed; what other seeds give, and why some give less, stand in the
specification (Power workload) and in
[runs/workload_seeds.rst](runs/workload_seeds.rst).

### What is open

- The top's global-route overflow is 5 tracks at 850 MHz and 6 at 900 MHz
  against a target of none. Detailed routing is clean at both.
- The top's own virus power is 13.54 mW at 850 MHz against its 13.4 mW
  target (release 1.2).
- The clock-gate move is chosen by distance after the tree, not by the
  gate's delay before it (row 38); placing the gates by delay was not tried.
- No bench run clears the counters under traffic (row 63, covered by the
  proof only), aimed reads off their cycle or lost do not fail the run by
  themselves (row 68), and the three-edge reset's faulted copy fails at
  1.111 ns on the aim's limit, with the edge count seen to fail there only
  in a scratch run (row 66).
- A comment in the bus slave's RTL says transfers see ERROR "for four hclk
  cycles after rst_n rises whatever the phase"; the interface's exact count
  is four edges that sample `rst_n` high, which end three to four cycles
  after the rise. The comment stays until the RTL next changes, since these
  document changes change no RTL.
- The bench prints the issue rate to three decimals, so a run of 7.9496
  issues a cycle prints 7.950 and meets the 7.95 goal as printed (seed 1995
  of the sustained workload does so). The run of record, with the default
  seed, gives 7.981. The bench stays as it is, since these document changes
  change no test.
- `make top-final` does not build the slice's views first, and the layout
  flow is not safe under `make -j`: build in the order that `make signoff`
  uses, without `-j`.
- Carried from release 1.2: no run analyses crosstalk, electromigration or
  glitch power (integration notes); the Murphi models run at reduced sizes;
  the survivor proofs are joined by written arguments; the block's own
  dropping of a late report after a core reset does not show at the ports
  (row 43); the bench's drive offset does not suit a back-annotated
  gate-level run (row 46); the flat check's reference register at TT and FF
  is not sign-off's (port paths within 5.0 ps); the clock ECO reads its
  slack with both corners loaded and repairs with a 30 ps margin for it;
  repair varies chaotically between layouts that differ only in placement.

Release 1.3's status is in [runs/grade900.rst](runs/grade900.rst) and
release 1.2's, with the comparison of releases 1.0 to 1.2, in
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
| [runs/grade900.rst](runs/grade900.rst) | The 900 MHz grade: release 1.2's netlists at 1.111 ns by path class, the grade's layouts and sign-off, the router's timer against sign-off, the clock-gate move, and the bus run that failed at release 1.3 |
| [runs/bench_repair.rst](runs/bench_repair.rst) | The testbench's repair for any clock ratio: the cause, each changed check, the carry table by period and seed, the faulted copies at both periods, and the release run |
| [runs/releases.md](runs/releases.md) | Release 1.2's status and the comparison of releases 1.0 to 1.2 |
| [runs/top_area_power.rst](runs/top_area_power.rst) | Release 1.1's diagnosis of the top, the causes and the runs that fixed them |
| [runs/top_slave_relayout.rst](runs/top_slave_relayout.rst) | Release 1.2's top with the repaired slave: the port skew miss, its causes and fixes |
| [runs/mutants.rst](runs/mutants.rst) | Mutant scores of every bench, and each survivor's reading and proof |
| [runs/survivor_proofs.rst](runs/survivor_proofs.rst) | The proofs that the survivors change no output in any run |
| [runs/counter_carry_proof.rst](runs/counter_carry_proof.rst) | The proof of the 24 counters and their byte carries at full width |
| [runs/bench_counters.rst](runs/bench_counters.rst) | The bus run's reads of every counter around its carries |
| [runs/bench_resets.rst](runs/bench_resets.rst) | The testbench's reset lengths, first cycles after a reset and flushed ops, with their checks on faulted copies |
| [runs/bench_review.rst](runs/bench_review.rst) | The testbench's checks of unknown values, the ERROR window, slave outputs in a fabric reset and the master, with their checks on faulted copies |
| [runs/workload_seeds.rst](runs/workload_seeds.rst) | The sustained workload's issue rate over 2,000 seeds at both grades, and why some seeds give less |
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
| `make workload-seeds` | The sustained workload at its default seed and at seeds 1 to 2,000 (`WORKLOAD_SEEDS`), with the spread of its issue rate |
| `make check-bench-fault` | The testbench's reset, flush and port checks, each failing on a faulted copy of the bench, model or RTL |
| `make bench-carry-mutant` | The bus run on a copy of the RTL with top mutant 3 of release 1.1's draw, which must fail |
| `make check-formal`, `make check-formal-fault` | The proofs in tests/formal (the survivors, the counter handshake, the counter select against release 1.0's, the counters' carries), and each proof failing on a faulted copy |
| `make model` | The Murphi replay models (needs the Debian package `rumur`) |
| `make signoff` | Rebuilds both levels from RTL to GDS, runs the sign-off command at each level and the project's own checks, with the fast-corner power and drop (`signoff-power-fast`) and the resolved constraints' check; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make slice-classes`, `make top-classes` | The endpoints of a stage (`SLICE_STAGE`, `TOP_STAGE`) under `CLASS_LIMIT` ps by path class, on the flow's or another extraction (`CLASS_SPEF`, `CLASS_CORNERS`) |
| `make signoff-power-typical` | The top's virus power and drop at TT with each slice at the power of the slice's whole run, for a slice run that failed |
| `make top-diagnose` | Tables of a top layout: inserted cells by stage, kind and net class, the longest nets' estimates, hold buffers by register group and the congestion by region with pictures, in build/iq_top/diagnosis |
| `make check-rtl10` | Release 1.0's RTL through the same layout scripts, in build/iq_top_rtl10, with flat timing and the clock at the flow's extraction |
| `make pictures` | After `make signoff` and `make top-diagnose`: the layout and congestion pictures in doc/images |
| `make handoff` | After `make signoff`: the hand-off views of both levels, their resolved constraints, the drop maps and the activity files, with a manifest, in build/handoff |
| `make check-handoff-sdc` | Reads each corner's resolved constraints without the sign-off command and compares their registers and slack with the project's constraints and with sign-off, at each level and flat |

To build and judge both grades, run `make signoff SIGNOFF_FLAGS=--release`
and then `make GRADE=900 signoff SIGNOFF_FLAGS=--release`, without `-j`,
since the layout flow is not safe under it. Each grade can be built beside
the other in a second make process: their build folders and content stamps
are separate. The release run built both grades' slices (`make
slice-views`), then both tops (`make top-final`), two grades side by side,
before the two `make signoff` calls.

The tests' own inputs, such as the bad inputs that each project check must
fail on, are in tests/cases. No test input is taken from elsewhere, so there
is no tests/fixtures.

CI runs `.ci/run`, which calls `make ci`.
