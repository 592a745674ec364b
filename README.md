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

Release 1.0 is commit 628b027. Both levels were built from it by
`make signoff`, and its sign-off runs with `--release` give **SIGNOFF PASS**
at the slice and at the top, with nothing pending; the project's own checks
pass too. The figures below come from those runs: the slice's layout is run
slice 11 and the top's is run top 11 in [runs/runs.rst](runs/runs.rst).
Excerpts of the sign-off reports are in
[runs/signoff_iq_slice.txt](runs/signoff_iq_slice.txt) and
[runs/signoff_iq_top.txt](runs/signoff_iq_top.txt), and those of the
project's own checks in [runs/checks_own.txt](runs/checks_own.txt). A
second `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit
628b027 rebuilt both levels and gave SIGNOFF PASS at both, every project
check passing and every recorded figure within the record check's 2%; its
lock check was not applicable in that clone. The RTL is frozen at commit
c7a7eb3.

| Target | Limit | Slice | Top | Met |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty, func and shift | > 0 | +26.8 ps | +31.0 ps, +36.6 ps flat over both levels | yes |
| Hold at FF and SS, 10 ps uncertainty | > 0 | +9.0 ps | +9.6 ps, +9.0 ps flat over both levels | yes |
| Clock insertion, `clk` to any flip-flop | 595 ps | 176 ps inside the slice | 407.1 ps flat | yes |
| Clock skew over all flip-flops of both levels | 100 ps | 16 ps inside the slice | 74.9 ps at SS, 68.9 ps at FF, flat | yes |
| Port registers from their mean clock arrival | 58.8 ps | 5 ps | 38.8 ps at SS, 40.1 ps at FF | yes |
| Clock slew at the register pins, TT | 60 ps | 26.0 ps | 42.1 ps | yes |
| Sustained issue rate, workload run | 7.95 a cycle | 7.981 | 7.981 | yes |
| Kill to no dependent granted | 3 cycles | 2 | 2 | yes |
| Outline | slice 6,300 to 6,400 um2, top 84,000 um2 | 6,368.7 um2 (112.86 x 56.43 um) | 83,202 um2 (470.44 x 176.86 um) | yes |
| Channels between slices | 10 um |  | 4.98 to 5.03 um | yes |
| SLVT share of placed cells | 32% | 8.1% | 0% (6.3% over the block) | yes |
| Slice utilization | 52% | 51.8% at the floorplan, 58.7% final |  | yes |
| Static IR drop at the virus power | slice 0.6%, top 1.8%, sum 2.4% | 0.131% VDD, 0.137% VSS | 0.854% VDD, 0.768% VSS; worst sum 0.985% at u_slice4 on VDD | yes |
| Cells | planned 26,000 (slice) and 35,000 (top, corrected); about 224,000 for the block | 21,086 synthesized, 25,234 placed | 34,843 synthesized, 70,547 placed; block 272,419 placed | see below |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27, 20 | 26, 19 | yes |
| Line and branch coverage | 90% | 100%, 100% | 99.4%, 99.1% | yes |
| Sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | yes |

The size check of the sign-off command holds each level's synthesized
count to 1.5 times its locked ceiling, and both pass it. Against the
specification's planned sizes, the slice synthesizes 19% under its 26,000
cells and the top 0.4% under its corrected 35,000. Placed, the block holds
272,419 cells against the plan's total of about 224,000, 22% over it. The
top's placement and routing added about 35,700 cells, 33,100 of them
buffers: the repair of long wires and slew across the spine alone inserted
about 14,000 at global routing.

The power and drop figures rest on the virus run as the testbench now
drives it: eight grants and eight matching wakeups in 0.989 of its cycles,
a kill in 0.404 of them and 158.2 of 192 entries valid on average. The
specification (Power, Power workload) gives the rules of the design that
keep each share from its definition.

What is closed: the specification, with the clock latency schedule and the
power workload's limits; the interface and the design review; the two
replay models; the RTL of both levels at full size; the self-checking
testbench with its reference model, ten runs passing in both simulators;
the constraints by mode; both levels from synthesis to GDS, the top with the
slices merged and a scripted clock ECO after routing (runs, top clock
schedule); the abstract and the slow, typical and fast timing views of both
levels; the project's own checks (scan shift through all 41 chains,
four-state reset, flat timing of both modes at SS and FF, insertion and
skew, IR sum, channels, SLVT share, floorplan and scan targets), each seen
to fail on a bad input; the hand-off (`make handoff`) with its manifest; and
the integration notes.

What is open: nothing is pending in [signoff/pending](signoff/pending). The
Murphi models check 2 columns, 3 entries and up to 2 misses, not the full
sizes (doc/replay_models.rst says what they leave out). The mutants that
survive at the top (5, 9, 11, 16 and 106) are judged unreachable from the
ports, without a proof (runs/mutants.rst). The clock ECO reads its own slack
in a session with both corners loaded, which places the port budgets'
reference register up to 20 ps off the slow corner's mean, so the flow
repairs with a 30 ps setup margin; only the sign-off runs and the flat check
judge the result.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Behaviour cycle by cycle, sizes, budgets, floorplan, clock schedule, power workload, scan |
| [doc/interface.rst](doc/interface.rst) | Ports, field maps, credit protocol, rename contract, report rule, registers |
| [doc/integration.rst](doc/integration.rst) | What you need to place the block in the core: views, clocks, budgets, power, reset, scan |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/replay_models.rst](doc/replay_models.rst) | The two Murphi models of the replay rules |
| [runs/runs.rst](runs/runs.rst) | Table of layout runs, with a record of each decision |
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
| `make bench`, `make bench-four-state` | The ten testbench runs in two-state and four-state simulation |
| `make model` | The Murphi replay models (needs the Debian package `rumur`) |
| `make signoff` | Rebuilds both levels from RTL to GDS, runs the sign-off command at each level and the project's own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff` | After `make signoff`: the hand-off views of both levels, the drop maps and the activity files, with a manifest, in build/handoff |

The tests' own inputs, such as the bad inputs that each project check must
fail on, are in tests/cases. No test input is taken from elsewhere, so there
is no tests/fixtures.

CI runs `.ci/run`, which calls `make ci`.
