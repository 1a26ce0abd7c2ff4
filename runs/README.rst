Runs
====

One row a run, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty, and hold at the fast corner, in ps. Placement runs have ideal clocks
and estimated wires. Area is standard-cell area without macros. A run whose commit is given as
"working tree" ran on files that were committed later, with changes, and is kept for its
diagnosis only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - lane-place-a
     - working tree before 5447a3e
     - dmt_lane
     - global and detailed placement
     - -343
     - -81,946
     - -9
     - not routed
     - not routed
     - 99,162
     - 13,048
   * - top-place-a
     - working tree before a0ccb8d, lane views from lane-place-a
     - dmt_top
     - global and detailed placement
     - -179
     - -36,676
     - -2
     - not routed
     - not routed
     - 35,375
     - 3,440
   * - lane-place-b
     - RTL a0ccb8d, scripts d447652
     - dmt_lane
     - global and detailed placement
     - -267
     - -83,359
     - -4
     - not routed
     - not routed
     - 115,881
     - 15,515
   * - top-place-b
     - RTL a0ccb8d, scripts d447652, lane views from lane-place-b
     - dmt_top
     - global and detailed placement
     - -178
     - -36,931
     - -1
     - not routed
     - not routed
     - 37,318
     - 3,689
   * - lane-place-c
     - RTL bc8b069, scripts of the commit that records it
     - dmt_lane
     - global and detailed placement, setup repair
     - -0.4
     - -603
     - -12
     - not routed
     - not routed
     - 112,528
     - 15,845
   * - top-place-c
     - RTL bc8b069, scripts 6d86c27, lane views from lane-place-c
     - dmt_top
     - global and detailed placement
     - -22.4
     - -122
     - -2
     - not routed
     - not routed
     - 23,012
     - 3,339
   * - lane-route-c
     - RTL bc8b069, scripts 6d86c27
     - dmt_lane
     - fill, extraction and GDS (slack extracted)
     - -17.8
     - -120
     - -24
     - 0
     - 0 router markers
     - 121,711
     - 17,029
   * - top-route-c
     - RTL bc8b069, scripts ff2f847, lane views from lane-route-c's global route
     - dmt_top
     - detailed route, fill, extraction and GDS (slack extracted)
     - -182.6
     - -7,013
     - 5
     - 0
     - 0 router markers
     - 26,552
     - 3,801
   * - lane-route-e
     - RTL bc8b069, scripts 989886c
     - dmt_lane
     - fill, extraction and GDS (slack extracted); the ECO stage stopped on DRT-1231
     - -16.8
     - -44
     - -13
     - 0
     - 0 router markers
     - 122,488
     - 17,159
   * - top-route-e
     - RTL bc8b069, scripts 989886c, lane views from lane-route-e's global route
     - dmt_top
     - detailed route, fill, extraction and GDS (slack extracted)
     - -54.6
     - -1,348
     - -1
     - 0
     - 0 router markers
     - 27,539
     - 4,020
   * - lane-route-f
     - RTL bc8b069, scripts 302fa2f
     - dmt_lane
     - stopped in global route on EST-0104 (runs/lane_route_f.rst); no figures beyond the clock tree
     - -15.0 (global-route repair, estimated)
     -
     -
     -
     -
     -
     -
   * - lane-route-g
     - RTL bc8b069, scripts af3aab9 (dc45536 changes only the README)
     - dmt_lane
     - fill, extraction, GDS and views (slack extracted); runs/lane_route_g.rst
     - -16.8
     - -44
     - -13
     - 0
     - 0 router markers
     - 122,488
     - 17,159
   * - top-route-g
     - RTL bc8b069, scripts dc45536, on the final views of lane-route-g
     - dmt_top
     - fill, extraction, GDS and views (slack extracted); runs/top_route_g.rst
     - -130.0
     - -2,775
     - -12
     - 0
     - 0 router markers
     - 27,494
     - 4,004
   * - top-route-g trial
     - working tree before d5c0b6e (converter channels on M5, repeaters over 100 um)
     - dmt_top
     - detailed route and extraction, no GDS; runs/top_route_g.rst
     - -90.2
     - -2,078
     - -6
     - 0
     - 0 router markers
     - 28,629
     - 4,194
   * - lane-signoff-g
     - lane-route-g
     - dmt_lane
     - full sign-off with --record: SIGNOFF FAIL (runs/lane_signoff_g.rst)
     - -16.8
     - -44
     - -14
     - 0
     - drc passed
     - 122,488
     - 17,159
   * - top-signoff-g
     - top-route-g with lane-route-g
     - dmt_top
     - full sign-off with --record: SIGNOFF FAIL (runs/top_signoff_g.rst)
     - -117.1
     - -1,959
     - -26
     - 0
     - drc passed
     - 27,494
     - 4,004
   * - lane-route-h trial
     - working tree before e175f0b (ECO with every signal net rerouted, no port skew step)
     - dmt_lane
     - post-route ECO on a copy of lane-route-g, router left 2 markers, no GDS; runs/lane_route_h.rst
     - +9.1
     - 0
     - -8
     - 0
     - 2 router markers
     - not counted
     - not counted
   * - lane-route-h
     - dbd6184, make signoff in a fresh clone
     - dmt_lane
     - synthesis to GDS and views; every figure and the netlist equal lane-route-g's
     - -16.8
     - -44
     - -13
     - 0
     - 0 router markers
     - 122,488
     - 17,159
   * - top-route-h
     - dbd6184, make signoff in a fresh clone
     - dmt_top
     - floorplan to GDS and views on lane-route-h; runs/top_route_h.rst
     - -90.2
     - -2,078
     - -6
     - 0
     - 0 router markers
     - 28,629
     - 4,194
   * - make-signoff-h
     - 72882ce, make signoff in a fresh clone, on lane-route-h and top-route-h
     - dmt_lane
     - full sign-off with --record: SIGNOFF OPEN, 23 passed (runs/make_signoff_h.rst)
     - -16.8
     - -44
     - -14
     - 0
     - drc passed
     - 122,488
     - 17,159
   * - make-signoff-h
     - 72882ce, make signoff in a fresh clone, on lane-route-h and top-route-h
     - dmt_top
     - full sign-off with --record: SIGNOFF OPEN, 25 passed (runs/make_signoff_h.rst)
     - -69.0
     - -895
     - -24
     - 0
     - drc passed
     - 28,629
     - 4,194
   * - top-route-i
     - 5cb2847, make from an empty build folder, on the lane of signoff-i
     - dmt_top
     - floorplan to GDS and views, with branch-net registers moved and a last electrical repair;
       runs/signoff_i.rst
     - -98.0
     - -2,155
     - -6
     - 0
     - 0 router markers
     - 28,649
     - 4,199
   * - signoff-i
     - 5cb2847, make from an empty build folder (lane equal to lane-route-h)
     - dmt_lane
     - full sign-off with --record: SIGNOFF OPEN, 24 passed (runs/signoff_i.rst)
     - -16.8
     - -44
     - -14
     - 0
     - drc passed
     - 122,488
     - 17,159
   * - so-size-j
     - 1ad410b, sign-off --only size on pass i's synthesized lane and top
     - dmt_lane, dmt_top
     - size check with the corrected cell limit: passes on both (101,798 of 204,000 lane cells)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 113,066
     - not measured
   * - so-cross-j
     - 40e34e2, sign-off --only crossings on pass i's top netlist
     - dmt_top
     - crossings with the hresetn entry: 9 of 9 items pass
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - lane-route-j
     - 4205d56 and the global-route margins of f96a96c's working tree, from lane-route-i's placement, trial build folder
     - dmt_lane
     - tree to GDS and views; runs/lane_route_j.rst
     - -0.8
     - -1
     - -15
     - 0
     - 1 router short
     - 122,788
     - 17,206
   * - signoff-lane-j
     - as lane-route-j, signoff run -D lane=, not recorded
     - dmt_lane
     - full sign-off: SIGNOFF FAIL, 25 passed; routing fails on the short, slack, clocks and electrical open (runs/lane_route_j.rst)
     - -0.8
     - -1
     - -16
     - 0
     - drc passed, 1 short
     - 122,788
     - 17,206
   * - lane-inputs-i
     - pass i's top and lane, flat at FF
     - dmt_top
     - earliest arrival at every lane input pin against the lane's mean register clock; runs/lane_inputs_i.rst
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - top-eco-i
     - 710f780's flow/top/eco.tcl on a copy of top-route-i
     - dmt_top
     - post-route ECO with incremental routing; runs/top_eco_i.rst
     - -75.2
     - -821
     - -27
     - 0
     - 0 router markers
     - 28,820
     - not measured
   * - rc-breakdown-i
     - 0b06250's scripts on pass i's routed levels
     - dmt_lane, dmt_top
     - breakdown of the RC estimate's error and a fitted table; runs/rc_breakdown_i.rst
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - top-route-j
     - b33c9b3, RTL 323d24c, lane views of pass i, trial build folder at 6 threads
     - dmt_top
     - floorplan to global route; detailed routing left at 96 markers after ten passes; runs/top_route_j.rst
     - -7.8
     - -51
     - +13
     - 0
     - 96 markers, unfinished
     - 29,390
     - 4,307
   * - lane-place-k
     - 9c9aef8 constraints, place.tcl and grt.tcl of the commit of runs/lane_place_k.rst, from pass i's floorplan, trial build folder
     - dmt_lane
     - placement, tree and global route; runs/lane_place_k.rst
     - -8.0
     - -62
     - -14
     - 0
     - not routed
     - 124,173
     - 17,074
   * - top-route-k
     - 0fdfa18, RTL 323d24c, lane views of lane-route-k's tree stage, trial build folder at 6 threads
     - dmt_top
     - floorplan to detailed route and fill; runs/top_route_k.rst
     - +2.7
     - 0
     - +18
     - 0
     - 0 markers after five passes
     - 29,318
     - 4,287
   * - lane-route-k
     - b70c155 (tree), grt.tcl of the commit of runs/lane_route_k.rst, clean build from a85f781
     - dmt_lane
     - placement to GDS and views; runs/lane_route_k.rst
     - -42.7
     - -423
     - -8
     - 0
     - 0 markers after seven passes
     - 124,635
     - 16,928
   * - top-route-l
     - 0fdfa18, RTL 323d24c, views of lane-route-k's global-route stage, trial build folder at 6 threads
     - dmt_top
     - floorplan to extraction and GDS; sign-off signoff-top-l2 with the routed lane's views; runs/top_route_l.rst
     - -87.7 (sign-off)
     - -3,810 (sign-off)
     - -27.6 (sign-off)
     - 0
     - 0 markers after five passes
     - 29,298
     - 4,270
   * - top-route-m
     - 8ac5acd cts.tcl (clock wire estimate) on top-route-l's placement, same lane views, trial build folder at 4 threads
     - dmt_top
     - tree to detailed route and fill; runs/top_route_l.rst
     - +2.8
     - 0
     - +15
     - 0
     - 0 markers after seven passes
     - 29,157
     - 4,257
   * - lane-route-l
     - 08dc7cc eco.tcl (post-route ECO, full reroute) on lane-route-k's routed database, trial build folder at 8 threads
     - dmt_lane
     - ECO, fill, extraction, GDS and views; runs/lane_route_l.rst; sign-off signoff-lane-l
     - -11.1
     - -28.6
     - +1.0
     - 0
     - 0 markers after eight passes
     - 124,931
     - 16,951
   * - top-route-n
     - 87dba13 (scan_out, converter reset registers) from floorplan, views of lane-route-k, trial build folder at 6 threads
     - dmt_top
     - floorplan to GDS; runs/top_route_n.rst; signoff-top-n (rtl, structure, crossings, grid, parasitics, clocks only)
     - -7.0
     - -13.7
     - -13.0
     - 0
     - 0 markers
     - 29,451
     - 4,287
   * - top-route-o
     - c603b14 clock_tree.tcl (group nets' double spacing, balance on SS and FF; without its hold-cell change) on top-route-n's placement, views of lane-route-l, trial build folder at 6 threads
     - dmt_top
     - tree to GDS; runs/top_route_n.rst; its sign-off signoff-top-o stopped at the session's end (eight checks pass); signoff-top-o-clk (clocks only): port skew passes, clock pin slew of two core reset registers fails
     - -57.5
     - -1,606.6
     - +12.2
     - 0
     - 0 markers
     - 29,423
     - 4,285
   * - top-route-p
     - c603b14 with HB3/HB4 out of the top's hold repairs, on top-route-o's placement, views of lane-route-l, trial build folder at 6 threads
     - dmt_top
     - tree stage; global route stopped on RSZ-3009 (adc_data[4]); runs/top_route_n.rst
     - -24.4 (tree)
     - 
     - +8.9 (tree)
     - 
     - 
     - 
     - 
   * - top-route-q
     - 3dcd816 (hold repair in two steps, kept converter cells released) on top-route-p's placement, views of lane-route-l, trial build folder at 6 threads
     - dmt_top
     - tree to GDS; runs/top_route_n.rst
     - -38.7
     - -1,649.4
     - +5.4
     - 0
     - 0 markers
     - 29,590
     - 4,240
   * - top-route-qe
     - b2df40d (top post-route ECO with trim_converter_hold, setup margin 10 ps) on top-route-q's routed top, worktree of that commit
     - dmt_top
     - extraction, ECO, final and GDS; runs/top_route_n.rst; sign-off signoff-top-qe (18 checks)
     - -12.1
     - -23.5
     - +17.9
     - 0
     - 0 markers
     - 29,749
     - 4,255
   * - lane-route-m
     - this session's main build: tree to round 1 of the ECO with 3dcd816, round 2 with abaad32, again with e00737e
     - dmt_lane
     - round 1 of the ECO (extracted: -20.2, hold -0.2 at SS, +0.9 at FF); round 2 left 17 markers and was running again at landing; runs/lane_route_m.rst
     - -20.2
     - -60.6
     - +0.9
     - 0
     - 17 markers (round 2)
     - 
     - 
   * - lane-route-n
     - this session's main build: lane-route-m's round 1 kept (``make -o``), round 2 with 1453f58 (padded new cells, name order)
     - dmt_lane
     - round 2 of the ECO, final, GDS and views; runs/lane_route_n.rst; sign-off signoff-lane-n (slack failed only on its pending row, removed in 9d0c353)
     - +1.9
     - 0.0
     - +8.2
     - 0
     - 0 markers
     - 125,063
     - 16,961
   * - top-route-r
     - 4670346 (converter reset stages on the converter trees, ECO setup margin 30 ps) on top-route-q's placement, views of lane-route-l, worktree of that commit
     - dmt_top
     - tree to GDS with the post-route ECO; runs/top_route_o.rst; clocks check alone (top-r-clk)
     - +19.7
     - 0.0
     - +14.6
     - 0
     - 0 markers
     - 29,716
     - 4,250
   * - top-route-s
     - this session's main build: 1453f58 (worktree), views of lane-route-n
     - dmt_top
     - floorplan to GDS and views with the post-route ECO; runs/top_route_o.rst; sign-off signoff-top-s-record (figures) and signoff-top-s (release)
     - +6.7
     - 0.0
     - +13.2
     - 0
     - 0 markers
     - 29,656
     - 4,242
   * - lane-views-u
     - b4ea1c5 and 37987b8 (input transition contract, register insertion figures) on lane-route-n's database
     - dmt_lane
     - views only (the database is lane-route-n's); sign-off signoff-lane-u (release, commit e18b1cd): SIGNOFF PASS
     - +1.9
     - 0.0
     - +8.2
     - 0
     - 0 markers
     - 125,063
     - 16,961
   * - top-route-u
     - b4ea1c5 to 698d85f (balance on the lanes' mean, slew contract, ECO round 2), views of lane-views-u, copy of the main build folder at 6 threads, ECO round 1 kept by ``make -o`` for round 2
     - dmt_top
     - floorplan to GDS and views with both rounds of the post-route ECO; runs/top_route_u.rst; sign-off signoff-top-u-record (figures) and signoff-top-u (release); own checks: flat timing passes at SS and FF
     - +15.5
     - 0.0
     - +20.0
     - 0
     - 0 markers
     - 31,270
     - 4,315
   * - lane-route-v
     - RTL 48a07b2, scripts of b1513f9 (stage margins from flow/margins.tcl) and the clock-sink stage of b987273, every stage by ``make`` from an empty build folder
     - dmt_lane
     - synthesis to GDS and views with both rounds of the post-route ECO and the clock-sink stage; runs/lane_route_v.rst; sign-off signoff-lane-v (release, commit b987273) and signoff-lane-v2 (release, commit 4f054e6): SIGNOFF PASS
     - +15.8
     - 0.0
     - +5.3
     - 0
     - 0 markers
     - 124,068
     - 16,870
   * - top-route-v
     - RTL 48a07b2 and 6a26661, scripts to 16268c2, views of lane-route-v (kept with ``make -o`` across the lane's clock-sink stage), 8 threads
     - dmt_top
     - floorplan to GDS and views, ECO round 1 as the final database (round 2 given up, see runs/top_route_v.rst); sign-off signoff-top-v2 (release, commit b6a93a1): SIGNOFF PASS
     - +10.3
     - 0.0
     - +18.0
     - 0
     - 0 markers
     - 31,041
     - 4,318
   * - top-replay-v
     - 4f054e6 in a build folder of its own, on a copy of the lane views that top-route-v had read
     - dmt_top
     - floorplan to global route, repeating top-route-v's figures exactly (runs/top_route_v.rst); its databases replaced the stray rebuild's in the build folder
     - -15.1
     - -74.2
     - +15.3
     - 0
     - not routed
     - 30,878
     - 4,300
   * - lane-route-w
     - RTL 14bfaed, scripts to abc5c19 (global route after 6369584, ECO round 1 after abc5c19), ECO round 2 on of 5fcea4c, views 6f3d781, 8 threads, in lane-route-v's build folder
     - dmt_lane
     - synthesis to GDS and views; ECO round 2 ran four times (the route retried in a new session, slew nets split at 40 um, runs/lane_route_w.rst); record run signoff-lane-w-record (9e8871e) and sign-off signoff-lane-w (release, commit 9e8871e): SIGNOFF PASS
     - +1.4
     - 0.0
     - +8.8
     - 0
     - 0 markers
     - 124,165
     - 16,845
   * - top-eco-w
     - RTL 14bfaed and 6a26661, floorplan to route of top-route-v kept with ``make -o``, ECO round 1 and views on lane-route-w's views (6f3d781) with the scripts of 5fcea4c, views abfb2f3, 8 threads
     - dmt_top
     - ECO round 1 to GDS and views (runs/top_eco_w.rst); sign-off signoff-top-w (release): SIGNOFF FAIL on macros only, the top's database holding lane-route-v's abstract
     - +6.8
     - 0.0
     - +16.9
     - 0
     - 0 markers
     - 31,059
     - 4,321
   * - lane-route-x
     - commit 9ae136b (RTL 14bfaed, scripts of 5fcea4c), from an empty folder, 8 threads
     - dmt_lane
     - synthesis to GDS and views, every figure and view as lane-route-w's (runs/lane_route_x.rst); sign-off signoff-lane-x (release, commit a2de6df): SIGNOFF PASS
     - +1.4
     - 0.0
     - +8.8
     - 0
     - 0 markers
     - 124,165
     - 16,845
   * - top-route-x
     - commit 9ae136b (RTL 14bfaed and 6a26661, scripts of 5fcea4c), from an empty folder on lane-route-w's committed views, 8 threads, views a2de6df
     - dmt_top
     - synthesis to GDS and views, ECO round 1 as the final database (runs/top_route_x.rst); first reading signoff-top-x-try (``--only``, six checks passed); sign-off signoff-top-x (release, commit 1a9fe48): SIGNOFF PASS
     - +23.0
     - 0.0
     - +19.5
     - 0
     - 0 markers
     - 31,126
     - 4,326
   * - top-route-y
     - commit 3002bc9 (RTL 873fc67's top is the same as 14bfaed's), from an empty folder on lane-route-x's committed views, 8 threads
     - dmt_top
     - synthesis to GDS and views, every stage and view as top-route-x's (runs/top_route_y.rst); no sign-off run
     - +20.1 (ECO round 1, flow's figure)
     - 0.0
     - +15.3 (flow's figure)
     - 0
     - 0 markers
     - 31,126
     - 4,326
   * - lane-route-y
     - RTL 873fc67, flow 0757803, from an empty folder, 8 threads
     - dmt_lane
     - ECO round 1's detailed route, stopped with the machine (runs/lane_route_y.rst)
     - -135.6 (routed, extracted)
     - -5,327
     - -9.6
     - 0
     - 0 violations
     - not read
     - not read
   * - top-route-z
     - commit a229ad8 (the top's RTL and scripts as in top-route-x), from an empty folder on lane-route-x's committed views, 8 threads
     - dmt_top
     - synthesis to views, every stage and view as top-route-x's (runs/top_route_z.rst)
     - +20.1 (ECO round 1, flow's figure)
     - 0.0
     - +15.3 (flow's figure)
     - 0
     - 0 markers
     - 31,126
     - 4,326
   * - lane-route-z
     - RTL 873fc67, flow 5745d72, from an empty folder, 8 threads
     - dmt_lane
     - synthesis to GDS and views, ECO round 2 and the clock-sink stage (runs/lane_route_z.rst); views not committed, no sign-off run
     - -13.0 (flow's extraction)
     - -38.0
     - +1.4
     - 0
     - 0 violations
     - 123,861
     - 16,815
   * - lane-route-aa
     - RTL 873fc67, flow of c8b0865 to ECO round 1, from an empty folder, 8 threads; threshold swaps (flow/lane/vt_swap.tcl) as a trial on round 1's lane
     - dmt_lane
     - to 6_final through round 2, the clock-sink stage and the threshold swaps (flow 267f29a); sign-off timing +3.5 ps setup, +5.1 ps hold at FF, 3 slew pins over (run signoff-lane-aa-timing); views not committed (runs/lane_route_aa.rst)
     - +3.4 (flow's extraction)
     - 0.0
     - +5.1
     - 0
     - 0 violations
     - 123,883
     - 16,817
   * - lane-route-aa (repeater stage)
     - RTL 873fc67, flow e4107ec, from lane-route-aa's clock-sink stage
     - dmt_lane
     - repeater stage, threshold swaps, GDS and views; views committed at 89dbb98 (runs/lane_route_aa.rst)
     - +3.5 (flow's extraction)
     - 0.0
     - +5.1
     - 0
     - 0 violations
     - 123,902
     - 16,820
   * - signoff-lane-aa
     - 89dbb98, signoff run --record -j 12
     - dmt_lane
     - full sign-off: SIGNOFF PASS, 29 passed (runs/lane_route_aa.rst)
     - +3.3
     - 0.0
     - +5.1
     - 0
     - drc passed, 0 router violations
     - 123,902
     - 16,820
   * - top-route-aa
     - ece22a9, from an empty folder on lane-route-aa's views before the repeater stage, 8 threads
     - dmt_top
     - synthesis to views; Liberty views written again with the final lane views, committed at df37aee (runs/top_route_aa.rst)
     - +17.8 (ECO round 1, flow's figure)
     - 0.0
     - +9.1 (flow's figure)
     - 0
     - 0 markers
     - 31,115
     - 4,337
   * - signoff-top-aa
     - df37aee, signoff run --record -j 12
     - dmt_top
     - full sign-off: SIGNOFF PASS, 30 passed (runs/top_route_aa.rst)
     - +17.8
     - 0.0
     - +9.1
     - 0
     - drc passed, 0 router markers
     - 31,115
     - 4,337
   * - lane-route-ab
     - 0f763ba, clean make -j2 signoff from an empty folder, 8 threads
     - dmt_lane
     - every stage to 6_final, GDS and views (08:32); views committed in the run's checkout at 82991ca; signoff-lane-ab and top-route-ab running at 09:00 (runs/lane_route_ab.rst)
     - +10.7 (flow's extraction)
     - 0.0
     - +6.8
     - 0
     - 0 violations
     - 123,892
     - 16,819
