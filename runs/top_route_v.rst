top-route-v: the top of the RTL mended at commit 48a07b2, on the lane of lane-route-v
=====================================================================================

The top's RTL changed with the lane's (m_axis_tvalid gate, SOLVER busy beside its lane, the AHB
wait after a short fabric reset; commits 48a07b2 and 6a26661), so the top was laid out again on
the views of lane-route-v, from the same empty build folder: ``make -j2 NUM_CORES=8 top-views
top-final`` at 8 threads (the earlier top builds ran at 6). Floorplan to placement took 8
minutes, the tree 4, global route 9, detailed route 43 and ECO round 1 34.

=====================  ==========================  ===============================
stage                  setup at SS                 hold at FF
=====================  ==========================  ===============================
placement              -40.9 ps                    -0.2 ps
tree                   -15.6 ps (TNS -128.3)       +15.8 ps
global route           -15.1 ps (TNS -74.2)        +15.3 ps
routed, extracted      -38.6 ps (TNS -1,433.8, 77) +6.4 ps
ECO 1, by estimate     +30.0 ps                    +20.0 ps
ECO 1, extracted       +10.3 ps                    +18.0 ps
=====================  ==========================  ===============================

The placement's worst path runs from the tap solver's lane select register across the die
through nine buffers (``u_tap_solver/lane_select[0]``); the tree's repair took it to -15.6 ps.
Global route put the lanes' clock pins within 1.1 ps of each other at both corners. By its
estimate the lanes' registers stood 24.5 to 25.6 ps before the top's at SS and 3.2 to 4.3 ps
after them at FF, where the tree stage had them 12.4 to 13.9 ps after at SS: the top's own
registers gained 83.5 ps of insertion at SS between the two estimates, the lane pins less.

Round 2 of the post-route ECO stopped when the router found no access point on the SE pin of
``u_tap_solver/u_recip/divider_real[1][7]`` (DRT-1231) and the script's retry looked the instance
up without the name's escapes, which the database keeps. Commit 16268c2 makes it try the name as
printed first, as the lane's ECO does, and round 2 ran again from round 1's database and
extraction, kept with ``make -o`` (round 1 never reached that code). Its retry then removed that
net's wires and routed again, but the router stood at 116 violations from its 40th to its 64th
iteration, and the run was stopped as not converging. The cause was not looked into.

Round 1 had already met timing once extracted, so the top's final database is round 1's
(``TOP_ECO=1``, with round 1 kept by ``make -o``): setup +10.3 ps at SS and hold +18.0 ps at FF
by the flow's extraction, 31,041 cells, 0 router markers. The lane's clock pins spread over
10.4 ps at SS and 8.2 ps at FF, and the lanes' registers stand 5.1 to 15.5 ps before the top's
at SS and 6.1 to 14.2 ps after them at FF (the flow's figures, not flat timing).

The lane's views were kept with ``make -o``: the lane's clock-sink stage wrote them again after
the top had started, and they differ in the lane's area (+0.2 um2) and its latest register's
insertion (``max_clock_tree_path``, 405.1 ps for 381.4 ps at SS). A ``make commit-views-top``
given without those options afterwards started the top again from its floorplan on the new views
and was stopped seven minutes into detailed route. It left the routed and final databases, views
and GDS of this run untouched, but rewrote the databases, reports and logs of floorplan to global
route, and its figures were not this run's: placed -30.1 ps, tree -18.5 ps, global route -42.7 ps
(TNS -931.0). So the top's stages do read what the clock-sink stage changed in the views.

Replay top-replay-v (``make LANE_DIR=... TOP_DIR=...`` on a copy of the views that this run had
read, 8 threads, in a folder of its own) repeated floorplan to global route and gave this run's
figures exactly: placed -40.9 ps and hold -0.2 ps, tree -15.6 ps (TNS -128.3) and +15.8 ps with the
lanes' registers 12.4 to 13.9 ps after the top's at SS, global route -15.1 ps (TNS -74.2) and
+15.3 ps. Its databases, reports and logs replaced the stray ones in the build folder (kept aside
outside it), so the own checks' stage dumps read this run's stages. The log of this run's detailed
route was overwritten by the stray one and is lost.

The top's sign-off was not run in full on this build.

Run signoff-top-v-partial (``signoff run -j 14 --only lock,rebuilt,crossings,slack,clocks,
electrical,sdc,levels``, commit 4084598, 16 minutes) says SIGNOFF PARTIAL with all eight checks
passed: setup +10.3 ps at SS (+119.3 ps at TT, +168.6 ps at FF), hold +18.0 ps at FF and +22.4 ps
at SS in both modes, clock latency 600.4 ps, port skew 29.2 ps, clock slew 38.0 ps; crossings
pass with the entry of the host-stream gate flop (listed, not verified, as scheme other). The
other checks were not run in the session.
