top-route-aa: the top laid out on the lane of lane-route-aa
===========================================================

The top was laid out from synthesis in an empty folder at commit ece22a9 (the top's RTL and
flow scripts as in top-route-x and top-route-z), on 8 threads, on the views of lane-route-aa's
final database before the lane's repeater stage (runs/lane_route_aa.rst), copied to a folder of
their own::

  mkdir build/lane_views_aa && cp build/dmt_lane/dmt_lane.lef build/dmt_lane/dmt_lane_*.lib \
    build/dmt_lane/dmt_lane_*_clock.txt build/lane_views_aa/
  make -j2 NUM_CORES=8 LANE_DIR=build/lane_views_aa -o build/lane_views_aa/dmt_lane.lef \
    -o build/lane_views_aa/dmt_lane_slow.lib -o build/lane_views_aa/dmt_lane_fast.lib \
    -o build/lane_views_aa/dmt_lane_typical.lib -o build/lane_views_aa/dmt_lane_slow_clock.txt \
    -o build/lane_views_aa/dmt_lane_typical_clock.txt -o build/lane_views_aa/dmt_lane_fast_clock.txt \
    top-views

It ran from 14:36, and its final database was saved at 16:29, beside the lane's repeater
stage. Those lane views differ from the committed ones of lane-route-x in the mean register insertion (284.9 ps at SS against 272.3 ps)
and the obstruction's height (157.505 um against 157.424 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - placement
     - -50.7 ps (TNS -532.0)
     - +4.7 ps
     - 27,987 cells
   * - tree
     - -34.1 ps (TNS -804.7)
     - +18.0 ps
     - 30,874 cells
   * - global route
     - -61.1 ps (TNS -1,757.1)
     - +15.2 ps
     - no overflow
   * - detailed route, extracted
     - -70.1 ps (77 endpoints, TNS -2,840.5)
     - +7.7 ps
     - 0 markers, 39 minutes 28 seconds, 10.5 GB at its peak
   * - ECO round 1, on its estimate
     - +20.8 ps
     - +15.1 ps
     - 224 converter hold cells made shorter; 175 cells added and 168 resized
   * - ECO round 1, final database (flow's extraction)
     - +17.8 ps
     - +9.1 ps (+33.7 ps at SS)
     - 0 router violations; 31,115 cells, 4,337.3 um2, 2.0% SLVT

The placed, tree and global-route figures are 14 to 25 ps worse in setup than top-route-x's
on lane-route-x's views (-25.7, -10.4 and -47.1 ps); the ECO's figures are close to its
(+20.1 ps). ECO round 1 stopped once on a pin without an access point (net18671) and ran again
in a new session, as the flow provides. Clock insertion at SS is 611.4 ps (register arrivals
571.0 to 638.8 ps); the lanes' clock pins lie within 8.2 ps of each other at SS and 7.9 ps at
FF, and the lanes' registers -17.8 to -9.6 ps from the top's at SS and +5.7 to +13.6 ps at FF,
by the flow's estimate from the lane views.

Views on the final lane
-----------------------

After the lane's repeater stage, its views were written again (Liberty within 0.2 ps of the
ones above, the same LEF). The top's Liberty views were written again from the same top
database with those lane views, and the top's GDS was streamed with the final lane's GDS::

  make NUM_CORES=8 -o build/dmt_top/6_final.odb build/dmt_top/dmt_top_slow.lib \
    build/dmt_top/dmt_top_typical.lib build/dmt_top/dmt_top_fast.lib
  make -o build/dmt_top/6_final.def build/dmt_top/6_final.gds

The top's abstract LEF equals the committed one; its Liberty views are committed at df37aee.

The layout picture runs/dmt_top_route.png is this run's final database (flow/lane/image.tcl).

Scan and reset checks
---------------------

On the final database with the final lane's netlist, the scan shift simulation
(``tests/scan_shift/run.sh --simulator verilator --top dmt_top build/dmt_top/6_final.odb
build/dmt_lane/6_final.v``) shifted through all 34 chains (121,225 flops) at 100 MHz, and the
four-state reset check (``tests/four_state/netlist.sh --top dmt_top``) passed.

Sign-off
--------

``signoff run signoff/dmt_top.toml --record -j 12`` (run signoff-top-aa, commit df37aee, 18:08 to
19:26, after the lane's signoff-lane-aa) said::

  SIGNOFF PASS dmt_top: 30 passed; not applicable: frozen, antenna, faults, record

Its figures, recorded in runs/signoff.csv: setup +17.8 ps at SS, +116.5 ps at TT and +165.2 ps
at FF; hold +33.7 ps at SS and +9.1 ps at FF, in both modes; 899.7 mW for the die and 0.87% IR
drop (6.06 mV); clock latency 611.4 ps, register skew 67.8 ps, port skew 36.6 ps, clock slew
49.7 ps; 558,461 um of wire; drc, lvs, macros (the database's lane abstract against the lane's
LEF) and levels (signoff-lane-aa) pass; lines 97.7%, branches 96.1%, mutants 90.0% and 90.0% of
control, with the survivors 0, 19, 20, 93 and 101 of earlier runs. The release bars
(``--release``) were not applied.

Own checks
----------

``scripts/run_own_checks.sh top`` (with ``FLAT_THREADS=4``) on this build and signoff-top-aa:
flat timing of both levels in functional mode passes at SS (setup +10.9 ps inside every lane,
+15.2 ps from the top into a lane, +24.6 ps in the top, +51.9 ps from a lane to the top; hold
+23.0 ps inside a lane, +33.7 ps in the top) and at FF (hold +5.1 ps inside lane 0, +22.1 ps
from the top into a lane, +9.2 ps in the top, +39.5 ps from a lane to the top), with the lanes'
registers -5.8 to +2.9 ps from the top's at SS and +11.3 to +19.5 ps at FF. cell_mix passes
(top 2.01% SLVT, 625 of 31,115 cells; die 4.24%, 43,297 of 1,022,331), and so do the endpoint
dumps and ``margins``. ``rc_fit`` misses (62.49% of 8,160 nets above 5 fF within 10%, 398 of the
worst 1,000 setup endpoints more than 20 ps off, worst 84.0 ps), and ``margin_table`` misses
(derived placement 340 and 55 ps, tree 80 and 35, global route 90 and 35, route 90 and 35 for
setup and hold, against 0 and 0, 0 and 20, 0 and 15, 30 and 20); both are in signoff/pending.
