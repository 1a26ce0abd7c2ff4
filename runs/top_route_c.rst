top-route-c: the top's trees, routing and GDS on the new RTL
============================================================

This run took the placed top of top-place-c through the project's clock tree, global route,
detailed route, fill, extraction and GDS stages (flow/top, scripts of commit 6d86c27 and the
abstract stage of commit ff2f847). The lanes were seen through views written from the lane's
global-route database of lane-route-c (``ABSTRACT_STAGE=5_1_grt``), which carry the lane's tree
but placement wires. The GDS merges the routed lane's GDS of lane-route-c.

The placed views carry the whole ideal clock net of a lane on its clk pin (5.3 pF), so the tree
builder had given the lane pins 8.3 ns in an earlier trial. With the tree-built views the
builder takes the lanes' insertion delay from their views, and the lanes' registers land 13 to
38 ps ahead of the top's own at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - clock tree
     - global route
     - extracted
   * - Setup WNS at SS
     - -22.4 ps
     - -122.0 ps
     - -183.4 ps
     - -182.6 ps
   * - Setup TNS at SS
     - -0.12 ns
     - -4.40 ns
     - -8.52 ns
     - -7.01 ns
   * - Hold WNS at FF
     - -2.4 ps
     - +19.7 ps
     - +15.1 ps
     - +5.2 ps
   * - Top cells
     - 23,012
     - 26,442
     - 26,552
     - 26,552

The detailed router's markers fell from 5,554 to 0 in four passes (34 minutes on 8 threads, 5.7
GB at its peak). Global route used M2 22.9%, M3 7.9%, M4 22.1%, M5 3.1%, M6 4.7% and M7 0.01%,
with no overflow.

The ten setup misses are all converter inputs into the lanes, for example::

    Startpoint: adc_valid[5] (input port clocked by clk)
    Endpoint: g_lane[5].u_lane (rising edge-triggered flip-flop clocked by clk)
     902.50  902.50   clock network delay (propagated)
     650.00 1552.50 v input external delay
     501.31 1501.31   clock network delay (propagated)   [at the lane's clk pin]
      86.07 1557.38   library setup time
             -182.58   slack (VIOLATED)

The input's budget counts from the mean register arrival (902 ps), while the lane's view takes
its setup from the lane's clk pin (501 ps). Whether the view's setup arc holds the lane's own
insertion delay decides whether this miss is real; flat timing across both netlists settles it
and has not run yet.

.. image:: dmt_top_route.png

The routed top: the spine between the two rows of lanes carries the top's logic and wires, and
the host and converter channels run north and south between the lane columns.
