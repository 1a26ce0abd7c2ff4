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

The lane partition after detailed routing and fill (run lane-route-g, RTL bc8b069).

## Status

The design is **not signed off**. The RTL is frozen at commit bc8b069 (doc/plan.rst, RTL
freeze): lane outline 219.0 x 157.7 um (34,536 um2) at the 54% starting utilization, die
923.2 x 354.2 um.

Pass i (runs/signoff_i.rst) rebuilt both levels from committed files with make on a new machine
whose build folder was empty, then ran `signoff run --record` on both levels and the own checks.
Pass h (runs/make_signoff_h.rst) had run the same steps as one `make signoff` from a clean
checkout. The lane of pass i equals pass h's in every figure (the lane repeats exactly at 8
threads); the top of pass i carries two changes (commit 5cb2847) aimed at the two single-pin
sign-off misses of pass h. Results:

- dmt_lane: SIGNOFF OPEN, 24 checks passed (run signoff-i); size, slack, clocks and electrical
  open with pass h's figures (setup -16.8 ps at SS, hold -14.1 ps at FF, 73 slews, port skew
  50.9 ps against 50). The rtl check now passes (commit 204eb05).
- dmt_top: the sign-off of pass i (run signoff-i) ended every check but drc, levels and the
  record, which were left unfinished at the end of the session (drc needed about three more
  hours on this machine). electrical and clocks now pass: pass h's one slew at 417 ps and one
  clock pin at 98.3 ps at TT are mended by commit 5cb2847, and their pending rows are gone. slack
  stays open and is a little worse: setup -73.8 ps at SS on 41 converter inputs (pass h -69.0 ps),
  output setup -32.6 ps on 6, hold -27.0 ps at FF on 16 ADC inputs into lane 7. By the flow's own
  extraction pass i reads -98.0 ps (pass h -90.2 ps), and flat timing -116.8 ps (pass h -99.7
  ps). Pass h's drc pass is the last on the top's GDS.

Every miss stands in `signoff/pending` with its figure. The own checks of pass i: scan shift
through all 4 lane chains and the four-state check pass on the lane's routed netlist; the lane's
RC fit fails as in pass h (80.1%) and its margin check passes; the top's RC fit (59.0% of nets,
551 endpoints off) and margin check (5 endpoints) fail, and flat timing fails (-116.8 ps setup
and -20.6 ps hold at SS, lanes 1 and 5 at -43 ps from the top's registers).

What is closed: the specification, the bit-accurate model and its vectors; the exhaustive bank
map proof; the full RTL of both levels; both benches (nine lane runs in 5.4 s, seven top runs,
run bench-c); coverage and mutants of both levels, in CI and in the sign-off runs of passes g and h;
the scan shift simulation through every chain and the four-state check of both levels' routed
netlists, each failing on its fault case (run scan-four-state-g); the static IR drop, drc and
lvs of both levels in sign-off (run make-signoff-h).

What is open, in order of weight:

- The lane is about four times the planned 28,000 cells (113,066 after synthesis), so the
  `size` check fails and the outline is 219 x 158 um instead of 140 x 100 um.
- The top misses setup on its converter inputs by 73.8 ps at SS in sign-off of pass i (69.0 ps
  in pass h, 117.1 ps in pass g before the converter channels moved to M5) and hold by 27.0 ps at
  FF on ADC inputs into lane 7; the drc of pass i's top did not finish. Its tree is 894 ps
  long at SS, so the 5% derates take about 90 ps of the converter budget. The lanes' clock pins
  are not balanced among themselves: in pass i lanes 3 and 7 get their clock 43 ps after lanes 1
  and 5 at SS and 62 ps after at FF (the builder drives them over 81 um of wire each), so the
  inputs of lanes 1 and 5 lose setup and those of lanes 3 and 7 lose hold. Balancing the lane pins
  and a shorter tree are the next steps. The top has no post-route ECO stage yet.
- Flat timing of pass h reads -99.7 ps at SS on adc_data[9] into lane 1, 30 ps worse than the
  top's sign-off through the lane's views; the -491 ps of pass g on cfg_wdata into lanes 3 and 7
  is gone with the repeaters on long wires. Lanes 1 and 5's registers sit 43.6 ps before the
  top's at SS, and lanes 3 and 7's 47.2 ps after at FF, against a 30 ps window.
- The routed lane misses setup by 16.8 ps (4 endpoints) and hold by 14.1 ps at FF (39
  endpoints), with 73 pins over the slew limit and a port skew 0.9 ps over. The post-route ECO
  now reroutes every signal net and gets past the pin that stopped it before (DRT-1231): in a
  trial on pass g's lane it reached +9.1 ps setup at SS, -7.6 ps hold at FF and 3 slews after
  extraction, but its router left 2 markers beside bank 3's pins, and rerouting the marked nets
  diverged (runs/lane_route_h.rst). A port skew step (41.0 ps estimated) is in it. A third run with
  larger hold margins on pass i's lane was stopped in detailed routing, unfinished
  (runs/lane_route_i.rst). The stage stays off by default (`LANE_ECO=0`).
- The RC table misses requirement 7 (lane 80.1%, top 59.0% of nets within 10% in pass i), and on the top
  5 endpoints met their stage margin and fail sign-off in pass i (requirement 8).
- CI runs its three tracks side by side and took 3,865 s (64 minutes) on the landing of commit
  af3aab9, against its 20-minute aim: lane synthesis and placement alone take about 48.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock at SS, lane | 1.0 GHz, placed WNS within -50 ps | WNS -1.4 ps placed, -0.1 ps after the tree, -6.3 ps at global route; sign-off -16.8 ps (4 endpoints); +9.1 ps extracted after the post-route ECO trial, whose router left 2 markers | lane-route-h, make-signoff-h (72882ce), lane-route-h trial, RTL bc8b069 |
| core clock at SS, top's own paths | 1.0 GHz, placed WNS within -50 ps | pass i: -98.0 ps extracted by the flow, sign-off -73.8 ps on 41 converter inputs (adc_data[18] into lane 2), output setup -32.6 ps on 6, flat timing -116.8 ps (signoff-i, 5cb2847); pass h: WNS -26.4 ps placed, -96.2 ps at global route, -90.2 ps extracted (converter channels on M5); sign-off -69.0 ps on 44 converter inputs, output setup -27.6 ps on 5; flat timing -99.7 ps (adc_data[9] into lane 1; -491.2 ps in pass g on cfg_wdata into lanes 3 and 7) | signoff-i and its own checks (5cb2847); top-route-h (dbd6184), make-signoff-h (72882ce), own checks of make-signoff-h |
| hold at FF | no violation | sign-off: lane -14.1 ps (39 endpoints, tap bus and ADC inputs), top -27.0 ps (16 endpoints, ADC inputs into lane 7; -24.4 ps in pass h); flat timing -34.7 ps in pass h | signoff-i (5cb2847), make-signoff-h |
| fabric clock | 250 MHz, asynchronous | crossings bounded by max-delay, timed in the top placement | top-place-c, bc8b069 |
| scan shift | 100 MHz | shift simulation through the 4 chains of the routed lane and the 34 chains of the routed top, each failing on its cut chain; shift timing in sign-off | scan-four-state-g |
| SLVT share | at most 25% of cells | lane 2.33%, top 1.29%, die 2.30% of 1,008,533 cells | make-signoff-h (own checks) |
| starting utilization | 54% | lane 54.9% after placement (taps and macros counted), 58.7% routed | lane-route-g |
| lane cells | 28,000 planned, 84,000 at most synthesized | 113,066 synthesized (101,798 without buffers and ties), 112,727 placed, 122,488 routed | lane-route-g, lane-signoff-g, bc8b069 |
| top cells | 15,000 planned, 45,000 at most synthesized | 19,898 synthesized, 25,712 placed, 28,649 routed | top-route-i (5cb2847), RTL bc8b069 |
| lane outline and die | 140 x 100 um and about 610 x 240 um planned | 219.0 x 157.7 um, die 923.2 x 354.2 um | lane-place-c and top-place-c, bc8b069 |
| symbol period | at most 1,600 cycles | `symbol_cycles` 1,600, `busy_cycles` 1,558 (lane) and 1,564 (top); every run passes | bench-c, bc8b069 |
| schedule at every receive offset | fits 1,600 cycles | cycle model: 0 of 100 offsets fail for 240 + 12, 120 + 120 + 12 and 21 x 12 | model/schedule.py, bc8b069 |
| mutants | 85% of 30 drawn, 70% of 20 control | lane 29 of 30 (one survivor proved equivalent) and 20 of 20; top 26 of 30 and 17 of 20 | make-signoff-h |
| coverage | 90% of lines and branches | lane and top pass the command's coverage check | lane-signoff-g, top-signoff-g |
| clock trees | skew within the port-register window | lane: insertion 326 ps at SS, register arrivals spread over 97 ps, port skew 50.9 ps against 50 in sign-off; top: insertion 894 ps at SS, lanes' registers -12.3 to +30.6 ps from the top's at SS and +6.1 to +68.1 ps at FF by the views, lanes 3 and 7 latest (pass i; 891 ps, -13 to +28 and +6 to +66 ps in pass h); clock pin slew passes in pass i's sign-off (98.3 ps at TT in pass h); in flat timing lanes 1 and 5 at -43.6 ps at SS and lanes 3 and 7 at +47.2 ps at FF against the 30 ps window | lane-route-h, make-signoff-h, signoff-i (5cb2847), make-signoff-h (own checks) |
| routing | no overflow, no DRC | lane and top: no overflow at global route, 0 router markers; drc and lvs pass on both levels | lane-route-h, top-route-h, make-signoff-h |
| static IR drop | 0.75% lane, 1.75% top | sign-off passes: lane 0.747% VDD and 0.635% VSS (111.9 mW in the workload); top 0.596% VDD and 0.834% VSS at the 1,498 bump feed points (901.1 mW in the workload) | make-signoff-h |
| RC estimate against extraction | 95% of nets within 10%, worst 1,000 endpoints within 20 ps | lane 80.1% of 13,959 nets, 271 endpoints beyond 20 ps (worst -53.2 ps), fitted table of pass g 83.6% and 151; top 58.7% of 8,377 nets, 525 endpoints (worst -119.1 ps) | make-signoff-h (own checks), own-checks-g |
| stage margins | no endpoint that met its margin after CTS or global route fails sign-off | lane: none; top: 4 (adc_data[1] into lane 3, adc_data[3] into lane 4, two up_rdata bits of the west relay) | make-signoff-h (own checks) |

## Building

| Command | What it does |
| --- | --- |
| `make` | technology set-up, synthesis, the placed databases of both levels and their floorplan checks, from committed files |
| `make early-lane early-top` | early sign-off of each level's constraints and taps |
| `.ci/run` | the test command: installs what it uses, then runs the checks of every landing |
| `make cts route final views` | clock trees, routing, fill, extraction, GDS and hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC) of both levels |
| `make signoff` | every level to GDS and views, then the sign-off command on both and the own checks; its whole run from a clean checkout is runs/make_signoff_h.rst |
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
