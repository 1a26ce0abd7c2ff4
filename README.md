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

The design is **not signed off**. The RTL of the lane is frozen at commit bc8b069 (doc/plan.rst,
RTL freeze); the top's RTL changed once after freeze, at commit 323d24c, to register every
converter bit at the die edge, with the converter misses of three top sign-off runs as its
reason. The lane outline is 220.3 x 157.7 um (34,740 um2 in sign-off, goal at most 34,750) and
the die 928.4 x 354.2 um (328,864 um2 in the top's DEF, goal at most 329,000).

Pass k is the first clean build on a new machine: `make` ran from an empty build folder, and
the lane went from synthesis to GDS and views in it (runs/lane_route_k.rst).

This session (commits 1453f58 to the landing):

- Lane: **sign-off passes every check that it judges**. Run signoff-lane-n (the main build, pass
  k's lane through both rounds of the post-route ECO) passed 27 checks with setup +1.9 ps and
  hold +8.1 ps at SS, +8.2 ps at FF, port skew 33.0 ps, IR drop 0.64% and drc and lvs clean; slack
  failed there only on its stale pending row, which commit 9d0c353 removes. **The lane's release
  run on that commit, signoff-lane-o (`signoff run --release`), says SIGNOFF PASS dmt_lane**: 30
  checks passed, among them rebuilt and record, and frozen, antenna, levels and faults had nothing
  to judge.
- The second ECO round's markers are gone: new and resized cells are now legalised with one
  free site on each side, so that none abuts a kept cell, and the router then finished in six
  iterations with 0 markers where it had left 17 to 18 shorts in each of the three earlier runs. The delay
  cells are now placed in name order, since sorting by the timer's pin handles changed their
  order from run to run (commit 1453f58, runs/lane_route_n.rst).
- The lane's abstract LEF and Liberty views are committed under views/ (`make
  commit-views-lane`) and compared with the built ones by sign-off's `rebuilt` check.
- Round 1 of the lane ECO in this build ran with the script before commit 1453f58 and was kept
  with `make -o`, so `make` on this build folder would redo it and all that follows: this build
  is not the clean build of issue 12.
- Top: trial top-route-r (trial q's placement, the tree of commit 5094c11 with the converter
  reset stages in the converter groups, the post-route ECO with its 30 ps setup margin, views of
  run lane-route-l) routed to +19.7 ps setup at SS and +14.6 ps hold at FF by the flow's
  extraction, from -32.1 ps before the ECO. The main build's top was being built on the new lane
  views at the time of writing.

Every miss stands in `signoff/pending` with its figure and run.

What is closed: the specification, the bit-accurate model and its vectors; the exhaustive bank
map proof; the full RTL of both levels with the registered converter interface; both benches
(lane 9 of 9, top 8 of 8 with run ``converter_reset`` for review finding 14), and the top's
``training_loopback`` and ``tonemaps_loopback`` runs, which now wait for every lane's frame T+3
(commit a85f781); coverage and mutants of both levels; the scan shift simulation and the
four-state check of both levels' routed netlists (pass h, run scan-four-state-g); drc, lvs and
the static IR drop of the lane in run signoff-lane-k; `make` by content (runs/make_content_j.rst);
the hand-off package rule (`make handoff`, doc/handoff.rst), tried on pass i's build.

What is open, in order of weight:

- Lane setup and hold: the last sign-off is run signoff-lane-l (setup -11.1 ps at SS on 3
  endpoints, hold -3.2 ps at SS on ``tx_data[27]``). The second ECO round that should close them
  routes with markers beside its new hold cells; its full-reroute fallback moves timing by 30 to
  40 ps from the repair's estimate, as the first round does. The tree's register clocks spread
  110 ps routed, which is what the ECO has to make up.
- Top setup: -12.1 ps at SS on the tap bus into lanes 4 and 0 (run signoff-top-qe); the ECO's
  setup margin is now 30 ps, not yet run. The adc inputs met setup after the ECO (+9.9 ps), with
  about 65 ps of their budget at SS taken by the derates on the reference register's and the
  cluster's clock paths, which share no credited reconvergence.
- Top clocks: two core reset registers at 136.4 ps clock pin slew at TT (run signoff-top-qe);
  the fix (commit 5094c11) has not been through a tree stage.
- Top power and IR with the lanes' power: last measured in pass h; run signoff-top-qe counted
  the lanes at 0 W (see above).
- Flat timing across the levels was not run this session; the offsets between the levels by the
  flow's extraction are 22 to 27 ps at SS and 12 to 15 ps at FF (trials o and q), inside the
  30 ps window.
- The RC table misses requirement 7: 83.2% of the lane's nets above 5 fF within 10% of
  extraction in pass k (80.1% in pass i), with 94 of the worst 1,000 endpoints more than 20 ps
  off (271 in pass i). Not measured again this session.
- The stage margin table (flow/margins.tcl) is fitted on pass i. On pass k, its first
  independent measure, 2 lane endpoints met the global-route setup margin of 35 ps and fail
  sign-off by 1.5 and 0.2 ps, so requirement 8 is not met. Not measured again this session.
- Release 1.0 (one `make signoff` from a clean checkout with SIGNOFF PASS on both levels and the
  hand-off package from it) is not reached.
- CI took 3,532 s at an earlier landing against its 20-minute aim.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock at SS, lane | 1.0 GHz, placed WNS within -50 ps | trial l (post-route ECO on pass k): sign-off -11.1 ps on 3 endpoints; pass k (clean build): -4.7 ps placed, -10.1 ps after the tree, -16.2 ps at global route, sign-off -42.7 ps on 68 endpoints (clock spread between units) | signoff-lane-l (08dc7cc ECO on pass k), signoff-lane-k (a85f781 built, b70c155 tree, 073f9c4 global route) |
| core clock at SS, top's own paths | 1.0 GHz, placed WNS within -50 ps | trial qe (trial q through the top ECO): sign-off -12.1 ps on 2 tap-bus endpoints; trial q before the ECO -38.7 ps (adc inputs, flow extraction); trial o -57.5 ps (two HB4 hold cells on a shared path) | signoff-top-qe (b2df40d ECO on top-route-q, 3dcd816), top-route-o (c603b14) |
| hold at FF | no violation | lane trial l sign-off: FF passes in both modes, -3.2 ps at SS on tx_data[27] (pass k: -8.5 ps at FF, -13.4 ps at FF in shift mode); top trial qe sign-off: hold passes at SS, TT and FF in both modes (+17.9 ps at FF) | signoff-lane-l, signoff-top-qe |
| fabric clock | 250 MHz, asynchronous | crossings bounded by max-delay, timed in the top placement | top-place-c, bc8b069 |
| scan shift | 100 MHz | shift simulation through the 4 chains of the routed lane and the 34 chains of the routed top, each failing on its cut chain; shift timing in sign-off | scan-four-state-g |
| SLVT share | at most 25% of cells | lane 3.42% (pass k); top 1.29%, die 2.30% of 1,008,533 cells (pass h) | own checks of signoff-lane-k, make-signoff-h |
| starting utilization | 54% | lane 54.4% after placement (taps and macros counted), 58.0% routed (pass k) | lane-route-k |
| lane cells | about 102,000 planned (corrected at the first synthesis from 28,000), 204,000 at most synthesized without buffers and ties | 101,798 synthesized without buffers and ties (113,066 with them), 114,087 placed, 124,635 routed; the size check passes | signoff-lane-k, RTL bc8b069 |
| top cells | 15,000 planned, 45,000 at most synthesized | 19,898 synthesized, 25,712 placed, 28,649 routed | top-route-i (5cb2847), RTL bc8b069 |
| lane outline and die | at most 34,750 um2 and 329,000 um2 (the frozen outline) | lane 220.3 x 157.7 um (its LEF), 34,740 um2 in sign-off (goals pass); die 928.4 x 354.2 um, 328,864 um2 in the top's DEF | signoff-lane-j, top-route-i |
| symbol period | at most 1,600 cycles | `symbol_cycles` 1,600, `busy_cycles` 1,558 (lane) and 1,564 (top); every run passes | bench-c, bc8b069 |
| schedule at every receive offset | fits 1,600 cycles | cycle model: 0 of 100 offsets fail for 240 + 12, 120 + 120 + 12 and 21 x 12 | model/schedule.py, bc8b069 |
| mutants | 85% of 30 drawn, 70% of 20 control | lane 29 of 30 (one survivor proved equivalent) and 20 of 20; top 26 of 30 and 17 of 20 | make-signoff-h |
| coverage | 90% of lines and branches | lane and top pass the command's coverage check | lane-signoff-g, top-signoff-g |
| clock trees | skew within the port-register window | lane trial l: insertion 342.7 ps at SS and 198.3 ps at FF, arrivals spread over 109.2 ps at SS, clocks check passes in sign-off; top trial o (flow extraction): lane pins within 7.2 ps at SS and 6.2 ps at FF, lanes' registers 19.9 to 27.1 ps before the top's at SS and 11.2 to 17.5 ps after at FF, against the 30 ps window; trial n: two core reset registers at 126.3 ps clock pin slew and port skew 51.3 ps at TT; trials o and qe: port skew passes, the same two registers at 108.8 and 136.4 ps clock pin slew at TT; trial q (flow extraction): lane pins within 4.5 ps at SS, lanes' registers 22.4 to 26.9 ps before the top's at SS and 11.7 to 14.9 ps after at FF; flat timing not run | signoff-lane-l, top-route-o, signoff-top-n, signoff-top-o-clk, signoff-top-qe, top-route-q |
| routing | no overflow, no DRC | lane trial l (ECO, full reroute): 0 router markers, drc and lvs pass in sign-off; lane pass k: 0 markers; top trials n, o, q and qe: 0 markers, lvs passes on qe | signoff-lane-l, signoff-lane-k, top-route-n, top-route-o, signoff-top-qe |
| static IR drop | 0.75% lane, 1.75% top | lane 0.64% (4.48 mV, 112.0 mW in the workload, pass k); top trial qe 0.666% VDD and 0.663% VSS with the lanes counted at 0 W (6.3 mW, the top's own cells; no lane run stood under build/signoff); die in pass h: 0.596% VDD and 0.834% VSS at 901.1 mW | signoff-lane-k, signoff-top-qe, make-signoff-h |
| RC estimate against extraction | 95% of nets within 10%, worst 1,000 endpoints within 20 ps | lane pass k, first independent measure of the table of commit 0b06250: 83.2% of 15,119 nets, 94 endpoints beyond 20 ps (worst 50.5 ps); pass i: lane 80.1% and 271, top 59.0% and 551 | own checks of signoff-lane-k, signoff-i |
| stage margins | no endpoint that met its margin after CTS or global route fails sign-off | lane pass k with the table fitted on pass i: 2 endpoints met the global-route setup margin of 35 ps and fail sign-off by 1.5 and 0.2 ps | own checks of signoff-lane-k (413d8ad table) |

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
