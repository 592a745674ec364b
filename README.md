# Perch-IQ

Perch-IQ is the load-speculative issue scheduler of a wide server core, with
selective replay, implemented in ASAP7 at 850 MHz. It takes up to eight
renamed ops a cycle from eight credit-based rename lanes, holds them in eight
hardened slices of 24 entries, and grants up to eight a cycle to execution,
the oldest ready op first in each slice. Every source carries a 16-bit
load-dependence vector, so a load miss cancels and re-arms exactly its
dependents, in every slice, two cycles after the load pipe reports it. A
32-bit AHB-Lite slave on the fabric clock reads per-slice issue, kill and
replay counters.

![Top layout: eight slices around the spine, M4, M6, M7 and M9](doc/images/iq_top.png)

## Status

Release 1.1 is commit 0b131d1. `make signoff SIGNOFF_FLAGS=--release` of that
commit gave **SIGNOFF PASS** at the slice and **SIGNOFF PASS** at the top,
with nothing pending. The counter slave's repair is in the RTL, and the top
is laid out again with its repair buffers, overflow and power taken down at
their causes ([runs/top_area_power.rst](runs/top_area_power.rst)).

What changed from release 1.0:
- The counter slave's write-reset repair is in the RTL (review row 27). The
  base configurations sign off the repaired design, and `make signoff` runs
  no ECO step. Release 1.0.1 (commit 35d4fd8) keeps its ECO steps buildable.
- The router's repairs against crosstalk are left out at the top. No limit
  asks for them, and they had buffered 17,500 nets at global placement and
  14,500 at global route (tools/).
- The scan chains are stitched again after the clock tree, each link inside
  one clock leaf, which took most of the shift paths' hold buffers away.
- The counter read select is written by slice, and the placement regions
  leave it by its counters instead of drawing it to the bus slave at the
  west end. About 380 counter bits had crossed the middle of the spine.
- The global router keeps a fifth of M2 and M3 and a tenth of M4 to M7 in
  reserve, routes every net again after the repairs, and the spine's M5
  straps stand every 10.8 um, off the via column that held the last
  overflow.
- Each of these changes to the RTL or the floorplan had a review before the
  layout run that depends on it (review rows 28 to 33, two of them
  withdrawn).
- The first release run (commit 2d497f8) failed one item of the top's
  `electrical` check: `scan_out[40]` met logic with no buffer, since the
  chains are stitched again after the ports were buffered. The clock ECO's
  stage now buffers such ports (row 34), and the release run of 0b131d1
  passes.

Figures come from the release run of commit 0b131d1 unless the last column
says otherwise. "Flow" figures come from the layout flow's own logs of the
same layout (`make top-diagnose`).

| Target | Limit | Slice | Top | Met | Run |
|---|---|---|---|---|---|
| Global routing of the top ends with no overflow | 0 tracks | | 2 tracks (release 1.0: 5,576) | no, best of three attempts | flow |
| Top repair buffers (port, signal and hold), clock buffers apart | 17,000 | | 10,880 (1,436 port, 6,067 signal, 3,377 hold); 452 clock buffers | yes | flow |
| Placed top cells | 53,500 | | 46,947 | yes | top-check |
| Top's own virus power, TT (FF beside) | 13.4 mW | | 13.46 mW (17.58 mW at FF) | no, 0.06 mW over, best of three attempts | sign-off; signoff-power-fast |
| Release 1.0's RTL closes through the same scripts, flow extraction | setup and hold met, flat skew 100 ps at SS and FF | | setup +58.8 ps, hold +8.4 ps; skew 42.2 ps at SS, 25.6 ps at FF | yes | check-rtl10 |
| Setup at SS, 5% OCV, 35 ps uncertainty, func and shift | > 0; at the top +20 ps, as release 1.0 | +26.8 ps | +49.4 ps, +47.8 ps flat over both levels | yes | sign-off; check-flat |
| Hold at FF and SS, 10 ps uncertainty | > 0; at the top +5 ps, as release 1.0 | +9.0 ps | +14.2 ps, +9.0 ps flat over both levels | yes | sign-off; check-flat |
| Clock insertion, `clk` to any flip-flop | 595 ps | | 358.3 ps flat | yes | check-clock |
| Clock skew over all flip-flops of both levels | 100 ps | | 45.8 ps at SS, 33.8 ps at FF, flat | yes | check-clock |
| Port registers from their mean clock arrival | 58.8 ps | 5.4 ps | 19.6 ps | yes | sign-off |
| Clock slew at the register pins, TT | 60 ps | 26.0 ps | 32.1 ps | yes | sign-off |
| Sustained issue rate, workload run | 7.95 a cycle | 7.981 | 7.981 | yes | sign-off |
| Kill to no dependent granted | 3 cycles | 2 | 2 | yes | sign-off |
| Outline | slice 6,300 to 6,400 um2, top 84,000 um2 | 6,368.7 um2 (112.86 x 56.43 um) | 83,202 um2 (470.44 x 176.86 um), unchanged | yes | sign-off |
| SLVT share of placed cells | 32% | 8.1% | 0% (6.5% over the block) | yes | top-check |
| Static IR drop at the virus power, TT (0.7 V) | slice 0.6%, top 1.8%, sum 2.4% | 0.131% VDD, 0.137% VSS | 0.904% VDD, 1.021% VSS; worst sum 0.981% at u_slice4 on VDD | yes | sign-off; check-ir-sum |
| Static IR drop at the virus power, FF (0.77 V) | the same | 0.144% VDD, 0.149% VSS | 0.978% VDD, 1.108% VSS; worst sum 1.065% at u_slice4 on VDD | yes | signoff-power-fast |
| Bench runs passing | all 11 | 11 | 11 | yes | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27, 20 | 26, 19 | yes | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 99.4%, 99.2% | yes | sign-off |
| Sign-off verdict, `--release` | SIGNOFF PASS | **PASS** | **PASS** | yes | sign-off |

Against release 1.0: its figures come from its sign-off runs (commit 628b027
and the base run of 4ee4da9, both on top 11), and its cells by stage from
`make top-diagnose`'s scripts run on top 11's databases. Release 1.1's come
from its release run and from `make top-diagnose` of top 29.

| Figure | Release 1.0 (top 11) | Release 1.1 (top 29) |
|---|---|---|
| Top cells from synthesis | 34,843 | 34,903 |
| Inserted at global placement (port, signal buffers) | 775, 17,551 | 1,407, 6,050 |
| Inserted at the clock tree (hold, clock buffers) | 3,923, 490 | 1,924, 450 |
| Inserted at global route (signal, hold buffers) | 12,330, 2,275 | 99, 1,204 |
| Inserted at detailed route and the clock ECO (hold, clock buffers) | 561, 14 | 249, 2, and one port buffer |
| Repair buffers kept (port, signal, hold) | 33,987 (710, 26,518, 6,759) | 10,880 (1,436, 6,067, 3,377) |
| Placed top cells | 70,547 | 46,947 |
| Placed block cells, eight slices included | 272,422 | 237,819 |
| Global-route overflow before detailed routing | 5,576 tracks | 2 tracks |
| Top's own virus power, TT and FF | 15.81 mW, 20.48 mW | 13.46 mW, 17.58 mW |
| Setup, sign-off and flat | +31.0 ps, +36.6 ps | +49.4 ps, +49.8 ps |
| Hold, sign-off and flat | +9.6 ps, +9.0 ps | +14.2 ps, +9.0 ps |
| Flat clock skew, SS and FF | 74.9 ps, 68.9 ps | 45.8 ps, 33.8 ps |
| Flat insertion | 407.1 ps | 358.3 ps |

Release 1.0's RTL through the same committed scripts (`make check-rtl10`,
its own build folder) closes too, at the flow's extraction: flat setup
+58.8 ps and hold +13.1 ps at SS, +8.4 ps of hold at FF, insertion 370.6 ps,
and flat skew 42.2 ps at SS and 25.6 ps at FF. So closure no longer hinges
on one synthesis result (runs/top_area_power.rst).

Excerpts of the release's sign-off reports are in
[runs/signoff_iq_slice.txt](runs/signoff_iq_slice.txt),
[runs/signoff_iq_top.txt](runs/signoff_iq_top.txt), and those of the
project's own checks in [runs/checks_own.txt](runs/checks_own.txt).

What is closed in release 1.1:
- The counter slave's repair is in the RTL, with the handshake proof
  strengthened (an ERROR takes two cycles, and no request outlives the
  slave's wait) and failing on release 1.0's slave.
- The diagnosis of a fresh layout of the repaired RTL with release 1.0's
  scripts (top 13), with its tables and congestion picture, and a verdict on
  each possible cause (runs/top_area_power.rst, `make top-diagnose`).
- Each cause it found is fixed at the cause, each change to the RTL or the
  floorplan had a review before its layout run, and the review rows give
  the findings and the runs that cover them (rows 28 to 34).
- The counter select's restructuring is proved equal to release 1.0's
  (`make check-formal-counter-select`), with a faulted select failing.
- Release 1.0's RTL closes through the same scripts (`make check-rtl10`).
- Every locked limit and every target that release 1.0 met is met again.

Still closed from the earlier releases: the specification, interface and
replay models; the RTL of both levels at full size; the self-checking
testbench with its reference model; the constraints by mode; both levels
from synthesis to GDS with the top's scripted clock ECO; the abstracts and
timing views; the project's own checks (scan shift through all 41 chains,
four-state reset, flat timing, insertion and skew, IR sum, channels, SLVT
share, floorplan and scan targets), each seen to fail on a bad input; the
resolved hand-off constraints and their check; the hand-off with its
manifest; and the integration notes.

What is open:
- Global routing of the top ends with 2 tracks of overflow, not none, after
  three attempts: at slice 6's clock pin and where two gated-clock roots
  cross the middle of the spine, both nets that carry the clock tree's
  spacing rule. Detailed routing finishes with no violation.
- The top's own virus power at TT is 13.46 mW, 0.06 mW over its 13.4 mW
  target (14.9% under release 1.0, not 15%), after three attempts.
  Layouts with the same causes removed spread from 13.36 to 13.82 mW by
  placement alone.
- Neither missed target is in signoff/pending: both are the project's own
  targets, which the sign-off command does not judge, and the release run
  has nothing pending.
- Electromigration on the power grid is judged by no run: the kit's LEF
  carries no current limits and the specification sets none (review row
  32).
- The Murphi models check 2 columns, 3 entries and up to 2 misses, not the
  full sizes (doc/replay_models.rst).
- Mutant survivors: slice 22 and 26 and top 11, 16 and control 106 rest on
  testbench assertions of their readings, not on proofs. Top mutant 3 of
  this release's draw, which takes the counter index's top bit as 1 where
  the select picks a pending carry, survives the bench, which reads no
  issue or kill counter at a carry; the select's proof fails on it (`make
  check-formal-counter-select-mutant`), and the locked testbench gets no
  new run for it. The carry of a counter into its fourth byte (16.8
  million events) is beyond any run.
- Top coverage is 99.4% of lines and 99.2% of branches: the counter
  select's branch for indices 24 to 31, which read as 0, is never taken,
  since the slave reads counters 0 to 23 alone.
- The flat check counts port budgets from the top's own register nearest
  their mean as the router's timer finds it, which at SS and TT is not
  sign-off's register; port paths then differ from the resolved
  constraints' by up to 6.0 ps in scan shift.
- The router's timer and OpenROAD differ by 7.1 ps on the top's worst scan
  shift path at SS, which has no port; the cause was not looked into.
- The clock ECO reads its own slack in a session with both corners loaded,
  so the flow repairs with a 30 ps setup margin; only the sign-off runs and
  the flat check judge the result.
- The tools' repair behaviour is chaotic at this size: layouts that differ
  only in placement moved flow setup by up to 50 ps (top 21 against top 23)
  and own power by 0.5 mW.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Behaviour cycle by cycle, sizes, budgets, floorplan, clock schedule, power workload, scan |
| [doc/interface.rst](doc/interface.rst) | Ports, field maps, credit protocol, rename contract, report rule, registers |
| [doc/integration.rst](doc/integration.rst) | What you need to place the block in the core: views, clocks, budgets, power, reset, scan |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/replay_models.rst](doc/replay_models.rst) | The two Murphi models of the replay rules |
| [runs/runs.rst](runs/runs.rst) | Table of layout runs, with a record of each decision |
| [runs/top_area_power.rst](runs/top_area_power.rst) | Release 1.1's diagnosis of the top, the causes and the runs that fixed them |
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
| `make ci` | The test command: function checks (lock, design, bench, coverage, mutants) of both levels, the slice from synthesis through global placement with its checks and equivalence proof, and the early constraint checks of both levels |
| `make bench`, `make bench-four-state` | The eleven testbench runs in two-state and four-state simulation |
| `make check-bench-fault` | The testbench's reset, flush and port checks, each failing on a faulted copy of the bench, model or RTL |
| `make check-formal`, `make check-formal-fault` | The proofs in tests/formal (mutant readings, the counter handshake, the counter select against release 1.0's), and each proof failing on a faulted copy |
| `make model` | The Murphi replay models (needs the Debian package `rumur`) |
| `make signoff` | Rebuilds both levels from RTL to GDS, runs the sign-off command at each level and the project's own checks, with the fast-corner power and drop (`signoff-power-fast`) and the resolved constraints' check; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make top-diagnose` | Tables of a top layout: inserted cells by stage, kind and net class, the longest nets' estimates, hold buffers by register group and the congestion by region with pictures, in build/iq_top/diagnosis |
| `make check-rtl10` | Release 1.0's RTL through the same layout scripts, in build/iq_top_rtl10, with flat timing and the clock at the flow's extraction |
| `make pictures` | After `make signoff` and `make top-diagnose`: the layout and congestion pictures in doc/images |
| `make handoff` | After `make signoff`: the hand-off views of both levels, their resolved constraints, the drop maps and the activity files, with a manifest, in build/handoff |
| `make check-handoff-sdc` | Reads each corner's resolved constraints without the sign-off command and compares their registers and slack with the project's constraints and with sign-off, at each level and flat |

The tests' own inputs, such as the bad inputs that each project check must
fail on, are in tests/cases. No test input is taken from elsewhere, so there
is no tests/fixtures.

CI runs `.ci/run`, which calls `make ci`.
