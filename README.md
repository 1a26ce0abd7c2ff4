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

Both levels are **signed off on one build**, and flat timing across them passes:

- Lane: run signoff-lane-u (`signoff run --release` on commit e18b1cd) says SIGNOFF PASS
  dmt_lane, 30 checks passed (frozen, antenna, levels and faults have nothing to judge). The
  database is run lane-route-n's; its views were written again this session.
- Top: run signoff-top-u (`signoff run --release` on commit da5b2eb, build top-route-u) says
  SIGNOFF PASS dmt_top, 31 checks passed (frozen, antenna and faults have nothing to judge):
  setup +15.5 ps at SS, hold +20.0 ps at FF, drc (5,511 s) and lvs clean, IR 0.78% VDD and
  0.87% VSS, record compared with the figures of the record run signoff-top-u-record.
- Flat timing of both levels together (own checks of the same build) passes at SS and at FF:
  setup +1.9 ps and hold +8.2 ps at worst (inside a lane, as the lane's own sign-off), +14.5 ps
  setup and +18.5 ps hold from the top into the lanes, and the lanes' registers +4.5 to
  +17.3 ps (SS) and +15.7 to +24.7 ps (FF) after the top's, inside the 30 ps window.

The die is **not released as 1.0**: this build is not one `make signoff` from a clean checkout
(the first ECO round of each level was kept from an earlier script, see below), and the RC table
misses requirement 7. The RTL of the lane is frozen at commit bc8b069 (doc/plan.rst, RTL
freeze); the top's RTL changed once after freeze, at commit 323d24c, to register every converter
bit at the die edge. The lane outline is 220.3 x 157.7 um (34,740 um2, goal at most 34,750) and
the die 928.4 x 354.2 um (328,865 um2, goal at most 329,000).

This session (commits 6600870 to the landing):

- The previous build's top passed its repeated release run: signoff-top-t (commit d8feb6a,
  build top-route-s) says SIGNOFF PASS dmt_top, 31 checks passed. That build failed flat timing
  and is replaced by the one above.
- Flat timing was fixed at its three causes (runs/top_route_u.rst, review finding 17). The
  top balances its register groups on the lanes' mean register insertion, which the lane's
  views session now writes beside each Liberty view, instead of the view's latest register
  (51 ps later at SS). The lane's timing views take their setup arcs at a 50 ps input
  transition and carry `max_transition` 50 ps on every data input, so the top's repairs and
  sign-off hold its drive to what the arcs assume (1,675 more buffers at placement). Flat
  timing reads the top's written SDC, whose port budgets name a top register.
- The top's post-route ECO has a second round on the first round's extracted result (commit
  698d85f): round 1 estimated +30.0 ps and routed to -2.4 ps on one tap bus endpoint; round 2
  routed to +15.5 ps setup at SS and +20.0 ps hold at FF, equal to its estimate and to sign-off.
- Own checks of the build: flat timing passes at both corners, the SLVT share passes (die
  3.42%), the stage margins pass (top; the lane's, on the same lane database, passed in the
  previous session), and the RC table fails (top 62.59% of nets within 10%). Their selftest
  passes, with a new case that makes flat timing fail on the written SDC.
- `make handoff` wrote the package of this build (32 files, 1.5 GB, the lane's insertion
  figures added) at commit 379d515; its manifest is views/MANIFEST.
- A clean build (`make -j2 views final` from an empty build folder, commit 451c6c4) was started
  late in the session; it had reached the lane's placement at the landing and is not a result.

What is open, in order of weight:

- The clean build of issue 12. The lane's ECO round 1 ran with the script before commit
  1453f58 and the top's ECO round 1 with the script before commit 698d85f (which only takes its
  file names from the environment), both kept with `make -o`; the top ran at 6 threads where
  make's default is 8; and each sign-off ran as its own command, not inside one `make
  signoff`. A clean `make signoff` redoes both ECOs and everything after them, more than one
  session's time with the sign-off runs, so release 1.0 waits for it.
- The RC table misses requirement 7: lane 82.91% of 15,145 nets above 5 fF within 10% of
  extraction and 63 of the worst 1,000 endpoints more than 20 ps off (own checks of lane-route-n
  in the previous session, same lane database); top 62.59% of 8,393 nets and 443 endpoints
  (worst 78.9 ps, this build). The table fits tried so far (resistance alone, resistance and
  capacitance by least squares, the lane alone; runs/rc_breakdown_i.rst) all miss, limited by
  the estimator's wire from each pin to its gcell and by one capacitance per layer where
  coupling varies threefold. Global-route layer settings matched to detailed route and coupling
  by layer, the issue's other kinds of attempt, were not tried.
- The lane clock pins spread 11.7 ps at SS and 8.3 ps at FF by the flow, past the plan's 5 ps
  share of the window (top-route-s: 4.4 ps); the trunk's routing puts the east half 6 to 8 ps
  ahead. The window is still met in flat timing, at FF by 5.3 ps.
- The tap solver's clock group, most of the top's registers, stays 17.5 ps early on its sum of
  offsets: the balance adds whole delay stages (about 65 ps on the sum) and its trim cells are
  already the slowest LVT buffer. The shift that the balance allows for (9.7 ps at SS, 6.4 ps at
  FF) was measured on top-route-s and used on top-route-u.
- The adc input budget loses about 65 ps at SS to the derates on the reference register's late
  and the cluster's early clock path, which the plan's budgets do not show.
- CI took 2,208 s at the last landing, against its 20-minute aim.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock at SS, lane | 1.0 GHz, placed WNS within -50 ps | sign-off +1.9 ps setup at SS (+103.3 at TT, +149.1 at FF), SIGNOFF PASS under `--release`; pass k's stages: -4.7 ps placed, -10.1 ps after the tree, -16.2 ps at global route, -42.7 ps routed before the ECO | signoff-lane-u (e18b1cd, build lane-route-n: 3dcd816 to ECO round 1, 1453f58 round 2; views of b4ea1c5) |
| core clock at SS, top's own paths | 1.0 GHz, placed WNS within -50 ps | sign-off +15.5 ps at SS (with the lane's timing views), SIGNOFF PASS under `--release`; +34.1 ps placed, -19.4 ps after the tree, -64.4 ps at global route (adc inputs), -74.4 ps routed, -2.4 ps after ECO round 1, +15.5 ps after round 2; flat timing across the levels +14.5 ps from the top into the lanes | signoff-top-u-record and signoff-top-u (da5b2eb, build top-route-u), own checks of that build |
| hold at FF | no violation | lane +8.2 ps at FF and +8.1 ps at SS, both modes; top +20.0 ps at FF; flat timing +8.2 ps at FF (inside a lane), +18.5 ps from the top into the lanes | signoff-lane-u, signoff-top-u-record, own checks of top-route-u |
| fabric clock | 250 MHz, asynchronous | crossings bounded by max-delay and passing in sign-off | signoff-top-u |
| scan shift | 100 MHz | shift timing passes in both levels' sign-off (shift mode); shift simulation through every chain of the routed lane and top last run in pass h | signoff-lane-u, signoff-top-u-record, scan-four-state-g |
| SLVT share | at most 25% of cells | lane 3.48% (4,352 of 125,063 cells); top 1.40% (438 of 31,270); die 3.42% of 1,031,774 cells | own checks of top-route-u (with lane-route-n) |
| starting utilization | 54% | lane 54.4% after placement (taps and macros counted, pass k), 58.1% routed | lane-route-k, lane-route-n |
| lane cells | about 102,000 planned (corrected at the first synthesis from 28,000), 204,000 at most synthesized without buffers and ties | 101,798 synthesized without buffers and ties (113,066 with them), 125,063 routed; the size check passes | signoff-lane-u, RTL bc8b069 |
| top cells | 15,000 planned, 45,000 at most synthesized | 20,451 synthesized, 28,164 placed (1,675 more than top-route-s, for the lane input transition limit), 31,270 routed | signoff-top-u-record, top-route-u |
| lane outline and die | at most 34,750 um2 and 329,000 um2 (the frozen outline) | lane 220.3 x 157.7 um, 34,740 um2; die 928.4 x 354.2 um, 328,865 um2; both goals pass | signoff-lane-u, signoff-top-u-record |
| symbol period | at most 1,600 cycles | `symbol_cycles` 1,600, `busy_cycles` 1,558 (lane) and 1,564 (top) | signoff-lane-u, signoff-top-u |
| schedule at every receive offset | fits 1,600 cycles | cycle model: 0 of 100 offsets fail for 240 + 12, 120 + 120 + 12 and 21 x 12 | model/schedule.py, bc8b069 |
| mutants | 85% of 30 drawn, 70% of 20 control | both levels pass the command's mutant check | signoff-lane-u, signoff-top-u |
| coverage | 90% of lines and branches | both levels pass the command's coverage check | signoff-lane-u, signoff-top-u |
| clock trees | skew within the port-register window (30 ps between the levels) | lane: insertion 342.5 ps at SS and 198.4 ps at FF, register arrivals spread over 111.2 ps at SS, port skew 33.0 ps, clocks check passes; top: `clk` from the north pin to the top's registers 602.3 ps at SS and 361.9 ps at FF, lane pins within 11.7 ps at SS and 8.3 ps at FF (plan 5 ps), clocks check passes; flat timing puts the lanes' registers +4.5 to +17.3 ps after the top's at SS and +15.7 to +24.7 ps at FF (window met) | signoff-lane-u, signoff-top-u, top-route-u, own checks of top-route-u |
| routing | no overflow, no DRC | lane and top 0 router markers; lane drc and lvs pass; top drc and lvs pass | signoff-lane-u, signoff-top-u |
| static IR drop | 0.75% lane, 1.75% top | with supply bumps of 16 um at 25.6 um pitch: lane 0.64% (4.48 mV, 112.1 mW in the workload); top 0.78% VDD (5.43 mV) and 0.87% VSS (6.08 mV) with the lanes counted (902.7 mW for the die) | signoff-lane-u, signoff-top-u |
| RC estimate against extraction | 95% of nets within 10%, worst 1,000 endpoints within 20 ps | lane 82.91% of 15,145 nets, 63 endpoints beyond 20 ps (worst 47.2 ps); top 62.59% of 8,393 nets, 443 beyond 20 ps (worst 78.9 ps); missed, see the open items | own checks of lane-route-n (previous session, same lane database) and of top-route-u |
| stage margins | no endpoint that met its margin after CTS or global route fails sign-off | met at both levels (no endpoint fails sign-off timing in the own check's timer) | own checks of lane-route-n (previous session) and of top-route-u |
| flat timing across the levels | the levels' own results hold when timed together | passes at SS and FF: setup +1.9 ps (in a lane) and +14.5 ps from the top into the lanes at SS; hold +8.2 ps (in a lane) and +18.5 ps into the lanes at FF; no endpoint fails | own checks of top-route-u on lane-route-n (commit 0d94118's build) |

## Building

| Command | What it does |
| --- | --- |
| `make` | technology set-up, synthesis, the placed databases of both levels and their floorplan checks, from committed files |
| `make early-lane early-top` | early sign-off of each level's constraints and taps |
| `.ci/run` | the test command: installs what it uses, then runs the checks of every landing |
| `make cts route final views` | clock trees, routing, fill, extraction, GDS and hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC) of both levels |
| `make signoff` | every level to GDS and views, then the sign-off command on both and the own checks; its whole run from a clean checkout is runs/make_signoff_h.rst |
| `make handoff HANDOFF_RUN=run` | the hand-off package of both levels with its manifest of sizes and checksums (doc/handoff.rst); the post-route ECO of both levels is on by default (`LANE_ECO=2` and `TOP_ECO=2`: two rounds each; `1` stops after the first, `0` leaves it out) |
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
