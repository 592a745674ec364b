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

Release 1.0.1 is commit 35d4fd8. It repairs a fault of the counter
slave as an ECO on the routed top of release 1.0, and its sign-off runs give
**SIGNOFF PASS** at the slice and at the top.

A check added for this release found the fault. A CONTROL write that meets
the start of a four-cycle core reset left its clear request up, and the
read after the reset returned a counter value from before it (run
`reset_write`). The repair is one branch of the slave
([eco/iq_ahb_slave_write_reset.patch](eco/iq_ahb_slave_write_reset.patch)).
A top rebuilt from synthesis with it (run top 12) missed setup by 92 ps, so
it went in as an ECO of three cells on top 11's routed database
([runs/top_slave_repair.rst](runs/top_slave_repair.rst)). The sign-off rtl
check proves the edited netlist equal to the repaired RTL, and its frozen
check finds the ports, placement, clock tree, pins and outline of top 11
unchanged.

How the figures were made:
- `make signoff` of commit 4ee4da9 rebuilt both levels from the RTL of
  release 1.0 (runs slice 11 and top 11) and gave SIGNOFF OPEN at both, with
  only the slave's fault open ([signoff/pending](signoff/pending)). The
  fast-corner power, the resolved constraints and the project's own checks
  come from that run.
- `make signoff-eco` and `make signoff-eco-checks` at commit 0f37117 then
  made the ECO on that top, ran the slice whole on the repaired design
  (SIGNOFF PASS) and the ECO top (SIGNOFF PASS), and timed both levels flat.
  These first runs of the two configurations wrote their rows of
  runs/signoff.csv (`--record`), so they ran without `--release`.
- Commit 35d4fd8 makes `make signoff` run the ECO steps after the
  base runs and records the results; no input of those runs changed. A
  whole `make signoff` of it was not run.

Release 1.0 is commit 628b027, signed off with `--release`, with the slave
fault, which no run of its bench reached.

Excerpts of the release's sign-off reports are in
[runs/signoff_iq_slice_repaired.txt](runs/signoff_iq_slice_repaired.txt) and
[runs/signoff_iq_top_eco.txt](runs/signoff_iq_top_eco.txt), those of the
base run in [runs/signoff_iq_slice.txt](runs/signoff_iq_slice.txt) and
[runs/signoff_iq_top.txt](runs/signoff_iq_top.txt), and those of the
project's own checks in [runs/checks_own.txt](runs/checks_own.txt).

| Target | Limit | Slice | Top | Met | Run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty, func and shift | > 0 | +26.8 ps | +31.0 ps, +36.6 ps flat over both levels | yes | ECO sign-off; signoff-eco-checks |
| Hold at FF and SS, 10 ps uncertainty | > 0 | +9.0 ps | +9.6 ps, +9.0 ps flat over both levels | yes | ECO sign-off; signoff-eco-checks |
| Clock insertion, `clk` to any flip-flop | 595 ps | 176 ps inside the slice | 407.1 ps flat | yes | ECO sign-off (slice); signoff-eco-checks |
| Clock skew over all flip-flops of both levels | 100 ps | 16 ps inside the slice | 74.9 ps at SS, 68.9 ps at FF, flat | yes | ECO sign-off (slice); signoff-eco-checks |
| Port registers from their mean clock arrival | 58.8 ps | 5 ps | 38.8 ps at SS, 40.1 ps at FF | yes | ECO sign-off |
| Clock slew at the register pins, TT | 60 ps | 26.0 ps | 42.1 ps | yes | ECO sign-off |
| Sustained issue rate, workload run | 7.95 a cycle | 7.981 | 7.981 | yes | ECO sign-off |
| Kill to no dependent granted | 3 cycles | 2 | 2 | yes | ECO sign-off |
| Outline | slice 6,300 to 6,400 um2, top 84,000 um2 | 6,368.7 um2 (112.86 x 56.43 um) | 83,202 um2 (470.44 x 176.86 um) | yes | ECO sign-off |
| Channels between slices | 10 um |  | 4.98 to 5.03 um | yes | base run, top-check |
| SLVT share of placed cells | 32% | 8.1% | 0% (6.3% over the block) | yes | base run, top-check |
| Slice utilization | 52% | 51.8% at the floorplan, 58.7% final |  | yes | slice flow |
| Static IR drop at the virus power, TT (0.7 V, 25 C), of 0.7 V | slice 0.6%, top 1.8%, sum 2.4% | 0.131% VDD, 0.137% VSS | 0.854% VDD, 0.768% VSS; worst sum 0.985% at u_slice4 on VDD | yes | ECO sign-off; signoff-eco-checks |
| Static IR drop at the virus power, FF (0.77 V, 0 C), of 0.77 V | the same | 0.144% VDD, 0.149% VSS | 0.925% VDD, 0.829% VSS; worst sum 1.069% at u_slice4 on VDD | yes | base run, signoff-power-fast |
| Virus power | | 5.57 mW at TT, 7.30 mW at FF | 60.36 mW at TT, 78.89 mW at FF, eight slices included | | ECO sign-off (TT); base run (FF) |
| Cells | planned 26,000 (slice) and 35,000 (top, corrected); about 224,000 for the block | 21,086 synthesized, 25,234 placed | 34,843 synthesized for the layout, 34,994 for the repaired RTL; 70,550 placed; block 272,422 placed | see below | ECO sign-off |
| Bench runs passing | all 11 | 11 | 11 | yes | ECO sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27, 20 | 27, 19 | yes | ECO sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | yes | ECO sign-off |
| Sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | yes | ECO sign-off |

"ECO sign-off" is `make signoff-eco` at commit 0f37117, "base run" the
`make signoff` of commit 4ee4da9. The FF figures and the top-check were
taken on the base layout, which differs from the ECO's by three cells next
to the slave.

The size check of the sign-off command holds each level's synthesized
count to 1.5 times its locked ceiling, and both pass it. Against the
specification's planned sizes, the slice synthesizes 19% under its 26,000
cells and the top 0.4% under its corrected 35,000. Placed, the block holds
272,422 cells against the plan's total of about 224,000, 22% over it. The
top's placement and routing added about 35,700 cells, 33,100 of them
buffers: the repair of long wires and slew across the spine alone inserted
about 14,000 at global routing.

The power and drop figures rest on the virus run: eight grants and eight
matching wakeups in 0.989 of its cycles, a kill in 0.404 of them and 158.2
of 192 entries valid on average (Perch-IQ specification, Power workload).
Each drop percentage divides by the supply of its corner. The sign-off runs
take the typical corner, and `make signoff-power-fast` repeats power and
drop at the fast corner, where the top counts each slice with the slice's
own FF run (runs/power_corners.rst).

What is closed in release 1.0.1:
- The design review lists the five faults that closure answered and the
  six that a reading of release 1.0 found, each with its failing case, fix
  and run (rows 17 to 27).
- The specification (Power) states the corner and supply of the power and
  drop figures, each drop figure in the documents names its corner, and the
  fast corner is run too.
- The latency schedule's arithmetic is corrected: the windows span 85 ps
  and leave 15 ps of the skew limit, and the port register limit is
  measured on each layout, not derived from the windows.
- Top mutant 5 is caught by a counter carry phase of the bus run, which
  carries counter 19 past 65,535. Each reading of the other survivors has a
  testbench assertion or a proof (runs/mutants.rst, `make check-formal`).
- The hand-off carries each level's constraints of both modes in resolved
  form, which read without the sign-off command and give the same slack at
  every endpoint (`make check-handoff-sdc`, doc/integration.rst).
- The counter slave's reset fault that the new checks found is repaired by
  a routed ECO with its own sign-off configuration and a [frozen] table
  (signoff/iq_top_eco.toml, runs/top_slave_repair.rst).

Still closed from release 1.0: the specification, interface and replay
models; the RTL of both levels at full size; the self-checking testbench
with its reference model; the constraints by mode; both levels from
synthesis to GDS with the top's scripted clock ECO; the abstracts and
timing views; the project's own checks (scan shift through all 41 chains,
four-state reset, flat timing, insertion and skew, IR sum, channels, SLVT
share, floorplan and scan targets), each seen to fail on a bad input; the
hand-off with its manifest; and the integration notes.

What is open:
- The committed RTL is still release 1.0's, as an ECO needs: the repair
  stands in eco/, and the base sign-off runs keep the fault open in
  signoff/pending (bench, gate-level runs, coverage and mutants at both
  levels, the four-state bench and the handshake proof on the committed
  slave).
- The hand-off (`make handoff`), the top's timing views, the resolved
  constraints, the fast-corner power, the scan and four-state checks and
  the top-check still read the base layout, not the ECO's. The two differ
  by three cells beside the slave.
- The Murphi models check 2 columns, 3 entries and up to 2 misses, not the
  full sizes (doc/replay_models.rst).
- Mutant survivors: slice 22 and 26 and top 11, 16 and control 106 rest on
  testbench assertions of their readings, not on proofs. The carry of a
  counter into its fourth byte (16.8 million events) is beyond any run.
- The bench's own core resets in the core_reset and credit runs are two and
  three cycles long, shorter than the specification's four.
- The check that loads issue only on ports 0 to 2 misses a load that a
  core reset flushes before it issues.
- The project's flat check reads the project's constraints, whose port
  budgets it counts from the mean over both levels' registers, 7.3 ps off
  the block's own mean at SS. The resolved hand-off constraints count from
  the block's own registers and give +36.0 ps flat setup at SS against
  +36.6 ps.
- The resolved constraints name one reference register for all three
  corners, where sign-off picks one a corner.
- The clock ECO reads its own slack in a session with both corners loaded,
  so the flow repairs with a 30 ps setup margin; only the sign-off runs and
  the flat check judge the result. A top rebuilt from a changed netlist can
  miss the clock limits (top 12).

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
| `make ci` | The test command: function checks (lock, design, bench, coverage, mutants) of both levels, the same with the repaired counter slave, the slice from synthesis through global placement with its checks and equivalence proof, and the early constraint checks of both levels |
| `make bench`, `make bench-four-state` | The eleven testbench runs in two-state and four-state simulation |
| `make check-eco-bench`, `make signoff-repaired` | The bench, and the sign-off function checks, with the repaired counter slave of eco/ |
| `make check-formal`, `make check-formal-fault` | The proofs of mutant readings in tests/formal, and the slice proof failing on a faulted copy |
| `make model` | The Murphi replay models (needs the Debian package `rumur`) |
| `make signoff` | Rebuilds both levels from RTL to GDS, runs the sign-off command at each level and the project's own checks, the fast-corner power and drop (`signoff-power-fast`), the repaired-slave variant and the resolved constraints' check, then the slave's ECO with its sign-off (`signoff-eco`, `signoff-eco-checks`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff` | After `make signoff`: the hand-off views of both levels, their resolved constraints, the drop maps and the activity files, with a manifest, in build/handoff |
| `make check-handoff-sdc` | Reads the resolved constraints without the sign-off command and compares their slack with the project's constraints, at each level and flat |

The tests' own inputs, such as the bad inputs that each project check must
fail on, are in tests/cases. No test input is taken from elsewhere, so there
is no tests/fixtures.

CI runs `.ci/run`, which calls `make ci`.
