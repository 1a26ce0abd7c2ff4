top-route-u: the top balanced on the lanes' mean, with a slew contract at the lane inputs
=========================================================================================

Why
---

Flat timing of the main build of the previous session (lane-route-n with top-route-s) failed at
SS: setup -48.7 ps on tap bus paths into lanes 0 and 4, hold -20.7 ps on about 60 top
endpoints, and the lanes' registers 63.8 to 68.7 ps before the top's against the 30 ps window
between the levels (review finding 17). Three causes were found there, and this run carries a
fix for each:

- The top's tree balanced its groups on the lane view's ``max_clock_tree_path``, the lane's
  latest register (337.7 ps at SS), while the lane's port budgets count from its registers'
  mean. The lane's views session now writes each corner's mean, least and most register
  insertion beside its Liberty view (``dmt_lane_CORNER_clock.txt``: mean 286.5 ps at SS,
  217.0 ps at TT, 176.8 ps at FF), and the top balances on the mean, with the shift from the
  tree stage to flat timing that top-route-s showed (9.7 ps at SS, 6.4 ps at FF: commit
  b4ea1c5, flow/top/clock_tree.tcl).
- The lane's timing view has scalar arcs, taken at no input transition, and a 123.5 ps edge at
  ``tap_wdata[40]`` made the lane's first hold cell 208.8 ps in flat timing. The view's setup
  arcs are now taken at 50 ps on every data input (hold arcs at none), and each data input
  carries ``max_transition`` 50 ps, which the top's repairs and sign-off hold it to. The setup
  arcs moved by 8.3 to 18.3 ps at SS (median 17.1 ps over 166 inputs); the hold arcs did not
  move.
- Flat timing read the project's SDC, whose ``at_mean_arrival`` then chose the port budgets'
  reference register among every register, the lanes' included. It now reads the SDC that the
  top's views session writes, which names a top register, with the project's driving cells
  and sign-off's SDC helpers added (commits b4ea1c5, 2937788).

How it ran
----------

The lane's database is run lane-route-n's, unchanged; its views were written again (commit
37987b8). The top ran from floorplan to views in a copy of the main build folder, from a
worktree of the branch that became commits b4ea1c5 to 0d94118, at 6 threads (``make -o`` on the
lane's ECO round 1, as in lane-route-n). Floorplan to placement took 7 minutes, the tree 4,
global route 11, detailed route 48, ECO round 1 40 and round 2 36.

After round 1 of the post-route ECO had ended at -2.4 ps, flow/top/eco.tcl was given a second
round (commit 698d85f) and make ran it from round 1's database, kept with ``make -o`` since the
parameterised script differs from the one round 1 ran with only in file names taken from the
environment; round 1's commands and defaults are unchanged.

=====================  ==========================  =========================
stage                  setup at SS (TNS)           hold at FF, at SS
=====================  ==========================  =========================
placement              +34.1 ps                    -0.9 ps, +9.8 ps
tree                   -19.4 ps (-113.3)           +20.0 ps, +34.3 ps
global route           -64.4 ps (-1,611.1)         +15.1 ps, +28.3 ps
routed, extracted      -74.4 ps (-2,531.5, 80)     +7.0 ps, +34.6 ps
ECO 1, by estimate     +30.0 ps                    +13.6 ps, +35.6 ps
ECO 1, extracted       -2.4 ps (-2.4, 1)           +13.6 ps, +35.7 ps
ECO 2, by estimate     +15.5 ps                    +20.0 ps, +44.2 ps
ECO 2, extracted       +15.5 ps                    +20.0 ps, +44.2 ps
=====================  ==========================  =========================

(top-route-s, for comparison: placement +51.4 ps, tree -11.5, global route -11.6, routed -40.4,
its one ECO round +6.7 ps extracted.)

Placement has 28,164 cells against top-route-s's 26,489: the 1,675 more are buffers that drive
the lanes' inputs within the 50 ps limit (slew margin 40%). The final top has 31,270 cells,
4,315.2 um2 of cell area, 1.4% SLVT.

Global route's worst paths are adc inputs (``adc_data[63]`` into its cluster register,
-64.4 ps), each with three hold cells (HB2, HB4, HB2, 232 ps at SS) that the tree and global
route stages sized on estimated clocks; 80 endpoints failed when routed and extracted. ECO
round 1 made 221 of the adc inputs' hold cells shorter (trim_converter_hold), added 134 cells,
resized 173 and routed 614 nets again to 0 markers. Its estimate, +30.0 ps, routed to -2.4 ps
on one endpoint: the tap bus from ``u_tap_solver/low_tap[21]`` through fourteen buffers to
``g_lane[0].u_lane/tap_wdata[53]``, the farthest lane. Round 2, with a 15 ps setup margin on
round 1's extracted wires, added 10 hold cells for the 20 ps hold margin at FF, resized 2 and
routed 24 nets again to 0 markers; its estimate equals extraction.

Clock
-----

The groups at the tree stage, with their delay stages and the root and last stage sizes, all
LVT:

========== ====== ==================== ====================
group      stages root, last stage     SS, FF (lanes 586.6, 365.5)
========== ====== ==================== ====================
column0    3      BUFx6f, BUFx6f       602.2, 358.4 ps
column1    1      BUFx2, BUFx12        585.5, 348.7 ps
column2    1      BUFx6f, BUFx6f       599.6, 359.8 ps
column3    3      BUFx4, BUFx2         588.1, 346.8 ps
converter0 4      BUFx2, BUFx3         591.8, 344.3 ps
converter1 4      BUFx2, BUFx3         590.7, 343.5 ps
gate1      1      BUFx4, BUFx2         575.3, 343.2 ps
========== ====== ==================== ====================

Top-route-s had 2 to 6 stages a group; each group here has one or two fewer, since the lanes'
registers now count 51 ps earlier at SS. The tap solver's group (gate1, 1,472 registers behind
one clock gate, the largest share of the top's registers) stays 17.5 ps early on the sum of its
offsets, less than half a stage (about 65 ps on the sum), with its trim cells already the
slowest LVT buffer: the balance's step is coarse where a group needs less than half a stage.

Extracted, after both ECO rounds (flow figures, the lanes by their view's mean):

=========================================  ======================  ======================
figure                                     SS                      FF
=========================================  ======================  ======================
top's mean register insertion              602.3 ps                361.9 ps
lane clock pins, earliest and latest       308.1, 319.8 ps         195.2, 203.6 ps
lane registers against the top's mean      -7.7 to +4.0 ps         +10.1 to +18.4 ps
=========================================  ======================  ======================

Each lane's clock pin by the flow, and its registers' mean against the top's mean by flat timing
(the own checks below):

====  ==============  ==============  ===================  ===================
lane  pin at SS       pin at FF       flat offset at SS    flat offset at FF
====  ==============  ==============  ===================  ===================
0     315.3 ps        199.5 ps        +12.1 ps             +20.2 ps
1     319.8 ps        203.6 ps        +17.3 ps             +24.7 ps
2     312.1 ps        198.7 ps        +8.9 ps              +19.3 ps
3     308.1 ps        195.2 ps        +4.5 ps              +15.7 ps
4     316.0 ps        200.1 ps        +13.1 ps             +21.1 ps
5     319.0 ps        202.7 ps        +16.2 ps             +23.7 ps
6     309.6 ps        196.5 ps        +5.8 ps              +16.5 ps
7     308.5 ps        195.5 ps        +5.0 ps              +16.1 ps
====  ==============  ==============  ===================  ===================

The lane pins spread 11.7 ps at SS and 8.3 ps at FF, against the plan's 5 ps (top-route-s:
4.4 ps at SS). At the tree stage they spread 1.1 ps; global route's guides already put the
east half (columns 2 and 3) 6 to 8 ps ahead of the west half, and extraction kept that. The
cause in the trunk's routing was not looked into.

Flat timing
-----------

Own checks of this build (``scripts/run_own_checks.sh top`` from commit 0d94118, the lane of
lane-route-n with its new views, the top after both ECO rounds), flat timing of both netlists
with both levels' SPEF, one corner a session, in functional mode, reading the SDC that the top's
views session wrote:

=========================================  ======================  ======================
figure                                     SS                      FF
=========================================  ======================  ======================
setup, worst endpoint                      +1.9 ps (in a lane)     +156.1 ps
setup, top to lane                         +14.5 ps (lane 7)       +382.6 ps
setup, lane to top                         +44.1 ps
setup, top to top                          +30.8 ps
hold, worst endpoint                       +25.4 ps (in a lane)    +8.2 ps (in a lane)
hold, top to lane                          +67.3 ps                +18.5 ps
hold, lane to top                          +87.4 ps
hold, top to top                           +44.2 ps
top's mean register insertion              599.2 ps                359.9 ps
lanes' registers after the top's (means)   +4.5 to +17.3 ps        +15.7 to +24.7 ps
=========================================  ======================  ======================

Both sessions pass: no endpoint fails and every lane's registers stand within the 30 ps window
of the top's. The worst setup and hold inside the lanes equal the lane's own sign-off (+1.9 ps
setup at SS, +8.2 ps hold at FF). The worst path across the boundary, +14.5 ps at SS on the
tap bus into lane 7, is 1.0 ps below the top's worst setup slack by its own sign-off with the
lane's views (+15.5 ps, run signoff-top-u-record); which endpoint that is was not compared. By the
flow, with the lanes at their view's mean, the lanes' registers stood -7.7 to +4.0 ps from the
top's at SS and +10.1 to +18.4 ps at FF; flat timing puts them 12 to 13 ps and 5 to 6 ps later,
against the 10.2 and 4.3 ps that the balance allowed for. At FF the lanes stand 5.3 ps inside
the window, and the tap solver's group, which the balance left 17.5 ps early on its sum, pulls
the top's mean earlier at both corners.

The first own-checks run on round 1's result stopped in flat timing after its crossing report
(the written SDC does not source sign-off's helpers; commit 2937788): setup -3.8 ps at SS on the
same tap bus endpoint as the flow's -2.4 ps, +14.5 ps next, hold +68.5 ps at SS and +19.0 ps
at FF across the boundary.

The selftest of the own checks (``scripts/run_own_checks.sh selftest`` at commit 379d515, on this
build) passed: every check failed on its bad input as it must, flat timing with 400 ps more setup
uncertainty at -398.1 ps on the project's SDC and again on the written one
(tests/cases/flat_timing_tight/tight_written.sdc, new).

The other own checks of this build: the SLVT share passes (die 3.42%, 35,254 of 1,031,774
cells; top 1.40%); the stage margins pass (8,522 sign-off endpoints, none failing after meeting
its margin at the tree or global route); the RC table fails as before (top 62.59% of 8,393 nets
within 10%, 443 of the worst 1,000 endpoints beyond 20 ps, worst 78.9 ps).

Pictures
--------

``runs/dmt_top_route.png`` is the routed top after both ECO rounds and fill, and
``runs/dmt_top_clock_u.png`` its clock wires alone (flow/lane/image.tcl and
flow/top/clock_image.tcl on build/dmt_top/6_final.odb).

What was not done
-----------------

- The clean build of issue 12: the lane's ECO round 1 and the top's ECO round 1 are kept with
  ``make -o`` from scripts that differ from the committed ones, the lane's in its legalisation
  padding and ordering (commit 1453f58), the top's in file names only.
- The group shift (9.7 and 6.4 ps) was measured on top-route-s and used here, on trees with
  fewer delay stages; what it leaves is the flat offsets above, not a fit on this run.
- The trunk's pin spread past 5 ps and the coarse balance of the tap solver's group are open.
