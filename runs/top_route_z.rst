top-route-z: the top laid out once more on the committed lane views
===================================================================

The build folder of top-route-y went with the machine it was on, so the top was laid out again
from synthesis in an empty folder at commit a229ad8 (the top's RTL and flow scripts as in
top-route-x), on 8 threads, on the lane views committed in views/dmt_lane (those of
lane-route-x), beside the lane of run lane-route-z::

  mkdir build/lane_views_w && cp views/dmt_lane/* build/lane_views_w/
  make -j2 NUM_CORES=8 LANE_DIR=build/lane_views_w -o build/lane_views_w/dmt_lane.lef \
    -o build/lane_views_w/dmt_lane_slow.lib -o build/lane_views_w/dmt_lane_fast.lib \
    -o build/lane_views_w/dmt_lane_typical.lib -o build/lane_views_w/dmt_lane_slow_clock.txt \
    -o build/lane_views_w/dmt_lane_typical_clock.txt -o build/lane_views_w/dmt_lane_fast_clock.txt \
    top-views

It ran from 18:46 to 22:11, slowed by two lane builds and CI beside it. Every stage gave the
figures of top-route-x and top-route-y: placement -25.7 ps setup at SS (TNS -308.5) and +3.2 ps
hold at FF, the tree -10.4 ps and +16.9 ps, global route -47.1 ps and +8.9 ps, 0 router
markers, and ECO round 1, the final database, +20.1 ps setup at SS and +15.3 ps hold at FF by
the flow's own extraction, with 31,126 cells and 4,325.7 um2. Its LEF and the Liberty of each
corner are byte for byte those committed in views/dmt_top (``cmp`` of the four files).

This build's GDS and views were made with the views of lane-route-x. Which lane the top is
signed off with is in the README's status.
