# Masherbrum-DMT

Masherbrum-DMT is the eight-lane DFT-spread DMT transform block of a short-reach IM/DD optical
DSP. Each lane QAM-maps host words per tone subset, spreads each subset with a mixed-radix DFT of
12 to 240 points, places the subsets by a tone map and runs a 512-point Hermitian IFFT as a
packed 256-point complex transform, sending one 512-sample symbol with a 32-sample cyclic prefix
every 1,600 cycles. Receive is the mirror, with a one-tap complex equalizer per bin. The design
is one lane partition (`dmt_lane`, ten SRAM macros) placed eight times under a top level
(`dmt_top`) that holds the AHB-Lite registers, a shared tap solver and the host stream
distributor. It is built on the ASAP7 kit at a 1.0 GHz core clock.

![Routed lane partition, banks along the back edge and pins on the spine edge](runs/dmt_lane_route.png)

The lane partition after detailed routing, both post-route ECO rounds and fill (run lane-route-n, RTL bc8b069).

## Status

The lane is **signed off**: run signoff-lane-o (`signoff run --release` on commit 9d0c353) says
SIGNOFF PASS dmt_lane. The top is **signed off** too: run signoff-top-t (`signoff run
--release` on commit d8feb6a, the same build as signoff-top-s) says SIGNOFF PASS dmt_top, 31
checks passed, with frozen, antenna and faults having nothing to judge. Flat timing across the
levels fails at SS on this build, so the die is **not released**. The
RTL of the lane is frozen at commit bc8b069 (doc/plan.rst, RTL freeze); the top's RTL changed
once after freeze, at commit 323d24c, to register every converter bit at the die edge. The lane
outline is 220.3 x 157.7 um (34,740 um2, goal at most 34,750) and the die 928.4 x 354.2 um
(328,865 um2, goal at most 329,000).

The top's release run signoff-top-s (commit 02d68c3) passed 30 checks, drc (7,015 s), lvs, ir,
slack, clocks, levels and rebuilt among them, and failed only `record`: its `timed_endpoints`
(16,434) was compared with a stale 15,876, because the record run before it
(signoff-top-s-record) had renewed only the figures of the checks it ran, and `constrained`,
which gives that figure, was not among them. The figure was renewed afterwards (`--record --only
constrained`, run signoff-top-s-record2). The release run was not repeated, since its drc alone
takes two hours, so the top had no SIGNOFF PASS in that session. The next session repeated it
as run signoff-top-t, which passed every check, record included.

This session (commits 1453f58 to the landing):

- Lane: run signoff-lane-n (the main build, pass k's lane through both rounds of the post-route
  ECO) passed 27 checks with setup +1.9 ps and hold +8.1 ps at SS, +8.2 ps at FF, port skew
  33.0 ps, IR drop 0.64%, drc and lvs clean, and failed slack only on its stale pending row.
  Commit 9d0c353 removed the row, and the release run signoff-lane-o passed 30 checks, among
  them rebuilt and record, with frozen, antenna, levels and faults having nothing to judge.
- The second ECO round's markers are gone. New and resized cells are legalised with one free
  site on each side, so that none abuts a kept cell, and the router then finished in six
  iterations with 0 markers, where it had left 17 to 18 shorts in each of the three earlier
  runs. The delay cells are also inserted in name order now, since sorting by the timer's pin
  handles changed their order from run to run (commit 1453f58, runs/lane_route_n.rst).
- Top: trial top-route-r checked the tree with the converter reset stages on the converter
  trees (their clock pin slew now passes) and the ECO's 30 ps setup margin (+19.7 ps extracted).
  The main build's top, top-route-s, on the views of lane-route-n, routed through its ECO to
  +6.7 ps setup at SS and +13.2 ps hold at FF by the flow (runs/top_route_o.rst).
- Both levels' abstract LEF and Liberty views are committed under views/ (`make
  commit-views-lane`, `make commit-views-top`) and compared with the built ones by sign-off's
  `rebuilt` check.
- The top's release run failed only its record comparison, on a figure that its record run had
  left stale (see above); rerunning it is the first step of the next session.
- The own checks ran on this build. Cell mix and the stage margins (requirement 8) pass at both
  levels, and the RC table (requirement 7) and flat timing fail (see below).

What is closed: the specification, the bit-accurate model and its vectors; the exhaustive bank
map proof; the full RTL of both levels with the registered converter interface; both benches and
their coverage and mutants; the lane's sign-off; every check of the top's sign-off but the record comparison; `make` by content (runs/make_content_j.rst); the hand-off package rule (`make
handoff`, doc/handoff.rst).

What is open, in order of weight:

- Flat timing across the levels (own checks on top-route-s with lane-route-n) fails at SS:
  setup -48.7 ps on 50 tap-bus endpoints into lanes 0 and 4 (-25.4 ps into lanes 3 and 7), and
  the lanes' registers stand 63.8 to 68.7 ps before the top's by their means, against the 30 ps
  window. At FF they stand 20.1 to 24.0 ps before, inside it. Two causes were found. The top's
  tree balances its groups on the lane view's `max_clock_tree_path`, the latest lane register,
  not on the lanes' mean. The lane's timing model has scalar arcs, so the top's sign-off cannot
  see that a 123.5 ps slew at `tap_wdata` makes the lane's first hold cell 100 ps slower. Hold
  fails by 20.7 ps at SS and 9.4 ps at FF on about 60 top endpoints, because flat timing takes
  the port budgets' reference register at the mean of every register, the lanes' 118,000
  included. The fixes (balance on the mean, a slew limit at the lanes' inputs in the top's SDC
  or views with slew tables, and a reference among the top's own registers in flat timing) are
  for the next pass. Review finding 17 in doc/design_review.rst has the figures.
- This build is not the clean build of issue 12. Round 1 of the lane ECO ran with the script
  before commit 1453f58 and was kept with `make -o`, so `make` on this build folder would redo
  it and everything after it, and the sign-off ran as separate commands, not inside one `make
  signoff`.
- The RC table misses requirement 7 at both levels: lane 82.91% of 15,145 nets above 5 fF within
  10% of extraction and 63 of the worst 1,000 endpoints more than 20 ps off; top 59.86% of 8,466
  nets and 490 endpoints. The attempts and their limit (a single capacitance per layer where
  coupling varies threefold, and the estimator's wire from each pin to its gcell) are in
  runs/rc_breakdown_i.rst; no new attempt was made this session.
- The adc input budget loses about 65 ps at SS to the derates on the reference register's late
  and the cluster's early clock path, which the plan's budgets do not show.
- CI took 2,283 s at the last landing, against its 20-minute aim.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock at SS, lane | 1.0 GHz, placed WNS within -50 ps | sign-off +1.9 ps setup at SS (+103.3 at TT, +149.1 at FF), SIGNOFF PASS under `--release`; pass k's stages: -4.7 ps placed, -10.1 ps after the tree, -16.2 ps at global route, -42.7 ps routed before the ECO | signoff-lane-o (9d0c353, build lane-route-n: 3dcd816 to ECO round 1, 1453f58 round 2) |
| core clock at SS, top's own paths | 1.0 GHz, placed WNS within -50 ps | sign-off +6.7 ps at SS on the tap bus into lane 4 (with the lane's timing model); +51.4 ps placed, -11.5 ps after the tree, -11.6 ps at global route, -40.4 ps routed before the ECO; flat timing across the levels -48.7 ps (see below) | signoff-top-s-record and signoff-top-s (02d68c3, build top-route-s), own checks of that build |
| hold at FF | no violation | lane +8.2 ps at FF and +8.1 ps at SS, both modes; top +13.5 ps at FF and +40.5 ps at SS, both modes | signoff-lane-o, signoff-top-s |
| fabric clock | 250 MHz, asynchronous | crossings bounded by max-delay and passing in sign-off | signoff-top-s |
| scan shift | 100 MHz | shift timing passes in both levels' sign-off (shift mode); shift simulation through every chain of the routed lane and top last run in pass h | signoff-lane-o, signoff-top-s, scan-four-state-g |
| SLVT share | at most 25% of cells | lane 3.48% (4,352 of 125,063 cells); top 0.48% (142 of 29,656); die 3.39% of 1,030,160 cells | own checks of lane-route-n and top-route-s |
| starting utilization | 54% | lane 54.4% after placement (taps and macros counted, pass k), 58.1% routed | lane-route-k, lane-route-n |
| lane cells | about 102,000 planned (corrected at the first synthesis from 28,000), 204,000 at most synthesized without buffers and ties | 101,798 synthesized without buffers and ties (113,066 with them), 125,063 routed; the size check passes | signoff-lane-o, RTL bc8b069 |
| top cells | 15,000 planned, 45,000 at most synthesized | 20,451 synthesized, 26,489 placed, 29,656 routed | signoff-top-s, top-route-s |
| lane outline and die | at most 34,750 um2 and 329,000 um2 (the frozen outline) | lane 220.3 x 157.7 um, 34,740 um2; die 928.4 x 354.2 um, 328,865 um2; both goals pass | signoff-lane-o, signoff-top-s |
| symbol period | at most 1,600 cycles | `symbol_cycles` 1,600, `busy_cycles` 1,558 (lane) and 1,564 (top) | signoff-lane-o, signoff-top-s |
| schedule at every receive offset | fits 1,600 cycles | cycle model: 0 of 100 offsets fail for 240 + 12, 120 + 120 + 12 and 21 x 12 | model/schedule.py, bc8b069 |
| mutants | 85% of 30 drawn, 70% of 20 control | both levels pass the command's mutant check | signoff-lane-o, signoff-top-s |
| coverage | 90% of lines and branches | both levels pass the command's coverage check | signoff-lane-o, signoff-top-s |
| clock trees | skew within the port-register window (30 ps between the levels) | lane: insertion 342.5 ps at SS and 198.4 ps at FF, register arrivals spread over 111.2 ps at SS, port skew 33.0 ps, clocks check passes; top: `clk` from the north pin to the top's registers 684.1 ps at SS and 407.0 ps at FF, lane pins within 4.4 ps at SS and 3.5 ps at FF, clocks check passes; by the flow (lane view's latest register) the lanes' registers stand 25.9 to 30.3 ps before the top's at SS and 11.3 to 14.8 ps after at FF, by flat timing 63.8 to 68.7 ps before at SS (the window is missed) | signoff-lane-o, signoff-top-s, top-route-s, own checks of top-route-s |
| routing | no overflow, no DRC | lane and top 0 router markers; lane drc and lvs pass; top drc and lvs pass | signoff-lane-o, signoff-top-s |
| static IR drop | 0.75% lane, 1.75% top | lane 0.64% (4.48 mV, 112.1 mW in the workload); top 0.73% VDD and 0.76% VSS with the lanes counted (902.8 mW for the die) | signoff-lane-o, signoff-top-s |
| RC estimate against extraction | 95% of nets within 10%, worst 1,000 endpoints within 20 ps | lane 82.91% of 15,145 nets, 63 endpoints beyond 20 ps (worst 47.2 ps); top 59.86% of 8,466 nets, 490 beyond 20 ps (worst 87.1 ps); missed, see the open items | own checks of lane-route-n and top-route-s |
| stage margins | no endpoint that met its margin after CTS or global route fails sign-off | met at both levels (no endpoint fails sign-off timing in the own check's timer) | own checks of lane-route-n and top-route-s |
| flat timing across the levels | the levels' own results hold when timed together | fails at SS: setup -48.7 ps on 50 tap-bus endpoints into lanes 0, 3, 4 and 7, hold -20.7 ps on 62 top endpoints; FF: see the open items | own checks of top-route-s on lane-route-n |

## Building

| Command | What it does |
| --- | --- |
| `make` | technology set-up, synthesis, the placed databases of both levels and their floorplan checks, from committed files |
| `make early-lane early-top` | early sign-off of each level's constraints and taps |
| `.ci/run` | the test command: installs what it uses, then runs the checks of every landing |
| `make cts route final views` | clock trees, routing, fill, extraction, GDS and hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC) of both levels |
| `make signoff` | every level to GDS and views, then the sign-off command on both and the own checks; its whole run from a clean checkout is runs/make_signoff_h.rst |
| `make handoff HANDOFF_RUN=run` | the hand-off package of both levels with its manifest of sizes and checksums (doc/handoff.rst); the post-route ECO of both levels is on by default (`LANE_ECO=2`: two rounds; `TOP_ECO=0` leaves out the top's) |
| `tb/run.sh dmt_lane`, `tb/run.sh dmt_top` | the benches, as the sign-off command runs them |
| `tests/four_state/run.sh`, `tests/four_state/netlist.sh`, `tests/scan_shift/run.sh` | the four-state reset check on RTL and on netlists, and the scan shift simulation through every chain of a netlist or database |
| `scripts/run_own_checks.sh lane\|top\|selftest` | flat timing, cell mix, the RC fit and the margin check after sign-off |

Results go to `build/`, which may be a link to a scratch disk.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts
as signed off.

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | the specification, floorplan, clocking and derived budgets |
| doc/transform.rst | transforms, twiddles and the bank map, bit for bit |
| doc/interface.rst | ports and registers of both levels |
| doc/design_review.rst | faults found in the plan and the tests that cover them |
| runs/ | the table of runs and a record of each run that decided something |
