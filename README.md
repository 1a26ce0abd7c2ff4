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

The lane partition after detailed routing, both post-route ECO rounds, the clock-sink stage and fill (run lane-route-w, RTL 14bfaed, final database, the same layout as lane-route-x).

## Status

**Not signed off.** The RTL of commit 873fc67 mends the transmit fault in which, at some steady
receive offsets, a subset's spread read its last point before the bank held it. No layout of
that RTL has passed a sign-off command yet: its lane (run lane-route-z) misses setup at SS by
17.8 ps after the post-route ECO in its sign-off command's timing check, and neither level of
it has run its sign-off command in full. A `make signoff` from a clean checkout of commit
c8b0865, as reported from two machines, failed on the lane's setup at SS (-17.3 ps), hold at
FF (-0.2 ps) and slew at bank read pins (up to 385.2 ps against 320). The flow now ends the
lane with a stage of threshold swaps: its lane of run lane-route-aa met setup (+3.5 ps at SS)
and hold (+5.1 ps at FF) in the sign-off command's timing groups (run signoff-lane-aa-timing),
and three pins stay over the slew limit (up to 410.1 ps), listed in signoff/pending. That lane
has not had its sign-off command in full, and its views are not committed. The last layouts that did pass are lane-route-x and
top-route-x, on the RTL of commit 14bfaed, which does not hold the mend: each level's sign-off
command gave SIGNOFF PASS on them (runs signoff-lane-x and signoff-top-x), but the own checks
`rc_fit` and `margin_table` miss (signoff/pending), and the levels have not been signed off
from one `make signoff`.

| Level | Layout run | Sign-off run | Result |
| --- | --- | --- | --- |
| `dmt_lane`, RTL 873fc67 | lane-route-z, from an empty folder with the flow of commit 5745d72 (runs/lane_route_z.rst) | signoff-lane-z-timing (`--only timing`, commit ff2fe43): FAIL, setup -17.8 ps at SS (7 endpoints) and 1 slew pin over | to GDS and views; setup -13.0 ps at SS (flow's extraction, tap port inputs to the tap register file behind two ECO hold buffers), hold +1.4 ps at FF; views not committed |
| `dmt_top`, lanes of RTL 873fc67 | top-route-z, from an empty folder at commit a229ad8 on the lane views of lane-route-x (runs/top_route_z.rst) | none | laid out; no sign-off run with the mended lane's views |
| `dmt_lane`, RTL 14bfaed | lane-route-x, from an empty folder at commit 9ae136b (runs/lane_route_x.rst) | signoff-lane-x, `signoff run --release` at commit a2de6df | SIGNOFF PASS, 30 checks |
| `dmt_top`, RTL 14bfaed | top-route-x, from an empty folder at commit 9ae136b on the lane views in views/ (runs/top_route_x.rst) | signoff-top-x, `signoff run --release` at commit 1a9fe48 | SIGNOFF PASS, 31 checks |

On lane-route-x and top-route-x the scan shift simulation passes through every chain and the
four-state reset check passes at both levels. Both layouts come from the flow's stages alone,
with no ECO script or metal patch outside them. The hand-off package of these two runs is
described in views/README.rst and doc/handoff.rst, and the layout figures below are theirs.

What is open, in order of weight:

- The mended RTL is not signed off at either level. The flow's last lane stage now swaps cells
  between threshold flavours on the extracted lane (flow/lane/vt_swap.tcl), which moves no cell
  or wire. In lane-route-aa it took setup from -22.7 to +3.4 ps at SS after ECO round 2 and the
  clock-sink stage, and the sign-off command's timing groups read +3.5 ps setup and +5.1 ps hold
  at FF (run signoff-lane-aa-timing). Three pins stay over the 320 ps slew limit at every corner
  (worst 410.1 ps, a bank write-data flop's D and a bank read inverter's input, which an x1
  read flop drives over a long wire; the write-data pin's driver was not examined). Round 2
  leaves them and a swap does not mend them; they need a placement or buffering repair. The lane has not had its sign-off command in full (runs/lane_route_aa.rst).
  The detailed router gave a different lane in lane-route-aa than in lane-route-z from the same
  global route (-12.2 against -17.7 ps routed), so the misses of one build need not be another's.
  The top of top-route-z was laid out on lane-route-x's views, and the mended
  lane's abstract differs from those in its obstruction rectangles (157.469 um high against
  157.424), so the top is to be laid out, or at least checked, again on the mended lane's
  views before its sign-off (runs/lane_route_z.rst).
- One `make signoff` from a clean checkout has not run on this RTL or on that of 14bfaed (the
  last whole run is runs/make_signoff_h.rst, on an earlier RTL), so the block is not release
  1.0. The levels were built in separate runs, and the top's stages read the lane's committed
  views from a folder of their own (`LANE_DIR` and `make -o`, runs/top_route_x.rst and
  runs/top_route_y.rst).
- The RC estimate misses requirement 7 at both levels (`rc_fit`, figures in the targets table).
  Only table fits have been tried (runs/rc_breakdown_i.rst), not global-route layer settings
  matched to detailed route or coupling by layer.
- The stage margins that the builds' losses call for are above the table that the stages repair
  to (flow/margins.tcl) at every stage of both levels (`margin_table`). The stages cannot repair
  to such margins, since they are the largest loss of the worst 1,000 endpoints.
- Both levels rely on their post-route ECO for setup. The lane of lane-route-x is -22.7 ps at
  SS after detailed route and +1.4 ps after ECO round 2; that of lane-route-z is -17.7 ps after
  detailed route, -30.0 ps after round 1, +7.1 ps on
  round 2's own estimate and -13.0 ps in the final extraction. Its global-route stage repairs
  slew on placement wires to keep clear of the router's stop (GRT-0183), so extraction finds
  535 to 848 pins over the slew limit, which the ECO rounds repair, round 2 by splitting long
  extracted wires. The full global route in the stage's last session detours the multipliers'
  operand nets, which a setup repair on its guides then mends (runs/lane_route_z.rst); the
  cause, crowding in the butterfly's multipliers at placement, is not mended. The top is -56.2
  ps after detailed route, on the tap bus from the tap solver to lane 0, and +20.1 ps after ECO
  round 1.
- The lane's ECO round 2 stopped once on the same scan flop's SE pin (DRT-1231) in lane-route-w
  and lane-route-x and ran again in a new session, which repeats about 10 minutes of repairs;
  in lane-route-z it did not stop.
- Five mutants at the top survive in CI at a229ad8, and no short test reaches them: 19 (the
  demapper's `idle`) and 101 (the `!done` term of `cross_start`) sit in redundant logic, 93
  (chain 1's branch of `map_pick`) is unreachable, and 0 (`issue_valid` of a sequencer) and 20
  (`pre_tick` of the transmit sample interface) change only internal timing that the interface
  leaves free (runs/top_route_v.rst, where the same changes survived). The lane's survivor 27
  is equivalent (tests/equivalent_mutants/run.sh).
- The deadline part of commit 14bfaed (a dropped frame sets no receive deadline) has no bench
  run that fails before it.
- The top bench took 40.8 to 44.4 s for its 11 runs with about 9 of 15 cores busy, against the
  40 s that the sign-off command allows, and 34.6 s for its 12 runs (`tb/run.sh dmt_top`, the
  RTL of 873fc67) beside one 8-thread layout session. Sign-off's bench check passed in both
  release runs, but `tb/run.sh dmt_top` fails on the time under the heavier load.
- The adc input budget loses about 65 ps at SS to the derates on the reference register's late
  and the cluster's early clock path, which the plan's budgets do not show.
- CI took 4,552 s at commit a229ad8 (CI PASS, with two layout runs beside it on the same
  machine), against its 20-minute aim.

## Targets and measured results

The layout figures are of the RTL of commit 14bfaed (the signed-off layouts lane-route-x and
top-route-x), and the lane's utilization after placement is run lane-route-v's on the RTL before
it. The rows for the symbol period, the schedule, mutants and coverage are of the mended RTL
of commit 873fc67.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock at SS, lane | 1.0 GHz, placed WNS within -50 ps | sign-off +1.4 ps setup at SS (+105.3 at TT, +155.8 at FF), SIGNOFF PASS under `--release`; stages: -4.7 ps placed, +0.3 ps after the tree, +55.5 ps at global route (the stage's own figure, not checked again), -22.7 ps routed, -23.1 ps after ECO round 1, +1.4 ps after round 2 and the clock-sink stage | signoff-lane-x (a2de6df, build lane-route-x) |
| core clock at SS, top's own paths | 1.0 GHz, placed WNS within -50 ps | sign-off +23.0 ps at SS (+123.5 at TT, +169.3 at FF), SIGNOFF PASS under `--release`; flow figures: -25.7 ps placed, -10.4 ps after the tree, -47.1 ps at global route (the tap bus from the tap solver to lane 0), -56.2 ps routed (77 endpoints), +20.1 ps after ECO round 1, the final database | signoff-top-x (1a9fe48, build top-route-x) |
| hold at FF | no violation | lane +8.8 ps at FF and +18.6 ps at SS, both modes; top +19.5 ps at FF and +41.6 ps at SS, both modes; flat timing +26.9 ps at SS and +9.6 ps at FF (inside lane 0), +10.5 ps from the top into a lane and +19.5 ps in the top at FF | signoff-lane-x, signoff-top-x, own checks on the folders of signoff-lane-x and signoff-top-x-try |
| fabric clock | 250 MHz, asynchronous | crossings pass at both levels, the top's with the host-stream gate flop's entry (listed, not verified) | signoff-lane-x, signoff-top-x |
| scan shift | 100 MHz | shift-mode timing passes at both levels; the shift simulation passes through the 4 chains of the lane (3,681 flops each) and the 34 chains of the top, on the final netlists of lane-route-x and top-route-x | signoff-lane-x, signoff-top-x, tests/scan_shift |
| SLVT share | at most 25% of cells | lane 3.24% (4,021 of 124,165 cells); top 1.53% (475 of 31,126 cells), die 3.19% (32,643 of 1,024,446 cells); the own check passes at both | own checks of signoff-lane-x and on signoff-top-x-try's folder |
| starting utilization | 54% | lane 57.7% routed, and 54.3% after placement in lane-route-v (taps and macros counted) | signoff-lane-x, lane-route-v for the placed figure |
| lane cells | about 102,000 planned (corrected at the first synthesis from 28,000), 204,000 at most synthesized without buffers and ties | 101,630 synthesized without buffers and ties (112,883 with them), 124,165 routed, the size check passes | signoff-lane-x |
| top cells | 15,000 planned, 45,000 at most synthesized | 18,976 synthesized without buffers and ties (20,358 with them), 27,889 placed, 31,126 routed | top-route-x |
| lane outline and die | at most 34,750 um2 and 329,000 um2 (the frozen outline) | lane 220.3 x 157.7 um, 34,740 um2; die 928.4 x 354.2 um, 328,865 um2; both goal checks pass | signoff-lane-x, signoff-top-x |
| symbol period | at most 1,600 cycles | `symbol_cycles` 1,600, `busy_cycles` 1,558 (lane) and 1,564 (top) | CI at a229ad8 (`--only lock,design,bench,coverage,mutants` at both levels) |
| schedule at every receive offset | fits 1,600 cycles | RTL: every `RX_OFFSET` from 0 to 543 with 21 x 12, with the transmit pacing and with dense bursts from cycles 0 and 48, gives no wrong symbol and BUSY at most 1,486 (lane bench run `rx_offset_sweep`); other maps not swept on the RTL. The cycle model (0 of 100 offsets fail for 240 + 12, 120 + 120 + 12 and 21 x 12) does not model the bank write port | runs/rx_offset_sweep_y.rst (873fc67); model/schedule.py (bc8b069) |
| mutants | 85% of 30 drawn, 70% of 20 control | lane 96.7% and 100% of control (survivor 27 is equivalent, and the command proved one other equivalent); top 90.0% and 90.0% of control (five survivors that no short test reaches, see the open items) | CI at a229ad8 |
| coverage | 90% of lines and branches | lane 99.8% of lines and 99.1% of branches; top 97.7% and 96.1% | CI at a229ad8 |
| clock trees | skew within the port-register window (30 ps between the levels) | lane: latency 316.3 ps, register skew 92.8 ps, port skew 13.7 ps, clock slew 40.3 ps, clocks check passes; top: `clk` to the top's registers 588.7 ps at SS and 355.4 ps at FF, lane pins within 11.1 ps at SS and 8.4 ps at FF (plan 5 ps), clocks check passes (latency 588.7 ps, register skew 90.2 ps, port skew 42.4 ps, clock slew 43.9 ps); flat timing puts the lanes' registers -1.5 to +10.3 ps from the top's at SS and +9.8 to +18.5 ps at FF (window 30 ps) | signoff-lane-x, signoff-top-x, flow figures of top-route-x, own checks on signoff-top-x-try's folder |
| routing | no overflow, no DRC | 0 router markers at both levels; drc (lane 74 of 368 windows, top 670 of 3,348, as the command draws them) and lvs pass at both | signoff-lane-x, signoff-top-x |
| static IR drop | 0.75% lane, 1.75% top | with supply bumps of 16 um at 25.6 um pitch: lane 0.64% (4.48 mV, 111.6 mW in the workload); top 0.82% (5.75 mV, 899.1 mW for the die with each lane's own power) | signoff-lane-x, signoff-top-x |
| RC estimate against extraction | 95% of nets within 10%, worst 1,000 endpoints within 20 ps | lane 81.43% of 14,624 nets, 194 endpoints beyond 20 ps (worst 42.1 ps); top 62.91% of 8,162 nets, 516 beyond 20 ps (worst 68.6 ps); missed, see the open items | own checks of signoff-lane-x and of signoff-top-x-try's folder |
| stage margins | no endpoint that met its margin after CTS or global route fails sign-off | met at both levels (no endpoint fails sign-off). The margins that the losses call for exceed the table at every stage, a miss: lane tree 85 ps setup and 30 ps hold against 15 and 12, global route 60 and 35 against 10 and 12, detailed route 60 and 35 against the ECO's 20 and 10, placement 140 and 60 against 0; top tree 135 and 30 against 0 and 20, global route 115 and 30 against 0 and 15, route 115 and 30 against 30 and 20, placement 315 and 40 against 0 | own checks of signoff-lane-x and of signoff-top-x-try's folder (margins, margin_table) |
| flat timing across the levels | the levels' own results hold when timed together | lane-route-x in top-route-x, met at SS and FF (func): setup +1.4 ps at worst at SS (inside a lane, as its own sign-off), +19.2 ps from the top into a lane, +25.0 ps in the top; hold +26.9 ps at SS and +9.6 ps at FF (inside lane 0), +10.5 ps from the top into a lane and +19.5 ps in the top at FF; the lanes' registers -1.5 to +10.3 ps from the top's at SS and +9.8 to +18.5 ps at FF | own checks flat_func_slow and flat_func_fast on the folders of signoff-lane-x and signoff-top-x-try |

## Building

| Command | What it does |
| --- | --- |
| `make` | technology set-up, synthesis, the placed databases of both levels and their floorplan checks, from committed files |
| `make early-lane early-top` | early sign-off of each level's constraints and taps |
| `.ci/run` | the test command: installs what it uses, then runs the checks of every landing |
| `make cts route final views` | clock trees, routing, fill, extraction, GDS and hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC) of both levels |
| `make signoff` | every level to GDS and views, then the sign-off command on both and the own checks; its last whole run from a clean checkout, on an earlier RTL, is runs/make_signoff_h.rst |
| `make handoff HANDOFF_RUN=run` | the hand-off package of both levels with its manifest of sizes and checksums (doc/handoff.rst); the post-route ECO is on by default, two rounds for the lane (`LANE_ECO=2`) and one for the top (`TOP_ECO=1`, whose second round did not converge in run top-route-v); `1` stops after the first round, `0` leaves it out |
| `tb/run.sh dmt_lane`, `tb/run.sh dmt_top` | the benches, as the sign-off command runs them |
| `tests/four_state/run.sh`, `tests/four_state/netlist.sh`, `tests/scan_shift/run.sh` | the four-state reset check on RTL and on netlists, and the scan shift simulation through every chain of a netlist or database |
| `scripts/run_own_checks.sh lane\|top\|selftest` | flat timing, cell mix, the RC fit and the margin check after sign-off |
| `tests/equivalent_mutants/run.sh` | the exhaustive sweep that shows the lane's surviving mutant 27 to be equivalent (`--bit 16` must fail) |

Results go to `build/`, which may be a link to a scratch disk.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off. `SIGNOFF PASS` from `signoff run` signs off
one level. The design is signed off when one `make signoff` from a clean checkout gives it at
every level and the own checks (`scripts/run_own_checks.sh`) pass.

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | the specification, floorplan, clocking and derived budgets |
| doc/transform.rst | transforms, twiddles and the bank map, bit for bit |
| doc/interface.rst | ports and registers of both levels |
| doc/design_review.rst | faults found in the plan and the tests that cover them |
| runs/ | the table of runs and a record of each run that decided something |
