top-route-y: the top laid out again on the committed lane views
================================================================

The build folder of top-route-x went with the machine it was on. The top's RTL and flow scripts
did not change with the lane mend of commit 873fc67, and its stages read only the lane's views,
so the top was laid out again from synthesis in an empty folder at commit 3002bc9 (RTL of
14bfaed for the top, flow scripts of 5fcea4c), on 8 threads, on the lane views committed in
views/dmt_lane, while the lane of the mended RTL was built beside it (runs/lane_route_y.rst)::

  mkdir build/lane_views_w && cp views/dmt_lane/* build/lane_views_w/
  make -j2 NUM_CORES=8 LANE_DIR=build/lane_views_w -o build/lane_views_w/dmt_lane.lef \
    -o build/lane_views_w/dmt_lane_slow.lib -o build/lane_views_w/dmt_lane_fast.lib \
    -o build/lane_views_w/dmt_lane_typical.lib -o build/lane_views_w/dmt_lane_slow_clock.txt \
    -o build/lane_views_w/dmt_lane_typical_clock.txt -o build/lane_views_w/dmt_lane_fast_clock.txt \
    top-views

It ran from 15:50 to 17:16: synthesis 1 minute, floorplan to placement 6, the tree 3, global
route 3, detailed route and extraction 39, ECO round 1 32, and the final reports and views 2.
Every stage gave the figures of top-route-x (runs/top_route_x.rst):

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

The final database has 31,126 cells, 4,325.7 um2 of cell area and 1.5% SLVT, with 0 router
markers. Its LEF and the Liberty of each corner are byte for byte those committed in
views/dmt_top (``cmp`` of the four files), so nothing under views/dmt_top changed.

The lane positions that doc/handoff.rst gives were read from this run's floorplan database.

What this run leaves open
-------------------------

- The top was laid out on the lane views of lane-route-x, which do not hold the mend. Its
  sign-off needs the views of the mended lane, and its layout stands only if that lane's
  abstract equals the committed one (runs/lane_route_y.rst says whether it does).
- No sign-off command has run on this build.
