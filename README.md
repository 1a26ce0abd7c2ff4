# Masherbrum-DMT

Masherbrum-DMT is the eight-lane DFT-spread DMT transform block of a short-reach IM/DD optical
DSP. Each lane QAM-maps host words per tone subset, spreads each subset with a mixed-radix DFT of
12 to 240 points, places the subsets by a tone map and runs a 512-point Hermitian IFFT as a
packed 256-point complex transform, sending one 512-sample symbol with a 32-sample cyclic prefix
every 1,600 cycles. Receive is the mirror, with a one-tap complex equalizer per bin. The design
is one lane partition (`dmt_lane`, ten SRAM macros) placed eight times under a top level
(`dmt_top`) that holds the AHB-Lite registers, a shared tap solver and the host stream
distributor. It is built on the ASAP7 kit at a 1.0 GHz core clock.

![Placed lane partition, banks along the back edge and pins on the spine edge](runs/dmt_lane_place.png)

The lane partition after placement (run lane-place-b, commit a0ccb8d).

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size on their
designed floorplans from committed files, but neither has a clock tree or routing yet, and no
full `signoff run` has been made. The lane's placed timing misses the 5% target, and the lane
bench fails its sustained workload at some receive offsets. Every known miss stands in
`signoff/pending` and in the table below.

What is closed: the specification, the bit-accurate model and its vectors; the exhaustive bank
map proof; the full RTL of both levels, which the four-state reset check and the
`lock` and `design` checks of `signoff` pass; synthesis and placement of both levels with scan
chains stitched by location; the scan shift simulation of the placed lane.

What is open, in order of weight:

- The lane is about four times the planned 28,000 cells (111,540 after synthesis), so the
  `size` check fails and the outline is 219 x 158 um instead of 140 x 100 um.
- The lane's worst placed path (-267 ps) runs from the bin unit's bank request through the bank
  write arbitration and back into the bin unit in one cycle. The ready must be registered.
- Receive words differ from the model where the receive boundary falls 0 to 170 samples after
  the transmit symbol start, so the workload and tonemaps runs fail at both levels (7 of 9 lane
  runs and 5 of 10 top runs pass, run bench-b). The plan runs the mapper and the demapper at the
  same time, which the bin unit does not do yet, and that is the likely cause. The top bench
  takes 931 s against its 40 s budget, mostly in the simulation of the radix rotations.
- The top's worst placed path (-178 ps) is the shared configuration bus, driven from one register
  at the west end of the spine to all eight lanes. It needs a register stage in the spine.
- The top's early sign-off stops because the lane has no typical-corner timing view yet.
- Mutants and coverage are not run, since the benches do not pass yet.
- Clock trees, routing, GDS, hand-off views, IR drop, the RC fit of requirement 7 and the
  margin table of requirement 8 are not done.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock at SS, lane | 1.0 GHz, placed WNS within -50 ps | WNS -267 ps, TNS -83.4 ns (placed, ideal clocks) | lane-place-b, a0ccb8d |
| core clock at SS, top's own paths | 1.0 GHz, placed WNS within -50 ps | WNS -178 ps, TNS -36.9 ns (placed, lane views without a tree) | top-place-b, a0ccb8d |
| hold at FF, lane | no violation | -3.8 ps before hold repair (placed) | lane-place-b, a0ccb8d |
| fabric clock | 250 MHz, asynchronous | crossings bounded by max-delay, timed in the top placement | top-place-b, a0ccb8d |
| scan shift | 100 MHz | shift constraints written, not timed yet; shift simulation through 4 chains of the placed lane passes | lane-place-a (scan), working tree |
| SLVT share | at most 25% of cells | 0% after synthesis (placement repair not counted) | synthesis, a0ccb8d |
| starting utilization | 54% | 53.6% lane floorplan, 53.8% after placement | lane-place-b, a0ccb8d |
| lane cells | 28,000 planned, 84,000 at most synthesized | 111,540 synthesized, 115,881 placed | synthesis and lane-place-b, a0ccb8d |
| top cells | 15,000 planned, 45,000 at most synthesized | 19,554 synthesized | synthesis, a0ccb8d |
| lane outline and die | 140 x 100 um and about 610 x 240 um planned | 219.0 x 157.7 um, die 923.2 x 354.2 um | lane-place-b and top-place-b, a0ccb8d |
| symbol period | at most 1,600 cycles | `symbol_cycles` 1,600, `busy_cycles` 1,553 (lane) and 1,557 (top); workload fails on receive data at offsets under 170 samples | bench-b, a0ccb8d |
| schedule at every receive offset | fits 1,600 cycles | cycle model: all offsets fit for 240 + 12, 120 + 120 + 12 and 21 x 12 (worst busy 1,596) | model/schedule.py, 0ab5c47 |
| static IR drop | 0.75% lane, 1.75% top | not run | |
| RC estimate against extraction | 95% of nets within 10%, worst 1,000 endpoints within 20 ps | not run (no routing) | |
| stage margins | no endpoint that met its margin after CTS or global route fails sign-off | not run (no routing) | |

## Building

| Command | What it does |
| --- | --- |
| `make` | technology set-up, synthesis, the placed databases of both levels and their floorplan checks, from committed files |
| `make early-lane early-top` | early sign-off of each level's constraints and taps |
| `.ci/run` | the test command: installs what it uses, then runs the checks of every landing |
| `make signoff` | meant to take every level to GDS and run the sign-off command; it stops now, because the clock tree, routing and view stages are not written |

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
