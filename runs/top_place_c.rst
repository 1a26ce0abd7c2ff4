top-place-c: top placement with spine relays, on the new grid
=============================================================

This run placed the top of commit bc8b069 (relays on the configuration bus, a registered receive
grant) with the placement views of lane-place-c, on the grid with M8 and M9 straps every 6.4 um
that the IR estimate asked for. The floorplan check passes all 76 items.

The configuration bus and the receive arbitration, which set the top's worst paths in
top-place-b, now meet. The last misses are the converter outputs of north-row lanes, whose
DAC nets run to the south edge::

    Startpoint: g_lane[1].u_lane (rising edge-triggered flip-flop clocked by clk)
    Endpoint: dac_valid[1] (output port clocked by clk)
              -22.39   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-b
     - top-place-c
   * - Synthesized top cells
     - 19,554
     - 20,032
   * - Placed top cells
     - 37,318 (taps counted)
     - 23,012 (taps not counted)
   * - Setup WNS, TNS at SS
     - -178 ps, -36.9 ns
     - -22.4 ps, -0.12 ns
   * - Hold WNS at FF
     - -0.6 ps
     - -2.4 ps

The lane views of placement carry no clock tree, so the converter and lane-boundary figures
leave out the lane's insertion delay of about 340 ps at SS. Not checked in this run: the top's
early sign-off on this database, shift mode.
