lane-route-m: the lane's ECO in two rounds (main build of this session)
=======================================================================

``make signoff`` on the build folder of pass k, with the flow of commit 3dcd816 for the tree
stage to round 1 and of commit abaad32 for round 2. The lane's tree, global route and detailed route came
out identical to pass k's (tree stage setup -10.1 ps, global route -16.2 ps with TNS -308.0 ps,
124,635 cells), and the ECO then ran in its two rounds (``LANE_ECO=2``).

Round 1 (full reroute)
----------------------

=========  ===============================  ===============================
corner     before (setup, hold)             repaired, by estimate
=========  ===============================  ===============================
SS         -42.7 ps (68), -11.6 ps (6)      +19.9 ps, +11.4 ps
TT         +101.3 ps, -7.0 ps (6)           +108.8 ps, +15.1 ps
FF         +149.7 ps, -8.4 ps (25)          +156.9 ps, +4.7 ps
=========  ===============================  ===============================

392 new or resized cells, 785 nets on them, every signal wire removed and routed again to 0
markers. Extracted (the second round's "before"): setup -20.2 ps at SS on 7 endpoints, hold
-0.2 ps at SS on 1 endpoint, +0.9 ps at FF. Trial lane-route-l, the same round on the same
routed lane with the ECO script of commit 96f494a, had given -11.1 ps and +1.6 ps: the full
reroute moves setup by 30 to 40 ps from the repair's estimate.

Round 2 (changed nets only)
---------------------------

The repairs: 115, 14 and 1 delay cells for hold under 10 ps, 25 cells resized for setup, 4
slew buffers; 164 new or resized cells and 320 nets on them. By estimate: setup +20.7 ps at SS,
hold +10.2 ps at SS and +10.0 ps at FF.

The first try of this round (trial lane_eco2, on trial l's lane) asked for 6,688 delay cells: the
second, wider hold pass is meant for the endpoints that missed hold before the repairs, and an
empty list of them meant no filter. Fixed in commit 3dcd816 before this run.

Routing with the unchanged wires kept: the router stopped once on a pin without an access point
(``u_bin_unit/u_tx_buffer/g_word[33].data_q[0]``, DRT-1231), whose net was routed again, and then
left 18 M2 shorts (and one M3 short with VSS) between changed nets and their neighbours. In the
first run of this round, three rounds of rerouting the 29 marked nets left the same 18 markers
each time, and the stage would have failed; it was stopped and the round run again with commit
abaad32, whose marker rounds from the second on also reroute the nets of every cell within 3 um
(then 8 um) of a marker. Run again (round 1 of this session's main build kept, ``make -o`` on its
database and SPEF): one access-point retry, 17 markers, one round of the 28 marked nets (17 left),
then 3,988 nets (the marked nets and those of the cells within 3 um).

The 3 um round (3,988 nets) left the same 17 markers, and so did a round with an 8 um window
(13,354 nets). The markers are M2 shorts of a few tens of nanometres, most between a new
``eco_hold_*`` cell's net and a net of the cell beside it, so rerouting the wires around them
does not remove their cause; the placement of the new cells beside their neighbours was not
read out. The round was stopped, and commit e00737e makes the third marker round a full
reroute of every signal net (0 markers in both first rounds on this lane), followed by two
rounds of marked nets. The main build was started again from round 2 with it and was running
at landing; its figures are not known.
