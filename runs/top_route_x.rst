top-route-x: the top laid out again from its floorplan on the lane of lane-route-w
=================================================================================

The build folder of top-eco-w and lane-route-w went with the machine it was on. Sign-off had
failed top-eco-w on ``macros`` because its floorplan to route had been kept from top-route-v,
on an older lane abstract (runs/top_eco_w.rst), so the top was laid out here from synthesis in
an empty build folder, at commit 9ae136b (flow scripts of 5fcea4c, RTL of 14bfaed and
6a26661), on 8 threads.

The lane was being built again at the same time (run lane-route-x, runs/lane_route_x.rst).
So that the top did not wait three hours for it, its stages read the lane views committed at
6f3d781, which lane-route-w wrote, from a folder of their own::

  mkdir build/lane_views_w && cp views/dmt_lane/* build/lane_views_w/
  make -j2 NUM_CORES=8 LANE_DIR=build/lane_views_w -o build/lane_views_w/dmt_lane.lef \
    -o build/lane_views_w/dmt_lane_slow.lib -o build/lane_views_w/dmt_lane_fast.lib \
    -o build/lane_views_w/dmt_lane_typical.lib -o build/lane_views_w/dmt_lane_slow_clock.txt \
    -o build/lane_views_w/dmt_lane_typical_clock.txt -o build/lane_views_w/dmt_lane_fast_clock.txt \
    top-views

The ``-o`` options keep make from building the lane in that folder. The top's GDS, which merges
the lane's, was made once lane-route-x had its own. lane-route-x's
views came out byte for byte equal to the committed copies (``cmp`` of all seven files), so the
top was laid out on the views of the lane it is signed off with.

Synthesis gave 20,358 cells (18,976 without buffers and ties), as for top-route-v. Floorplan to
placement took 10 minutes, the tree 5, global route 6, detailed route 53, extraction 1, ECO
round 1 46 and the final reports and views 4, beside the lane's stages (16 threads on 15 cores
while both routed).

=====================  ==========================  ===============================
stage                  setup at SS                 hold at FF
=====================  ==========================  ===============================
placement              -25.7 ps (TNS -308.5)       +3.2 ps
tree                   -10.4 ps (TNS -123.5)       +16.9 ps
global route           -47.1 ps (TNS -847.5)       +8.9 ps
routed, extracted      -56.2 ps (TNS -1,847.9, 77) -7.3 ps (1 endpoint)
ECO 1, by estimate     +25.3 ps                    +15.3 ps
ECO 1, extracted       +20.1 ps                    +15.3 ps
=====================  ==========================  ===============================

Against top-route-v (on lane-route-v's views) placement and the tree lost less, and global
route more: its worst paths run from the tap solver's ``low_tap`` registers across the die to
lane 0's ``tap_wdata`` pins through 14 buffers, launched at 708 ps of clock insertion against
330 ps at the lane's clock pin. The detailed route ended with 0 markers (49 minutes 39 seconds
on 8 threads, 10.8 GB at its peak). ECO round 1 made 150 converter hold cells shorter, put in 71
hold buffers, added 163 cells and resized 230 (393 new, resized or moved), and routed the 785
nets on them with every other wire kept: 1,224, 148, 130, 1 and 0 violations, 38 minutes 41
seconds (16.9 GB at its peak). It did not stop on a pin without access.

The final database has 31,126 cells, 4,325.7 um2 of cell area and 1.5% SLVT. Clock insertion at
SS is 588.7 ps (register arrivals 531.3 to 621.5 ps); the lanes' clock pins lie within 11.1 ps
of each other at SS and 8.4 ps at FF, and the lanes' registers -12.5 to -1.3 ps from the top's
at SS and +4.6 to +13.0 ps at FF, by the flow's estimate from the lane views.

Its views (LEF unchanged, Liberty of each corner new) are committed at a2de6df.

Sign-off
--------

A first reading, ``signoff run -j 6 signoff/dmt_top.toml -D lane=build/lane_views_w --only
placement,routing,slack,clocks,electrical,record --out build/signoff_try/top_x`` (run
signoff-top-x-try, 32 minutes beside the lane's ECO round 1), said SIGNOFF PARTIAL with all six
checks passed: setup +23.0 ps at SS, hold +19.5 ps at FF, 557,140 um of wire (555,881 recorded),
record within 2%. It is no sign-off.

``signoff run signoff/dmt_top.toml --release -j 12`` (run signoff-top-x, commit 1a9fe48 with the
README commits after it, 05:39 to 07:18, after the lane's release run signoff-lane-x) said::

  SIGNOFF PASS dmt_top: 31 passed; not applicable: frozen, antenna, faults

The record check passed against runs/signoff.csv with no record run (cell area 4,325.7 um2 and
557,139 um of wire, both within 2%). Its figures: setup +23.0 ps at SS, +123.5 ps at TT and
+169.3 ps at FF; hold +19.5 ps at FF and +41.6 ps at SS in both modes; 899.1 mW for the die and
0.82% IR drop (5.75 mV); clock latency 588.7 ps, register skew 90.2 ps, port skew 42.4 ps and
clock slew 43.9 ps; drc on 670 of 3,348 windows and lvs pass; macros (the database's lane
abstract against the lane's LEF) and levels (signoff-lane-x) pass; lines 97.7%, branches 96.0%,
mutants 90.0% and 90.0% of control.

The scan shift simulation of the final netlist (``tests/scan_shift/run.sh --simulator verilator
--top dmt_top build/dmt_top/6_final.odb build/dmt_lane/6_final.v``) passed through its 34
chains at the first try, in an empty folder (15 minutes), and the four-state reset check of the
netlist passed.

Own checks
----------

``scripts/run_own_checks.sh top`` ran on the folder of signoff-top-x-try and the lane's release
folder (``TOP_SIGNOFF=build/signoff_try/top_x LANE_SIGNOFF=build/signoff/dmt_lane
OWN_CHECKS_OUT=build/own_checks_try``), beside the top's release run, with ``FLAT_MEMORY_GB=20``
so that a flat session (12 GB) could start beside it. Both folders hold sign-off's extraction of
the final databases that the release judged; the release's own folder was not read by them.

- cell_mix passes.
- rc_fit misses: 62.91% of 8,162 nets above 5 fF within 10% of extraction, and 516 of the worst
  1,000 setup endpoints more than 20 ps off (worst 68.6 ps).
- margins passes (no endpoint that met its margin after the tree or global route fails
  sign-off); margin_table misses: placement 315 ps setup and 40 ps hold, tree 135 and 30,
  global route 115 and 30, route 115 and 30, against the table's 0 and 0, 0 and 20, 0 and 15,
  30 and 20.
- flat_func_slow passes (12.6 minutes): setup +1.4 ps at worst inside a lane, as in its own
  sign-off, +19.2 ps from the top into a lane, +36.5 ps from a lane to the top, +25.0 ps in the
  top; hold +26.9 ps; the lanes' registers -1.5 to +10.3 ps from the top's.
- flat_func_fast passes (13.1 minutes): hold +9.6 ps inside lane 0 (+8.8 ps in the lane's own
  sign-off), +10.5 ps from the top into a lane, +19.5 ps in the top; the lanes' registers +9.8
  to +18.5 ps from the top's.

The lane's own checks (signoff-lane-x's folder) gave signoff-lane-w's figures: rc_fit misses
(81.43% of 14,624 nets, 194 endpoints beyond 20 ps, worst 42.1 ps) and margin_table misses with
the same 8 margins. ``scripts/run_own_checks.sh selftest`` (the checks on their faulty cases, each seen to fail)
passed.

What this run leaves open
-------------------------

- The top relies on ECO round 1 for setup: global route ends at -47.1 ps and the routed top at
  -56.2 ps on the tap bus from the tap solver to lane 0.
- rc_fit and margin_table miss (signoff/pending).
- The top's stages read the lane's views from a copy of the committed ones rather than from the
  lane's build folder, so this build is not one plain ``make`` from an empty folder.
