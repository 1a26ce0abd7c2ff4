top-route-r and the main build's top: the tree with the converter reset stages, the ECO at 30 ps
==============================================================================================

Trial r: the converter reset stages on the converter trees, the ECO's 30 ps setup margin
---------------------------------------------------------------------------------------

Trial r runs the top from trial q's placement, with the views of run lane-route-l, in a trial
build folder at 6 threads, on the flow of commit 4670346 from a worktree of that commit. Two
changes since trial qe are on trial: the core reset stages that feed the converter channels'
reset registers (``u_core_reset/rst_n[13]`` and ``rst_n[14]``) join the converter groups' trees
(commit 5094c11), and the post-route ECO asks 30 ps of setup margin instead of 10 (commit
2296f56).

=====================  ==========================  =========================
stage                  setup at SS (TNS)           hold at FF, at SS
=====================  ==========================  =========================
tree                   -7.4 ps (-56.1)             +13.9 ps, +30.5 ps
global route           -15.2 ps (-148.2)           +5.5 ps, +18.5 ps
routed, extracted      -32.1 ps (-427.7, 26 ends)  +12.6 ps, +35.0 ps
ECO, by estimate       +30.4 ps                    +19.2 ps, +45.2 ps
ECO, extracted         +19.7 ps                    +14.6 ps, +45.8 ps
=====================  ==========================  =========================

The ECO made 62 of the adc inputs' hold cells shorter, released the 388 kept converter cells for
its hold repair and kept them again after it, added 169 cells and resized 97, and rerouted 531
nets to 0 markers (50 minutes, with the lane's sign-off and the main build's top routing beside
it). Trial qe, the same ECO at a 10 ps margin, had come out at -12.1 ps; at 30 ps the estimate's
error on the changed nets (11 ps here) stays inside the margin.

At the tree stage the reset stages stood in the converter groups, whose registers came 11.4 to
12.2 ps after the top's mean at SS and 0.6 to 1.3 ps after it at FF. Extracted, the lanes'
registers stood 24.5 to 32.3 ps before the top's at SS and 8.7 to 14.7 ps after them at FF, and
the lane pins 7.8 ps apart at SS: at SS the spread reaches 2.3 ps past the 30 ps window between
the levels (trial q: 22.4 to 26.9 ps). Flat timing of the trial was not run.

Run top-r-clk, ``signoff run --only clocks`` on trial r with lane-route-l's lane: clocks
passes on every item but fails on its pending row ("nothing fails under the pending row
dmt_top:clocks: remove the row"). The clock pin slew of the two reset stages, 136.4 ps at TT in
run signoff-top-qe, is within the limit.

Top-route-s: the main build's top
---------------------------------

The top of this session's main build, from floorplan to views on the views of run lane-route-n
(``make views final`` from a worktree of commit 1453f58, 8 threads, with the lane's round 1 kept
by ``make -o``). Floorplan, grid and placement took 8 minutes, the route stage about 40 and the
ECO 36, with the lane's sign-off running beside them.

=====================  ==========================  =========================
stage                  setup at SS (TNS)           hold at FF, at SS
=====================  ==========================  =========================
placement              +51.4 ps                    -1.5 ps, +9.6 ps
tree                   -11.5 ps (-154.8)           +13.7 ps, +32.6 ps
global route           -11.6 ps (-257.9)           +7.4 ps, +15.0 ps
routed, extracted      -40.4 ps (-1,185.3, 52)     -6.6 ps (1), +12.7 ps
ECO, by estimate       +30.2 ps                    +15.3 ps, +40.5 ps
ECO, extracted         +6.7 ps                     +13.2 ps, +40.5 ps
=====================  ==========================  =========================

The ECO made 140 adc hold cells shorter, added 181 cells, resized 142 and rerouted 647 nets to
0 markers in four iterations. Its estimate was 23.5 ps above the extracted result on this
top (10.7 ps on trial r), so the 30 ps margin was nearly used up. 29,656 cells.

Clock figures by the flow's extraction (functional mode):

=============================================  ================  ================
figure                                         SS                FF
=============================================  ================  ================
``clk`` insertion to the top's registers       684.1 ps          407.0 ps
top registers' arrivals, earliest to latest    648.6 to 727.2    384.3 to 435.2
lane clock pins' spread                        4.4 ps            3.5 ps
lanes' registers against the top's mean        -30.3 to -25.9    +11.3 to +14.8
``hclk`` insertion                             117.0 ps          66.9 ps
=============================================  ================  ================

At SS the lanes' registers stand up to 30.3 ps before the top's, 0.3 ps past the 30 ps window
between the levels by these figures. At the tree stage they stood 8.6 to 9.6 ps before at SS
and 23.0 to 23.9 ps after at FF, and at global route, on the estimate of the top's routed clock
wires, 56.4 to 57.7 ps before at SS. The tree stage balances on its own wire estimate, which
extraction moved by about 20 ps at SS on this top, as on trials q and r. The picture of the
core clock wires is runs/dmt_top_clock_s.png, and the routed top is runs/dmt_top_route.png.

Sign-off of top-route-s
-----------------------

Run signoff-top-s-record, ``signoff run --record --only bench,size,placement,routing,power,
slack,exceptions`` on commit 02d68c3, wrote the top's figures to runs/signoff.csv. Run
signoff-top-s, ``signoff run --release`` on the same commit beside it (8 cores, 7,015 s, most
of it in drc), passed 30 checks and failed one:

::

   PASS  slack        30 of 30 items passed, 1718 s
   PASS  clocks       16 of 16 items passed, 2165 s
   PASS  ir           2 of 2 items passed, 2244 s
   PASS  lvs          7 of 7 items passed, 2492 s
   PASS  drc          3 of 3 items passed, 7015 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail timed_endpoints: 16434, recorded as 15876 (within 318)

Setup +6.7 ps at SS and hold +13.5 ps at FF (+40.5 ps at SS), 902.8 mW for the die with the
lanes' own workload power, IR drop 0.73% on VDD and 0.76% on VSS. The record run had left out
``constrained``, which gives ``timed_endpoints``, so the release run compared that figure with
an older run's. Run signoff-top-s-record2 (``--record --only constrained``) renewed it; the
release run was not repeated.

The own checks of this build (flat timing, cell mix, RC fit, margins) are in the README's
targets table and review finding 17: flat timing fails at SS.
