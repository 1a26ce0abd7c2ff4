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

The lane partition after detailed routing, both post-route ECO rounds, the clock-sink stage, the repeater stage and the threshold swaps (run lane-route-aa, RTL 873fc67, final database).

## Status

**Both levels of the mended RTL (commit 873fc67) give SIGNOFF PASS on the build lane-route-aa /
top-route-aa, which the hand-off package holds; the own checks `rc_fit` and `margin_table` miss.
That build is not one `make signoff` from a clean checkout, and no such run has finished on this
RTL: the clean `make signoff` now under way is described below.**

| Level | Layout run | Sign-off run | Result |
| --- | --- | --- | --- |
| `dmt_lane` | lane-route-aa (runs/lane_route_aa.rst) | signoff-lane-aa, `signoff run --record` at commit 89dbb98 | SIGNOFF PASS, 29 checks |
| `dmt_top` | top-route-aa, on lane-route-aa's views (runs/top_route_aa.rst) | signoff-top-aa, `signoff run --record` at commit df37aee | SIGNOFF PASS, 30 checks |

The lane of lane-route-aa was made by several make runs from one empty folder as its last
stages joined the flow, and the top was laid out on the lane's views from before its last stage
(the same LEF, Liberty within 0.2 ps), with its Liberty views and GDS written again on the final
lane's. The sign-off runs recorded their figures (runs/signoff.csv); the release bars
(`--release`) were not applied. The scan shift simulation passes through every chain and the
four-state reset check passes at both levels, on the final netlists of this build. Every stage
of both layouts is a stage of the flow (flow/lane, flow/top): there is no ECO script or metal
patch outside it. The hand-off package is described in views/README.rst and doc/handoff.rst, and
the layout figures below are its own.

A clean `make -j2 signoff` of commit 0f763ba, in a checkout of its own with an empty build folder
(runs lane-route-ab, top-route-ab, signoff-lane-ab and signoff-top-ab), started on 2026-12-30 at
01:45. Its lane finished every stage of the flow at 08:32, with setup +10.7 ps at SS and hold
+6.8 ps at FF by the flow's extraction and no pin over the 320 ps slew limit, and its GDS and
views were written (runs/lane_route_ab.rst, picture runs/dmt_lane_route_ab.png). When this was
written (09:00) the lane's sign-off and the top's layout were running, and the top's sign-off and
the own checks had not started. On this machine the stages take about 1.9 times as long as
lane-route-aa's, so the run does not end within one working session: make goes on from the last
finished stage in the same build folder, whose stages are stamped by content. Until it ends with
SIGNOFF PASS at both levels, the package stays that of lane-route-aa / top-route-aa.

What is open, in order of weight:

- No `make signoff` from a clean checkout has finished on this RTL, so the block is not release
  1.0. The detailed router does not give the same lane from the same global route on two builds
  (-12.2 ps at SS routed in lane-route-aa, -17.7 ps in lane-route-z, at the same thread count),
  so the lane's post-route stages repair what each build's extraction shows; that they close
  every build is what the clean run has to show.
- The RC estimate misses requirement 7 at both levels (`rc_fit`, figures in the targets table).
  Only table fits have been tried (runs/rc_breakdown_i.rst), not global-route layer settings
  matched to detailed route or coupling by layer.
- The stage margins that the build's losses call for are above the table that the stages
  repair to (flow/margins.tcl) at every stage of both levels (`margin_table`). The stages cannot
  repair to such margins, since they are the largest loss of the worst 1,000 endpoints.
- Both levels rely on their post-route stages for setup (stage figures in the targets table).
  The lane's full global route detours the multipliers' operand nets, which a setup repair on
  its guides mends; the cause, crowding in the butterfly's multipliers at placement, is not
  mended. The top's routed misses lie on the tap bus from the tap solver to lane 0.
- The top's placed setup (-50.7 ps at SS in top-route-aa) is 0.7 ps beyond the plan's aim of
  -50 ps for a placed level. The cause was not analysed.
- ECO round 2 of the lane takes its list of nets for wire splitting after its own slew repair
  has given some long nets one large buffer at the driver, whose far-end slew extraction then
  reads over the limit; the repeater stage after the clock-sink stage mends such pins.
- The ECO rounds' router can stop on a pin without an access point (DRT-1231); the flow then
  runs the stage again in a new session (top-route-aa's round 1).
- Five mutants at the top survive (signoff-top-aa, and CI at 0f763ba), and no short test
  reaches them: 19 (the demapper's `idle`) and 101 (the `!done` term of `cross_start`) sit in
  redundant logic, 93 (chain 1's branch of `map_pick`) is unreachable, and 0 (`issue_valid` of a
  sequencer) and 20 (`pre_tick` of the transmit sample interface) change only internal timing
  that the interface leaves free (runs/top_route_v.rst, where the same changes survived). The
  lane's survivor 27 is equivalent (tests/equivalent_mutants/run.sh).
- The deadline part of commit 14bfaed (a dropped frame sets no receive deadline) has no bench
  run that fails before it.
- The top bench's runs take about 40 s in all, at the sign-off command's 40 s allowance: 42 s in
  CI at 0f763ba, where the sign-off command noted it, 40.8 to 44.4 s with about 9 of 15 cores
  busy. Sign-off's bench check passed in signoff-top-aa and in that CI run.
- The adc input budget loses about 65 ps at SS to the derates on the reference register's late
  and the cluster's early clock path, which the plan's budgets do not show.
- CI took 4,483 s at commit 0f763ba (CI PASS, run beside an 8-thread layout), against its
  20-minute aim.

## Targets and measured results

Every figure is of the RTL of commit 873fc67 and the build of lane-route-aa and top-route-aa,
signed off by signoff-lane-aa (commit 89dbb98) and signoff-top-aa (commit df37aee), except where
a row names another run.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock at SS, lane | 1.0 GHz, placed WNS within -50 ps | sign-off +3.3 ps setup at SS (+96.1 at TT, +148.3 at FF), SIGNOFF PASS; stages (flow's figures): -5.5 ps placed, -2.9 ps after the tree, -21.4 ps at global route, -12.2 ps routed, -36.4 ps after ECO round 1, -22.7 ps after round 2 and the clock-sink stage, -24.4 ps after the repeater stage, +3.5 ps after the threshold swaps | signoff-lane-aa (89dbb98), lane-route-aa |
| core clock at SS, top's own paths | 1.0 GHz, placed WNS within -50 ps | sign-off +17.8 ps at SS (+116.5 at TT, +165.2 at FF), SIGNOFF PASS; flow figures: -50.7 ps placed (misses the -50 ps aim by 0.7 ps), -34.1 ps after the tree, -61.1 ps at global route, -70.1 ps routed (77 endpoints, the tap bus from the tap solver to lane 0), +17.8 ps after ECO round 1, the final database | signoff-top-aa (df37aee), top-route-aa |
| hold at FF | no violation | lane +5.1 ps at FF and +9.8 ps at SS, both modes; top +9.1 ps at FF and +33.7 ps at SS, both modes; flat timing +23.0 ps at SS and +5.1 ps at FF (inside lane 0), +22.1 ps from the top into a lane and +9.2 ps in the top at FF | signoff-lane-aa, signoff-top-aa, own checks of both |
| fabric clock | 250 MHz, asynchronous | crossings pass at both levels, the top's with the host-stream gate flop's entry (listed, not verified) | signoff-lane-aa, signoff-top-aa |
| scan shift | 100 MHz | shift-mode timing passes at both levels; the shift simulation passes through the 4 chains of the lane (3,683 flops each) and the 34 chains of the top (121,225 flops), on the final netlists | signoff-lane-aa, signoff-top-aa, tests/scan_shift |
| SLVT share | at most 25% of cells | lane 4.31% (5,334 of 123,902 cells); top 2.01% (625 of 31,115 cells), die 4.24% (43,297 of 1,022,331 cells); the own check passes at both | own checks of signoff-lane-aa and signoff-top-aa |
| starting utilization | 54% | lane 54.3% after placement and 57.7% routed (taps and macros counted) | lane-route-aa, signoff-lane-aa |
| lane cells | about 102,000 planned (corrected at the first synthesis from 28,000), 204,000 at most synthesized without buffers and ties | 101,590 synthesized without buffers and ties (112,855 with them), 123,902 routed, the size check passes | signoff-lane-aa |
| top cells | 15,000 planned, 45,000 at most synthesized | 18,976 synthesized without buffers and ties (20,358 with them), 27,987 placed, 31,115 routed | signoff-top-aa, top-route-aa |
| lane outline and die | at most 34,750 um2 and 329,000 um2 (the frozen outline) | lane 220.3 x 157.7 um, 34,740 um2; die 928.4 x 354.2 um, 328,865 um2; both goal checks pass | signoff-lane-aa, signoff-top-aa |
| symbol period | at most 1,600 cycles | `symbol_cycles` 1,600, `busy_cycles` 1,558 (lane) and 1,564 (top) | signoff-lane-aa, signoff-top-aa |
| schedule at every receive offset | fits 1,600 cycles | RTL: every `RX_OFFSET` from 0 to 543 with 21 x 12, with the transmit pacing and with dense bursts from cycles 0 and 48, gives no wrong symbol and BUSY at most 1,486 (lane bench run `rx_offset_sweep`); other maps not swept on the RTL. The cycle model (0 of 100 offsets fail for 240 + 12, 120 + 120 + 12 and 21 x 12) does not model the bank write port | runs/rx_offset_sweep_y.rst (873fc67); model/schedule.py (bc8b069) |
| mutants | 85% of 30 drawn, 70% of 20 control | lane 96.7% and 100% of control (survivor 27 is equivalent); top 90.0% and 90.0% of control (five survivors that no short test reaches, see the open items) | signoff-lane-aa, signoff-top-aa |
| coverage | 90% of lines and branches | lane 99.8% of lines and 99.1% of branches; top 97.7% and 96.1% | signoff-lane-aa, signoff-top-aa |
| clock trees | skew within the port-register window (30 ps between the levels) | lane: latency 340.0 ps, register skew 146.0 ps, port skew 34.1 ps, clock slew 31.2 ps, clocks check passes; top: `clk` to the top's registers 611.4 ps at SS and 367.1 ps at FF, lane pins within 8.2 ps at SS and 7.9 ps at FF (plan 5 ps), clocks check passes (register skew 67.8 ps, port skew 36.6 ps, clock slew 49.7 ps); flat timing puts the lanes' registers -5.8 to +2.9 ps from the top's at SS and +11.3 to +19.5 ps at FF (window 30 ps) | signoff-lane-aa, signoff-top-aa, flow figures of top-route-aa, own checks of signoff-top-aa |
| routing | no overflow, no DRC | 0 router markers at both levels; drc and lvs pass at both | signoff-lane-aa, signoff-top-aa |
| static IR drop | 0.75% lane, 1.75% top | with supply bumps of 16 um at 25.6 um pitch: lane 0.71% (4.96 mV, 111.7 mW in the workload); top 0.87% (6.06 mV, 899.7 mW for the die with each lane's own power) | signoff-lane-aa, signoff-top-aa |
| RC estimate against extraction | 95% of nets within 10%, worst 1,000 endpoints within 20 ps | lane 81.41% of 14,597 nets, 149 endpoints beyond 20 ps (worst 68.4 ps); top 62.49% of 8,160 nets, 398 beyond 20 ps (worst 84.0 ps); missed, see the open items | own checks of signoff-lane-aa and signoff-top-aa |
| stage margins | no endpoint that met its margin after CTS or global route fails sign-off | met at both levels (no endpoint fails sign-off). The margins that the losses call for exceed the table at every stage, a miss: lane placement 210 and 60 ps setup and hold against 0 and 0, tree 80 and 35 against 15 and 12, global route 130 and 40 against 10 and 12, detailed route 130 and 40 against the ECO's 20 and 10; top placement 340 and 55 against 0 and 0, tree 80 and 35 against 0 and 20, global route 90 and 35 against 0 and 15, route 90 and 35 against 30 and 20 | own checks of signoff-lane-aa and signoff-top-aa (margins, margin_table) |
| flat timing across the levels | the levels' own results hold when timed together | lane-route-aa in top-route-aa, met at SS and FF (func): setup +10.9 ps at worst at SS (inside a lane; +3.3 ps in the lane's own sign-off), +15.2 ps from the top into a lane, +24.6 ps in the top, +51.9 ps from a lane to the top; hold +23.0 ps at SS and +5.1 ps at FF (inside lane 0, as in the lane's own sign-off), +22.1 ps from the top into a lane and +9.2 ps in the top at FF; the lanes' registers -5.8 to +2.9 ps from the top's at SS and +11.3 to +19.5 ps at FF | own checks flat_func_slow and flat_func_fast of signoff-lane-aa and signoff-top-aa |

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
