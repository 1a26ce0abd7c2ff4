lane-route-z: the lane of the mended RTL, with a setup repair after the full global route
=========================================================================================

The lane of RTL 873fc67 was built again from an empty folder on 8 threads, on the machine
that replaced the one of run lane-route-y::

  make -j2 NUM_CORES=8 build/dmt_lane/5_1_1_grt.odb
  make -j2 NUM_CORES=8 lane-final lane-views

Synthesis (112,855 cells, 101,590 without buffers and ties), placement (-5.5 ps setup at SS,
TNS -21.1, -12.9 ps hold at FF), the tree (-2.9 ps, +2.5 ps) and the first global-route session
gave the figures of lane-route-y, and so did the last global-route session at commit 0757803:
-102.6 ps setup at SS (TNS -5,624.1), -8.9 ps hold at FF, after the full route that detours the
multipliers' operand nets (runs/lane_route_y.rst).

Global route
------------

The last global-route session (flow/lane/grt_final.tcl) now repairs setup once more on the
guides of the full route, reroutes the changed nets incrementally and leaves any overflow to
the detailed router. The two sessions ran side by side from the same first session's database
(the second in a folder of its own, on the script as committed here):

==============================  ============================  ======================
last global-route session       setup at SS                   hold at FF
==============================  ============================  ======================
commit 0757803, full route      -102.6 ps (TNS -5,624.1)      -8.9 ps (TNS -372.3)
this commit, repair after it    -21.4 ps (TNS -458.2)         -8.9 ps (TNS -372.3)
==============================  ============================  ======================

The repair resized 454 cells (447 threshold swaps, 7 upsized), and the incremental route
after it ended without overflow (no GRT-0115). 123,121 cells, 16,705.9 um2, 4.3% SLVT. The
worst endpoints left are the transmit buffer's clock gate enables from the port ``tx_valid``,
whose budget the ECO rounds repair.

Detailed route and ECO rounds
-----------------------------

The build went on from this session's database in its own folder (the build at commit 0757803
beside it was stopped, below):

.. list-table:: Stage figures of lane-route-z after global route
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - routed (21:06 to 21:54), extracted
     - -17.7 ps (50 endpoints, TNS -351.5)
     - -10.7 ps at FF (44 endpoints), +16.5 ps at SS
     - 0 router violations, 535 slew pins at SS
   * - ECO round 1, on its own estimate
     - +5.5 ps
     - +7.0 ps at FF, +11.2 ps at SS
     - 755 new or resized cells, every signal wire removed and routed again (0 violations)
   * - ECO round 1, extracted
     - -30.0 ps (29 endpoints, TNS -307.4)
     - +5.4 ps at FF, +3.8 ps at SS
     - 45 slew pins at SS
   * - ECO round 2, on its own estimate
     - +7.1 ps
     - 0.0 ps at FF, +9.8 ps at SS
     - no slew pin

The lane of lane-route-y, from the full route without the repair after it, had -135.6 ps
routed and +3.8 ps on ECO round 1's estimate (runs/lane_route_y.rst).

The build at commit 0757803 was stopped in its detailed route: the three detailed-route and ECO
sessions then running (both lanes and the top) held 46 of the machine's 47 GB.

ECO round 2 did not stop on a pin without access this time, and it and the clock-sink stage
(two register clock pins over the clock slew limit at 59.8 ps given a buffer each) ended with 0
router violations. The final database, extracted by the flow, misses setup:

==============================  ============================  ======================
final database (00:37)          setup at SS                   hold
==============================  ============================  ======================
6_final, flow's extraction      -13.0 ps (TNS -38.0)          +1.4 ps at FF, +10.1 ps at SS
==============================  ============================  ======================

123,861 cells, 16,815.0 um2, 4.3% SLVT, 57.7% utilization, 670,329 um of wire. The worst
paths run from the ports ``tap_addr`` and ``tap_wdata`` to the write pins of the tap register
file (``u_bin_unit/u_tap_port.u_taps/u_macro``): ``tap_addr[3]`` arrives at ``waddr_in[3]``
at 1,261.3 ps against 1,248.4 ps required, after two hold buffers of the ECO (``eco_hold_74``,
96.0 ps, and ``eco_hold_297``, 44.3 ps) that meet the macro's 50 ps hold requirement. Round 2
had these endpoints at +7.1 ps on its own estimate; whether the 20 ps came from its routes or
from the clock-sink stage's was not separated.

The views (abstract LEF, the Liberty of each corner, each corner's register insertion figures)
all differ from those committed from lane-route-x. In the LEF only the obstruction rectangles
differ, 157.469 um high where the committed ones are 157.424; the pins are the same. The views
were not committed, since the lane misses setup, and the top was not laid out on them.

A reading of the sign-off command's timing group, run signoff-lane-z-timing
(``signoff run signoff/dmt_lane.toml --only timing -j 8 --out build/signoff_try/lane_z``, at
commit ff2fe43), said::

  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_banks.g_bank[3].u_ram/_105_/A 0.3363 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst u_banks.g_bank[3].u_ram/_105_/A 0.3363 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.017811 ns (at least 0), tap_addr[3] to u_bin_unit/u_tap_port.u_taps/u_macro/waddr_in[3]; 7 of 30985 endpoints miss, by 0.07084 ns in all
  PASS  corners      11 of 11 items passed

so the sign-off command finds the same paths 4.8 ps worse than the flow, and one slew pin that
the flow's last stages left.

Not run on this build: the lane's sign-off command in full, the scan shift simulation and the
four-state check of its netlist, and the own checks.
