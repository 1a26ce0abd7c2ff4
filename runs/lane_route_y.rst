lane-route-y: the lane of the mended RTL, from an empty folder
==============================================================

The lane of commit 873fc67, which mends the transmit fault (runs/rx_offset_sweep_y.rst), was
built from synthesis in an empty folder on 8 threads::

  make -j2 NUM_CORES=8 lane-final lane-views

Synthesis gave 112,855 cells (101,590 without buffers and ties), against 112,883 (101,630) for
lane-route-x. Placement ended at -5.5 ps setup (TNS -21.1) and -12.9 ps hold at FF with 113,581
cells, and the tree at -2.9 ps setup and +2.5 ps hold at FF.

Global route
------------

The first start stopped in the global route's last session (flow/lane/grt_final.tcl): the
incremental route after the last setup repair, which had swapped the threshold voltage of 896
cells and moved cells by 8 um in all, ended with overflow that it could not clear::

  [ERROR GRT-0116] Global routing finished with congestion.

The stage's first full route had needed 22 extra iterations to clear overflow in the butterfly's
multipliers (0 overflow in the end, M2 56.4% and M3 49.9% of their derated resources). A
session on the saved database showed that ending the incremental route with
``-allow_congestion`` and routing every net again leaves 0 overflow, in 4 minutes 41 seconds.
Commit 0757803 does that, and the second start went on from that stage.

The full route makes its own detours, which the setup repair before it did not see. The stage
ended at -102.6 ps setup (TNS -5,624.1) and -8.9 ps hold at FF, with 123,121 cells, where the
setup repair had reached -4.6 ps on the incremental route. The worst paths start at three
registers that feed the multipliers (``u_twiddle`` channel 0's ``real_magnitude[0]`` and the
operand unit's ``lane_real[19]`` and ``lane_real[27]``). The net ``twiddle_real[0]``, whose
pins span 35.7 x 8.1 um, was routed with 196 um of wire (27.3 fF) and has a 367 ps slew at its
INVx1 driver. The same route with ``-critical_nets_percentage 10`` gave the same figures.

Detailed route and ECO round 1
------------------------------

Detailed route ended with 0 violations. Extracted, the routed lane was at -135.6 ps setup at SS
(183 endpoints, TNS -5,327) and -9.6 ps hold at FF (34 endpoints), with 558 pins over the slew
limit. ECO round 1 repaired to +3.8 ps setup at SS and +7.0 ps hold at FF on its own estimate,
with 775 new or resized cells, destroyed every signal wire and began to route again.

The machine was stopped during that route, and the run ended there: ECO round 1's extracted
result, round 2, the clock-sink stage and the views were never made. A trial of the stage
without the full route (the incremental route ended with ``-allow_congestion`` and its overflow
left to the detailed router), in a folder of its own and from an uncommitted script, was in
detailed route at the same stop and gave no result; it was not run again. Run lane-route-z
(runs/lane_route_z.rst) repeated this build through global route with the same figures, and
went on with a setup repair after the full route.
