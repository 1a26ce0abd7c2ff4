top-route-h: the top with its converter channels on M5, built by make signoff from a clean checkout
=====================================================================================================

Pass h is the first build of the top with the change that run top-route-g tried and committed
(d5c0b6e): the converter channels' M2 and M3 capacity cut to 0.2 in global route, so that the
converter wires climb to M5, and repair_design with a 100 um wire limit in placement. It was built
by ``make signoff`` in a fresh clone of the repository with an empty build folder
(runs/make_signoff_h.rst), on the lane of that same run, whose figures, netlist and views equal
run lane-route-g's (the lane repeats exactly at 8 threads).

Stage times from the logs' dates: floorplan from 02:20, power grid 3 minutes, placement 3, clock
tree 2, global route 4, detailed route 14 (0 markers), final 1, views a minute for each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - clock tree
     - global route
     - routed, extracted
   * - Setup WNS at SS
     - -26.4 ps
     - -93.4 ps
     - -96.2 ps
     - -90.2 ps (TNS -2.08 ns)
   * - Hold WNS at FF
     - -1.9 ps
     - +6.4 ps
     - -41.9 ps
     - -6.0 ps
   * - Cells
     - 25,712
     - 28,504
     - 28,629
     - 28,629
   * - Top insertion at SS
     - ideal
     - 889 ps
     - 928 ps
     - 891 ps

Against top-route-g (same lane views, channels on M3): extracted setup -90.2 ps against -130.0 ps,
hold at FF -6.0 ps against -11.6 ps, 1,135 more cells (the repeaters of the 100 um limit were
not counted apart), the same slack figures as the trial in top-route-g. The worst setup path is still a converter input,
adc_data[9] into lane 1; the worst hold path runs from the stream distributor's lane 5 slice to
the east configuration relay (-6.0 ps), and adc_data[58] into lane 7 follows at -4.9 ps. The
lanes' registers sit -13 to +28 ps from the top's at SS and +6 to +66 ps at FF by the views.

Picture: runs/dmt_top_route.png (this run).
