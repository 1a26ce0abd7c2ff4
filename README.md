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

The lane partition after detailed routing, both post-route ECO rounds, the clock-sink stage and fill (run lane-route-w, RTL 14bfaed, final database).

## Status

Commit 14bfaed changes the lane's sequencer: at a tone-map commit the receive subset list now
stays with every frame closed before the switch (chains running or still to start, and a
decision pending at a dropped frame's boundary), the commit stays busy until the new receive
list is in, and a dropped frame no longer reloads a receive chain's deadline. Bench run
`offset_after_boundary` holds three cases that fail on the RTL before it (a commit and an
RX_OFFSET write that put the receive switch on a dropped frame's boundary three samples after the
last whole one, the same with the full 120 + 120 + 12 map, and a second commit right behind the
first). Both benches pass, and sign-off's bench, coverage and mutants checks pass at both levels
on this RTL (runs with `--only`, see the targets). The deadline part has no bench run that fails
before it: a probe with the earlier frame still in its demap 57 cycles after the dropped
boundary got its packet right on both RTLs.

**Layout of this RTL.** The lane is the layout of run lane-route-w (runs/lane_route_w.rst),
which needed these flow changes to reach the end:

- Commits 6369584 and abc5c19: the global route stopped in the router (GRT-0183), and the
  detailed route left a short to a bank.
- Commit 5fcea4c, ECO round 2. An ECO round that stops on a pin without an access point now
  runs again in a new session. Calling the router again in the session that had stopped left
  460 markers, which no iteration removed. Round 2 also splits the wires of nets that
  extraction finds over the slew limit, moves the new buffers out of the bank row, and gives a
  net still over a buffer beside its driver.

Run lane-route-x (runs/lane_route_x.rst) built that lane again from an empty folder at commit
9ae136b: every stage gave lane-route-w's figures, and its seven views equal the committed ones
byte for byte. The top is run top-route-x (runs/top_route_x.rst), laid out from synthesis on
those views: setup +20.1 ps at SS and hold +15.3 ps at FF in the flow's extraction after ECO
round 1, 0 router markers. Its views are committed at a2de6df. No ECO script or metal patch
outside the flow's stages was used on either level.

**Both levels are signed off on this RTL** (SIGNOFF PASS at both):

- Lane: run signoff-lane-x (`signoff run --release`, commit a2de6df, on lane-route-x) said
  SIGNOFF PASS dmt_lane with 30 checks passed, every figure equal to signoff-lane-w's on
  lane-route-w: setup +1.4 ps at SS, hold +8.8 ps at FF, IR drop 0.64%, 111.6 mW. The scan
  shift simulation of its netlist passes through all four chains, and the four-state reset
  check passes.
- Top: run signoff-top-x (`signoff run --release`, commit 1a9fe48, on top-route-x and
  lane-route-x) said SIGNOFF PASS dmt_top with 31 checks passed: setup +23.0 ps at SS, hold
  +19.5 ps at FF, IR drop 0.82%, 899.1 mW for the die, drc on 670 windows and lvs pass, macros
  and levels pass. The scan shift simulation of its netlist passes through all 34 chains, and
  the four-state reset check passes. Flat timing of the two builds is met at SS and FF (own
  checks, see the targets). Run signoff-top-w had failed `macros` on top-eco-w, whose floorplan
  to route was kept from the top before on lane-route-v's abstract (runs/top_eco_w.rst);
  top-route-x replaces that build.

The last sign-off of both levels, on the RTL before
this change (commits 48a07b2 and 6a26661), was:

- Lane: run lane-route-v (runs/lane_route_v.rst). Run signoff-lane-v2 (`signoff run --release`,
  commit 4f054e6) said SIGNOFF PASS dmt_lane with 30 checks passed: setup +15.8 ps at SS, hold
  +5.3 ps at FF, IR drop 0.64%, 111.9 mW.
- Top: run top-route-v (runs/top_route_v.rst), with its post-route ECO round 1 as the final
  database (`TOP_ECO=1`, the default). Run signoff-top-v2 (`signoff run --release`, commit
  b6a93a1, after the lane's run) said SIGNOFF PASS dmt_top with 31 checks passed: setup
  +10.3 ps at SS, hold +18.0 ps at FF, IR drop 0.85%, 901.5 mW for the die, drc on 670 windows
  and lvs pass.
- The scan shift simulation, the four-state reset check and the own checks passed or missed as
  the targets give, on that build.

The lane outline is 220.3 x 157.7 um (34,740 um2, goal at most 34,750) and the die 928.4 x
354.2 um (328,865 um2, goal at most 329,000).

What is open, in order of weight:

- The lane's global-route stage repairs slew on placement wires, to keep clear of the router's
  stop (GRT-0183). Extraction of lane-route-w then found 848 pins over the slew limit at SS,
  against 25 in lane-route-v. The ECO rounds repair them now, and round 2 has to split long
  extracted wires to do it. A repair on the guides that the router survives has not been
  found. The lane's final setup (+1.4 ps at SS in the flow's extraction) leaves little room.
- Every run of the lane's ECO round 2 stops once on the same scan flop's SE pin
  (DRT-1231) and runs again in a new session, which repeats about 10 minutes of repairs.
- Release 1.0 and one clean `make signoff`: lane-route-x and top-route-x ran every stage from
  an empty folder, but the top's stages read the lane's committed views from a folder of their
  own (`LANE_DIR` and `make -o`, runs/top_route_x.rst) while the lane was built again, and the
  sign-off runs and own checks were separate commands.
- The RC table misses requirement 7: lane 81.43% of 14,624 nets above 5 fF within 10% of
  extraction and 194 of the worst 1,000 setup endpoints more than 20 ps off (worst 42.1 ps),
  own checks of signoff-lane-x; top 62.91% of 8,162 nets and 516 endpoints beyond 20 ps (worst
  68.6 ps), own checks on the folder of signoff-top-x-try. Only table fits have been tried
  (runs/rc_breakdown_i.rst); global-route layer settings matched to detailed route and coupling
  by layer were not.
- The stage margin table is the one the stages repair to (flow/margins.tcl), and the own check
  `margin_table` compares it with the margins that a build's losses call for. On lane-route-x
  and top-route-x every stage is above the table (lane tree setup 85 ps against 15 ps, top tree
  setup 135 ps against 0, see the targets): a miss. The stages cannot repair to such margins, since they are the largest loss of
  the worst 1,000 endpoints.
- Mutant survivors that no short test reaches: five at the top in the draw on this RTL (0, 19,
  20, 93 and 101 of run signoff-top-w-src; 0, 19, 20, 93 and 100 of signoff-top-v2's draw were
  the same mutants) are redundant logic or change only internal timing that the interface
  leaves free, and the lane's 27 is equivalent (tests/equivalent_mutants/run.sh). The reasons
  are in runs/top_route_v.rst. The redundant logic itself (the demapper's `idle`, the `!done`
  term of `cross_start`, the reset of `loader_receive`, chain 1's branch of `map_pick`) was left
  in, since the change sets allowed no other RTL change.
- The deadline part of commit 14bfaed (a dropped frame sets no receive deadline) has no bench
  run that fails before it.
- The top bench takes 40.8 to 44.4 s for its 11 runs on this machine under load (about 9 of 15
  cores busy), against the 40 s that the sign-off command allows; sign-off's bench check passed
  in both release runs, but `tb/run.sh dmt_top` fails on the time under such load.
- The adc input budget loses about 65 ps at SS to the derates on the reference register's late
  and the cluster's early clock path, which the plan's budgets do not show.
- CI took 2,738 s at the last landing, against its 20-minute aim.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock at SS, lane | 1.0 GHz, placed WNS within -50 ps | RTL of 14bfaed: sign-off +1.4 ps setup at SS (+105.3 at TT, +155.8 at FF), SIGNOFF PASS under `--release`; stages: -4.7 ps placed, +0.3 ps after the tree, +55.5 ps at global route (the stage's own figure, not checked again), -22.7 ps routed, -23.1 ps after ECO round 1, +1.4 ps after round 2 and the clock-sink stage | signoff-lane-x (a2de6df, build lane-route-x; signoff-lane-w on lane-route-w gave the same figures) |
| core clock at SS, top's own paths | 1.0 GHz, placed WNS within -50 ps | RTL of 14bfaed: sign-off +23.0 ps at SS (+123.5 at TT, +169.3 at FF), SIGNOFF PASS under `--release`; flow figures: -25.7 ps placed, -10.4 ps after the tree, -47.1 ps at global route (the tap bus from the tap solver to lane 0), -56.2 ps routed (77 endpoints), +20.1 ps after ECO round 1, the final database | signoff-top-x (1a9fe48, build top-route-x) |
| hold at FF | no violation | lane (RTL of 14bfaed) +8.8 ps at FF and +18.6 ps at SS, both modes; top +19.5 ps at FF and +41.6 ps at SS, both modes; flat timing +26.9 ps at SS and +9.6 ps at FF (inside lane 0), +10.5 ps from the top into a lane and +19.5 ps in the top at FF | signoff-lane-x, signoff-top-x, own checks on the folders of signoff-lane-x and signoff-top-x-try |
| fabric clock | 250 MHz, asynchronous | crossings pass at both levels, the top's with the host-stream gate flop's entry (listed, not verified) | signoff-lane-x, signoff-top-x |
| scan shift | 100 MHz | shift-mode timing passes at both levels; the shift simulation passes through the 4 chains of the lane (3,681 flops each) and the 34 chains of the top, on the final netlists of lane-route-x and top-route-x | signoff-lane-x, signoff-top-x, tests/scan_shift |
| SLVT share | at most 25% of cells | lane of 14bfaed 3.24% (4,021 of 124,165 cells); top of top-route-x 1.53% (475 of 31,126 cells), die 3.19% (32,643 of 1,024,446 cells); the own check passes at both | own checks of signoff-lane-x and on signoff-top-x-try's folder |
| starting utilization | 54% | RTL of 14bfaed: lane 57.7% routed; lane-route-v 54.3% after placement (taps and macros counted), 57.8% routed | signoff-lane-x (the same as signoff-lane-w), lane-route-v |
| lane cells | about 102,000 planned (corrected at the first synthesis from 28,000), 204,000 at most synthesized without buffers and ties | RTL of 14bfaed: 101,630 synthesized without buffers and ties (112,883 with them), 124,165 routed, the size check passes | signoff-lane-x (the same as signoff-lane-w) |
| top cells | 15,000 planned, 45,000 at most synthesized | 18,976 synthesized without buffers and ties (20,358 with them), 27,889 placed, 31,126 routed | top-route-x |
| lane outline and die | at most 34,750 um2 and 329,000 um2 (the frozen outline) | lane 220.3 x 157.7 um, 34,740 um2; die 928.4 x 354.2 um, 328,865 um2; both goal checks pass | signoff-lane-x, signoff-top-x |
| symbol period | at most 1,600 cycles | RTL of 14bfaed: `symbol_cycles` 1,600, `busy_cycles` 1,558 (lane) and 1,564 (top) | signoff-lane-w-src, signoff-top-w-src |
| schedule at every receive offset | fits 1,600 cycles | cycle model: 0 of 100 offsets fail for 240 + 12, 120 + 120 + 12 and 21 x 12 | model/schedule.py, bc8b069 |
| mutants | 85% of 30 drawn, 70% of 20 control | RTL of 14bfaed: lane 96.7% and 100% of control (survivor 27 is equivalent); top 90.0% and 90.0% of control (five survivors that no short test reaches, see the open items) | signoff-lane-w-src and signoff-top-w-src (`--only bench,coverage,mutants`, commits 14bfaed and 1d2b9c1) |
| coverage | 90% of lines and branches | RTL of 14bfaed: lane 99.8% of lines and 99.0% of branches; top 97.7% and 96.0% | signoff-lane-w-src, signoff-top-w-src |
| clock trees | skew within the port-register window (30 ps between the levels) | lane of 14bfaed: latency 316.3 ps, register skew 92.8 ps, port skew 13.7 ps, clock slew 40.3 ps, clocks check passes; top of top-route-x: `clk` to the top's registers 588.7 ps at SS and 355.4 ps at FF, lane pins within 11.1 ps at SS and 8.4 ps at FF (plan 5 ps), clocks check passes (latency 588.7 ps, register skew 90.2 ps, port skew 42.4 ps, clock slew 43.9 ps); flat timing puts the lanes' registers -1.5 to +10.3 ps from the top's at SS and +9.8 to +18.5 ps at FF (window 30 ps) | signoff-lane-x, signoff-top-x, flow figures of top-route-x, own checks on signoff-top-x-try's folder |
| routing | no overflow, no DRC | 0 router markers at both levels; drc (lane 74 of 368 windows, top 670 of 3,348, as the command draws them) and lvs pass at both | signoff-lane-x, signoff-top-x |
| static IR drop | 0.75% lane, 1.75% top | with supply bumps of 16 um at 25.6 um pitch: lane of 14bfaed 0.64% (4.48 mV, 111.6 mW in the workload); top of top-route-x 0.82% (5.75 mV, 899.1 mW for the die with each lane's own power) | signoff-lane-x, signoff-top-x |
| RC estimate against extraction | 95% of nets within 10%, worst 1,000 endpoints within 20 ps | lane of 14bfaed 81.43% of 14,624 nets, 194 endpoints beyond 20 ps (worst 42.1 ps); top of top-route-x 62.91% of 8,162 nets, 516 beyond 20 ps (worst 68.6 ps); missed, see the open items | own checks of signoff-lane-x and of signoff-top-x-try's folder |
| stage margins | no endpoint that met its margin after CTS or global route fails sign-off | met at both levels (no endpoint fails sign-off). The margins that the losses call for exceed the table at every stage, a miss: lane of 14bfaed tree 85 ps setup and 30 ps hold against 15 and 12, global route 60 and 35 against 10 and 12, detailed route 60 and 35 against the ECO's 20 and 10, placement 140 and 60 against 0; top of top-route-x tree 135 and 30 against 0 and 20, global route 115 and 30 against 0 and 15, route 115 and 30 against 30 and 20, placement 315 and 40 against 0 | own checks of signoff-lane-x and of signoff-top-x-try's folder (margins, margin_table) |
| flat timing across the levels | the levels' own results hold when timed together | lane-route-x in top-route-x, met at SS and FF (func): setup +1.4 ps at worst at SS (inside a lane, as its own sign-off), +19.2 ps from the top into a lane, +25.0 ps in the top; hold +26.9 ps at SS and +9.6 ps at FF (inside lane 0), +10.5 ps from the top into a lane and +19.5 ps in the top at FF; the lanes' registers -1.5 to +10.3 ps from the top's at SS and +9.8 to +18.5 ps at FF | own checks flat_func_slow and flat_func_fast on the folders of signoff-lane-x and signoff-top-x-try |

## Building

| Command | What it does |
| --- | --- |
| `make` | technology set-up, synthesis, the placed databases of both levels and their floorplan checks, from committed files |
| `make early-lane early-top` | early sign-off of each level's constraints and taps |
| `.ci/run` | the test command: installs what it uses, then runs the checks of every landing |
| `make cts route final views` | clock trees, routing, fill, extraction, GDS and hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC) of both levels |
| `make signoff` | every level to GDS and views, then the sign-off command on both and the own checks; its whole run from a clean checkout is runs/make_signoff_h.rst |
| `make handoff HANDOFF_RUN=run` | the hand-off package of both levels with its manifest of sizes and checksums (doc/handoff.rst); the post-route ECO is on by default, two rounds for the lane (`LANE_ECO=2`) and one for the top (`TOP_ECO=1`, whose second round did not converge in run top-route-v); `1` stops after the first round, `0` leaves it out |
| `tb/run.sh dmt_lane`, `tb/run.sh dmt_top` | the benches, as the sign-off command runs them |
| `tests/four_state/run.sh`, `tests/four_state/netlist.sh`, `tests/scan_shift/run.sh` | the four-state reset check on RTL and on netlists, and the scan shift simulation through every chain of a netlist or database |
| `scripts/run_own_checks.sh lane\|top\|selftest` | flat timing, cell mix, the RC fit and the margin check after sign-off |
| `tests/equivalent_mutants/run.sh` | the exhaustive sweep that shows the lane's surviving mutant 27 to be equivalent (`--bit 16` must fail) |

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
