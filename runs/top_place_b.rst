top-place-b: top level placed with the lane views of lane-place-b
=================================================================

The top's synthesized netlist (19,554 cells, eight lanes as black boxes) was placed on a die of
923.2 x 354.2 um, with the eight lanes of lane-place-b in the orientations of the plan (north
row MY, R0, MY, R0, south row R180, MX, R180, MX), the spine between the rows and three
channels between the columns. The top's floorplan check passed all 76 items and the lane's all
91 (``make check-floorplan check-floorplan-top``).

The top's cells sit in the spine and the channels only, so their local density is high (86%
of the rows that are free of lanes). The worst setup path is the shared configuration bus::

    u_cdc/u_core/cfg_addr[2]/QN (SDFHx1)            125 ps
    nine buffers along the spine                    687 ps
    g_lane[7].u_lane/cfg_addr[2]                    812 ps, slack -178 ps

The configuration address, write data and write flag leave one register at the west end of the
spine and fan out to all eight lanes, up to 900 um away. The lane's 600 ps input budget leaves
the top 400 ps, and the wire alone takes more. The fix is a register stage for the shared
configuration bus in the middle of the spine, which also serves the tap bus. It is an RTL
change and has not been made.

The lane views have ideal clocks (no tree yet), so these figures leave out the lane's
insertion delay. Not checked: clock trees, routing, shift mode, and the early sign-off of the
top, which stops for want of a typical-corner view of the lane.
