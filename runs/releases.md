# Release 1.2

This is release 1.2's status as the README gave it, with the comparison of
releases 1.0 to 1.2. Release 1.3 builds release 1.2's 850 MHz layouts again
unchanged, so its figures stand for the 850 MHz grade.

Release 1.2 is commit b04726e. `make signoff SIGNOFF_FLAGS=--release` of
that commit gave **SIGNOFF PASS** at the slice and **SIGNOFF PASS** at the
top, with nothing pending, and every project check passed. The commits
after it change only documents and run records (this README, the
integration notes, runs/ and the pictures in doc/images).
Release 1.2 brings the testbench, the reference model and the hand-off
constraints to the specification. One new check of the bench found a fault
in the RTL, which is repaired, and the top is laid out again with it.

What changed from release 1.1:
- The testbench holds every core reset for four `clk` cycles or more, the
  four-cycle minimum in mid-traffic and seen at exactly two `hclk` edges,
  and every fabric reset for two `hclk` cycles, the shortest that the
  specification now states. It checks each pulse at the pins, and a lane
  word and a bus access in the first cycle after each reset
  ([runs/bench_resets.rst](bench_resets.rst)).
- The scoreboard accounts for every op that a core reset flushes: it never
  issues after the reset, holds no column, and its late load reports are
  dropped.
- The bus run reads all 24 counters around their carries out of the first
  and second bytes ([runs/bench_counters.rst](bench_counters.rst)),
  which catches top mutant 3. The counters and their byte carries are
  proved at full width by induction
  ([runs/counter_carry_proof.rst](counter_carry_proof.rst)).
- Every survivor of the draw at both levels is proved unobservable, the five
  that rested on bench assertions included
  ([runs/survivor_proofs.rst](survivor_proofs.rst),
  [runs/mutants.rst](mutants.rst)).
- The reference model counts a slice's kills two cycles after they happen,
  as the specification states, not one.
- A review of the changed bench with the specification and the bench only
  found eleven gaps (review rows 39 to 46). Unknown values, the ERROR
  window, stale responses after a reset, slave outputs during a fabric
  reset, wait limits and the master's address phases are now checked
  ([runs/bench_review.rst](bench_review.rst)). Each check of the bench
  fails on a faulted copy (`make check-bench-fault`).
- RTL: the fabric reset's first read ended OKAY with data 0 on release
  1.1's slave, which is still in reset behind its synchronizer for two
  edges after `hresetn` rises (review row 35). The slave now holds such a
  transfer and serves it once its reset has passed. The interface states
  the slave's reset lag and the AHB-Lite rules that the hold relies on
  (rows 36 and 37).
- The repaired top's first layout (top 30) missed the port skew limit: a
  clock gate stood 24 um from its buffer, and the clock ECO's sizing of late
  leaves made the latest register later. A gate over 15 um from its buffer
  is now moved beside it after the tree, and the ECO leaves late leaves
  alone (row 38, [runs/top_slave_relayout.rst](top_slave_relayout.rst)).
  Release 1.1's RTL through these scripts gives top 29's final DEF
  unchanged.
- The hand-off constraints are resolved for each corner from that corner's
  own reference register, as sign-off picks it, in OpenROAD sessions of one
  corner each. `make check-handoff-sdc` compares every corner at each level
  and flat, and the flat check counts port budgets from the top's own
  registers and reports both figures
  ([runs/handoff_corners.rst](handoff_corners.rst)).
- The integration notes say what no run analyses (crosstalk delay and
  noise, electromigration, glitch power) and what margin the figures carry
  instead.
- The first release run (commit 69950fe) failed the slice's `record`
  check: the bench's six new figures were not in runs/signoff.csv, and a
  release run may not write them. Runs of their own with `--record` wrote
  them, with top 33's layout figures. A first release run of b04726e
  passed sign-off at both levels and was cut off by a machine stop during
  the project's own checks. The release run of record then rebuilt
  everything from an empty build folder on a new machine, with the same
  final top DEF (SHA-256 b9a9b764...), and passed at both levels and in
  every project check. `make handoff`, `make handoff-fault`, `make
  top-diagnose`, `make pictures` and `make check-rtl10` ran on its
  layouts, beside or after it.

Figures come from the release run of commit b04726e unless the last column
says otherwise. "Flow" figures come from the layout flow's own logs of the
same layout (`make top-diagnose`).

| Target | Limit | Slice | Top | Met | Run |
|---|---|---|---|---|---|
| Global routing of the top ends with no overflow | 0 tracks | | 5 tracks (release 1.1: 2) | no | flow |
| Top repair buffers (port, signal and hold), clock buffers apart | 17,000 | | 10,840 (1,439 port, 6,066 signal, 3,335 hold); 525 clock buffers | yes | flow |
| Placed top cells | 53,500 | | 47,060 | yes | sign-off; top-check |
| Top's own virus power, TT (FF beside) | 13.4 mW | | 13.54 mW (17.70 mW at FF) | no, 0.14 mW over | sign-off; signoff-power-fast |
| Release 1.0's RTL closes through the same scripts, flow extraction | setup and hold met, flat skew 100 ps at SS and FF | | setup +47.5 ps; hold +21.5 ps at SS, +8.4 ps at FF; skew 42.2 ps at SS, 25.6 ps at FF | yes | check-rtl10 |
| Setup at SS, 5% OCV, 35 ps uncertainty, func and shift | > 0; at the top +20 ps, as release 1.0 | +26.8 ps | +37.7 ps, +44.5 ps flat over both levels | yes | sign-off; check-flat |
| Hold at FF and SS, 10 ps uncertainty | > 0; at the top +5 ps, as release 1.0 | +9.0 ps | +12.9 ps, +9.0 ps flat over both levels | yes | sign-off; check-flat |
| Clock insertion, `clk` to any flip-flop | 595 ps | | 375.1 ps flat | yes | check-clock |
| Clock skew over all flip-flops of both levels | 100 ps | | 54.3 ps at SS, 36.5 ps at FF, flat | yes | check-clock |
| Port registers from their mean clock arrival | 58.8 ps | 5.4 ps | 31.4 ps | yes | sign-off |
| Clock slew at the register pins, TT | 60 ps | 26.0 ps | 26.6 ps | yes | sign-off |
| Sustained issue rate, workload run | 7.95 a cycle | 7.981 | 7.981 | yes | sign-off |
| Kill to no dependent granted | 3 cycles | 2 | 2 | yes | sign-off |
| Outline | slice 6,300 to 6,400 um2, top 84,000 um2 | 6,368.7 um2 (112.86 x 56.43 um) | 83,202 um2 (470.44 x 176.86 um), unchanged | yes | sign-off |
| SLVT share of placed cells | 32% | 8.1% | 0% (6.5% over the block) | yes | top-check |
| Static IR drop at the virus power, TT (0.7 V) | slice 0.6%, top 1.8%, sum 2.4% | 0.131% VDD, 0.137% VSS | 0.886% VDD, 1.030% VSS; worst sum 0.982% at u_slice4 on VDD | yes | sign-off; check-ir-sum |
| Static IR drop at the virus power, FF (0.77 V) | the same | 0.144% VDD, 0.149% VSS | 0.962% VDD, 1.114% VSS; worst sum 1.065% at u_slice4 on VDD | yes | signoff-power-fast |
| Bench runs passing | all 11 | 11 | 11 | yes | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27, 20; every survivor proved | 27, 19; every survivor proved | yes | sign-off; check-formal |
| Line and branch coverage | 90%, and release 1.1's | 100%, 100% | 99.4%, 99.2% | yes | sign-off |
| Sign-off verdict, `--release` | SIGNOFF PASS | **PASS** | **PASS** | yes | sign-off |

Against the earlier releases: release 1.0's figures come from its sign-off
runs (commit 628b027 and the base run of 4ee4da9, both on top 11), and its
cells by stage from `make top-diagnose`'s scripts run on top 11's
databases. Releases 1.1 and 1.2 take theirs from their release runs and from
`make top-diagnose` of top 29 and top 33. Release 1.2's netlist differs from
release 1.1's by the slave's repair, and synthesis of the flat top moved
cells throughout it, so placement and every figure after it moved too
([runs/top_slave_relayout.rst](top_slave_relayout.rst)).

| Figure | Release 1.0 (top 11) | Release 1.1 (top 29) | Release 1.2 (top 33) |
|---|---|---|---|
| Top cells from synthesis | 34,843 | 34,903 | 35,207 |
| Inserted at global placement (port, signal buffers) | 775, 17,551 | 1,407, 6,050 | 1,407, 6,055 |
| Inserted at the clock tree (hold, clock buffers) | 3,923, 490 | 1,924, 450 | 1,836, 525 |
| Inserted at global route (signal, hold buffers) | 12,330, 2,275 | 99, 1,204 | 103, 1,404 |
| Inserted at detailed route and the clock ECO (hold, clock buffers) | 561, 14 | 249, 2, and one port buffer | 95, 0 |
| Repair buffers kept (port, signal, hold) | 33,987 (710, 26,518, 6,759) | 10,880 (1,436, 6,067, 3,377) | 10,840 (1,439, 6,066, 3,335) |
| Placed top cells | 70,547 | 46,947 | 47,060 |
| Global-route overflow before detailed routing | 5,576 tracks | 2 tracks | 5 tracks |
| Top's own virus power, TT and FF | 15.81 mW, 20.48 mW | 13.46 mW, 17.58 mW | 13.54 mW, 17.70 mW |
| Setup, sign-off and flat | +31.0 ps, +36.6 ps | +49.4 ps, +49.8 ps | +37.7 ps, +44.5 ps |
| Hold, sign-off and flat | +9.6 ps, +9.0 ps | +14.2 ps, +9.0 ps | +12.9 ps, +9.0 ps |
| Port registers from their mean | | 19.6 ps | 31.4 ps |
| Flat clock skew, SS and FF | 74.9 ps, 68.9 ps | 45.8 ps, 33.8 ps | 54.3 ps, 36.5 ps |
| Flat insertion | 407.1 ps | 358.3 ps | 375.1 ps |

The flat figures of release 1.2 count the port budgets from the top's own
registers, where release 1.1's counted from the mean over both levels
([runs/handoff_corners.rst](handoff_corners.rst)).

Release 1.0's RTL through the same committed scripts (`make check-rtl10`,
its own build folder, run beside the release run of b04726e) closes too, at
the flow's extraction: flat setup +47.5 ps and hold +21.5 ps at SS, +8.4 ps
of hold at FF, insertion 370.6 ps, and flat skew 42.2 ps at SS and 25.6 ps
at FF. The clock figures equal release 1.1's. Setup and hold at SS moved
from release 1.1's +58.8 ps and +13.1 ps because the flat check now counts
the port budgets from the top's own registers, whose mean arrival at SS is
330.9 ps against 319.9 ps over both levels. Release 1.1's status gave the
same two skews the other way round (25.6 ps at SS); its own run record
([Top area, overflow and power at their causes](top_area_power.rst),
section "Release 1.0's RTL through the same scripts") and this run give
42.2 ps at SS and 25.6 ps at FF.

Excerpts of the release's sign-off reports are in
[runs/signoff_iq_slice.txt](signoff_iq_slice.txt),
[runs/signoff_iq_top.txt](signoff_iq_top.txt), and those of the
project's own checks in [runs/checks_own.txt](checks_own.txt).

What is closed in release 1.2:
- Every core reset of the bench keeps to the specification's four cycles,
  the minimum in mid-traffic at two `hclk` edges, and every fabric reset
  is two `hclk` cycles, the shortest that the specification now states.
  Assertions at the pins show the two-edge reasoning at the bench's clock
  ratio.
- Every op that a core reset flushes is accounted for, and the load-port
  check sees flushed loads.
- All 24 counters are read around carries out of the first and second
  bytes, and the counters with all their carries are proved at full width.
- Every survivor at both levels is caught or proved unobservable, each
  proof failing on a bad input (`make check-formal`, `make
  check-formal-fault`).
- The hand-off constraints count each corner's port delays from that
  corner's own reference register, with `make check-handoff-sdc` comparing
  every corner at each level and flat, and the flat check counts from the
  top's own port registers and reports both figures.
- The integration notes name crosstalk, electromigration and glitch power
  as unanalysed, with the margins that the figures carry.
- The fault that the new bench found in the slave is repaired, reviewed
  (rows 35 to 37) and closed through the layout again (rows 38).
- A review of the changed bench and checks with the specification and the
  bench only (rows 39 to 46), and every check of the bench seen to fail on
  a faulted copy (`make check-bench-fault`).

Still closed from the earlier releases: the specification, interface and
replay models; the RTL of both levels at full size; the self-checking
testbench with its reference model; the constraints by mode; both levels
from synthesis to GDS with the top's scripted clock ECO; the abstracts and
timing views; the project's own checks (scan shift through all 41 chains,
four-state reset, flat timing, insertion and skew, IR sum, channels, SLVT
share, floorplan and scan targets), each seen to fail on a bad input; the
top's diagnosis and its fixes of release 1.1; the counter select's proof
against release 1.0's; the hand-off with its manifest; and the integration
notes.

What is open:
- Global routing of the top ends with 5 tracks of overflow, not none
  (release 1.1: 2, after three attempts). Detailed routing finishes with no
  violation. The new netlist's placement moved it, and it was not worked on
  in this release.
- The top's own virus power at TT is 13.54 mW, 0.14 mW over its 13.4 mW
  target (release 1.1: 13.46 mW). Layouts with the same causes removed
  spread from 13.36 to 13.82 mW by placement alone.
- Neither missed target is in signoff/pending: both are the project's own
  targets, which the sign-off command does not judge, and the release run
  has nothing pending.
- The clock-gate move is chosen by distance, not by the gate's delay, and
  acts after the tree is built; 30 late leaves of whole gated subtrees,
  late from the tree above their gates, get no action, and a moved
  counter gate could leave its placement region (review row 38).
- Electromigration is judged by no run: the kit's LEF carries no current
  limits and the specification sets none (review row 32). Crosstalk delay
  and noise and glitch power are analysed by no run either (integration
  notes).
- The Murphi models check 2 columns, 3 entries and up to 2 misses, not the
  full sizes (doc/replay_models.rst).
- The survivor proofs are joined by written arguments, not by one proof of
  the slice or the top, and rest on the specification's rule that one tag
  is on one bus at most in a cycle, which the bench checks by assertion.
- The block's own dropping of a late load report after a core reset does
  not show at the ports; the report filter's proof stands in for it
  (review row 43).
- Top coverage is 99.4% of lines and 99.2% of branches: the counter
  select's branch for indices 24 to 31, which read as 0, is never taken,
  since the slave reads counters 0 to 23 alone.
- The bench drives the `clk`-domain inputs 0.1 of a period after the edge,
  too early for a gate-level run with back-annotated delays, which no run
  makes (review row 46).
- The flat check counts port budgets from the top's own register nearest
  their mean as the router's timer finds it, which at TT and FF is not
  sign-off's register; port paths then differ from the resolved
  constraints' by up to 5.0 ps in scan shift.
- The router's timer, flat, and sign-off differ on the top's worst scan
  shift path at SS, which has no port: 116.3 ps against 116.9 ps (release
  1.1's layout: 7.1 ps apart). The top's functional setup reads 44.5 ps
  flat against sign-off's 37.7 ps. Neither difference was traced.
- The clock ECO reads its own slack in a session with both corners loaded,
  so the flow repairs with a 30 ps setup margin; only the sign-off runs and
  the flat check judge the result.
- The tools' repair behaviour is chaotic at this size: layouts that differ
  only in placement moved flow setup by up to 50 ps (top 21 against top 23)
  and own power by 0.5 mW.

