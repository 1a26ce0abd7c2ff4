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
