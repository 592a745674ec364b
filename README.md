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

The slice is signed off: its whole sign-off run gives **SIGNOFF PASS**. The
top is **not signed off**. Its clock skew over both levels misses the target,
and the sign-off command finds port registers too far from the mean clock
arrival. Figures come from the layouts built at commit 8f2d1f4 (slice, run
slice 10) and af9822c (top, run top 6), on the RTL frozen at commit c7a7eb3;
the runs are in [runs/runs.rst](runs/runs.rst), excerpts of the sign-off
reports in [runs/signoff_iq_slice.txt](runs/signoff_iq_slice.txt) and
[runs/signoff_iq_top.txt](runs/signoff_iq_top.txt), and those of the
project's own checks in [runs/checks_own.txt](runs/checks_own.txt).

| Target | Limit | Slice | Top | Met |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty, func and shift | >= 0 | +26.8 ps | +25.3 ps flat over both levels | yes |
| Hold at FF and SS, 10 ps uncertainty | >= 0 | +9.0 ps | +4.7 ps flat over both levels | yes |
| Clock insertion, `clk` to any flop | <= 595 ps | 176 ps inside the slice | 444.7 ps flat | yes |
| Clock skew over all flops of both levels | <= 100 ps | 16 ps inside the slice | 125.9 ps at SS, 94.9 ps at FF | **no** |
| Port registers near the mean clock arrival | 58.8 ps | 5 ps | 81.5 ps at SS | **no** |
| Sustained issue rate (workload run) | >= 7.95 a cycle | 7.981 | 7.981 | yes |
| Kill to no dependent granted | <= 3 cycles | 2 | 2 | yes |
| Channels between slices | <= 10 um | | 4.98 to 5.03 um | yes |
| SLVT share | <= 32% of cells | 8.1% placed | 0% (6.3% over the block) | yes |
| Slice utilization | 52% | 51.8% at the floorplan, 58.7% final | | yes |
| Static IR drop at the virus power | slice 0.6%, top 1.8%, sum 2.4% | 0.137% | 0.870% VDD, 0.771% VSS; worst sum 0.999% | yes |
| Cells, synthesized | 1.5 times the planned 52,000 and 32,000 | 21,086 | 34,843 | yes |
| Mutants caught | 26 of 30, 14 of 20 | 27, 20 | 26, 19 | yes |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | yes |
| Sign-off verdict | SIGNOFF PASS | **PASS** | SIGNOFF FAIL: 28 checks pass, clocks fails on port skew (listed in signoff/pending) | **no** |

What is closed: the specification, interface and design review; the two
replay models; the RTL of both levels at full size (frozen, see below); the
self-checking testbench with its reference model, ten runs passing in both
simulators; the constraints by mode; the slice from synthesis to GDS,
abstract and timing views, signed off; the top from synthesis to GDS with
the slices merged; the project's own checks (scan shift through all 41
chains, four-state reset, flat timing, insertion and skew, IR sum, channels,
SLVT share, floorplan and scan targets), each seen to fail on a bad input;
and the virus and workload activity files (`make activity`).

What is open, with its figure and cause, is listed in
[signoff/pending](signoff/pending):

- The top's clock skew over both levels is 125.9 ps at SS against 100 ps,
  and 36 of its 2,980 port registers lie up to 81.5 ps from the mean clock
  arrival against 58.8 ps. Both come from the top's own tree: the gated
  counter branches arrive at 316 ps and the report filter's flops at 445 ps,
  while the slices' flops lie within 22 ps of each other. Three trees were
  tried; the next work is a scripted ECO on the routed top that delays the
  early gated branches and speeds the late ones.
- The top has no LEF or Liberty view of its own yet; `make handoff` collects
  its GDS, netlist, parasitics and constraints, and the slice's full set.
- The Murphi models check 2 columns, 3 entries and up to 2 misses, not the
  full sizes (doc/replay_models.rst says what they leave out).

RTL freeze: the RTL is frozen at commit c7a7eb3. Any later RTL change needs
a reason from a report, a review or a failing test, and is recorded in
runs/.


## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Behaviour cycle by cycle, sizes, budgets, floorplan, clocking, power, scan |
| [doc/interface.rst](doc/interface.rst) | Ports, field maps, credit protocol, rename contract, report rule, registers |
| [doc/integration.rst](doc/integration.rst) | What the core must provide around the block |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/replay_models.rst](doc/replay_models.rst) | The two Murphi models of the replay rules |
| [runs/runs.rst](runs/runs.rst) | Table of layout runs, with a record of each decision |
| [tools/README.rst](tools/README.rst) | Tool versions and which tool runs each step |

## Building

You need the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts in
`/opt/orfs/flow` with the ASAP7 platform, Verilator, KLayout's Python module
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Make `build` a link to a folder with
room for about 20 GB if you like; otherwise it is made in the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, coverage, mutants) of both levels, the slice from synthesis through global placement with its checks and equivalence proof, and the early constraint checks of both levels |
| `make bench`, `make bench-four-state` | The ten testbench runs in two-state and four-state simulation |
| `make model` | The Murphi replay models (needs the Debian package `rumur`) |
| `make signoff` | Rebuilds both levels from RTL to GDS, runs the sign-off command at each level and the project's own checks |
| `make activity` | The virus and workload activity files for power hand-off |

CI runs `.ci/run`, which calls `make ci`.
