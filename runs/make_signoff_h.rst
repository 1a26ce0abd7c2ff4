make-signoff-h: make signoff as one target from a clean checkout
==================================================================

The repository was cloned into a fresh folder whose build folder was an empty link to a scratch
disk, and ``make -j2 NUM_CORES=8 SIGNOFF='signoff run -j 8 --record' signoff`` ran there (the
sign-off's thread count was raised to 12 from the second start on). The target was started four
times in the same folder; make redid only what was missing or older than its inputs.

1. 23:47, commit 1517616. Synthesis of both levels, then the lane to global route (placement 24
   minutes, tree 4, global route 14 and its last repairs 2). At 00:57 the kernel killed the
   lane's detailed route for memory (make's exit 2, the router's 137): two trial sessions of
   about 20 GB each ran beside it (runs/lane_route_h.rst). The trials were stopped.
2. 01:44, commit e175f0b (LANE_ECO made 1 by default, pulled into the clone). The lane's detailed
   route ran 01:44 to 02:13 with 0 markers. The ECO's marker rounds had diverged in a test by
   then, so LANE_ECO went back to 0 (dbd6184) and make was stopped as the ECO's extraction began.
3. 02:13, commit dbd6184. Fill, final reports, the lane's views and its netlist, equal to run
   lane-route-g's; the top from its floorplan to its views (runs/top_route_h.rst); then sign-off
   of the lane: SIGNOFF FAIL, 21 checks passed, drc and lvs stopped with "there is no file
   build/dmt_lane/6_final.gds". The target depended on the views alone, and the GDS of both levels
   are made by the final targets. The top's sign-off stopped on the same error and the run was
   ended. ``make -n signoff``, run then to see the fixed target's steps, started the sign-off
   recipe for real, because GNU make runs a recipe line that names $(MAKE) under -n; it was
   killed half an hour later. Both faults are mended (72882ce: signoff depends on final;
   fe9dbf4: no $(MAKE) in the recipe).
4. 03:44, commit 72882ce: the GDS of both levels (2 minutes), then sign-off of both levels with
   ``--record`` at 12 threads: the lane 03:46 to 04:13, the top 04:13 to 05:23, its drc on 670
   windows most of that. The own checks followed; see the last section.

Sign-off of pass h
------------------

Both levels' verdicts are SIGNOFF OPEN: every check that failed is on the pending list, and none
failed outside it.

- dmt_lane: 23 checks passed; open: size, rtl, slack, clocks, electrical. Every figure equals
  lane-signoff-g's (setup -16.8 ps at SS, hold -14.1 ps at FF, 73 slews at SS, port skew 50.9 ps;
  IR 0.747% VDD and 0.635% VSS; 111.9 mW; mutants 29 of 30 and 20 of 20); drc (258 rules) and
  lvs pass on the GDS that make now builds.
- dmt_top: 25 checks passed; open: slack, clocks, electrical, levels.

.. list-table::
   :header-rows: 1

   * - dmt_top
     - top-signoff-g (channels on M3)
     - pass h (channels on M5)
   * - Setup at SS
     - -117.1 ps, 50 endpoints
     - -69.0 ps, 44 endpoints (adc_data[9] into lane 1)
   * - Setup at TT
     - -23.8 ps
     - passes
   * - Output setup at SS
     - -37.8 ps, 13 endpoints
     - -27.6 ps, 5 endpoints (dac_data from lane 7)
   * - Hold at FF, TT
     - -25.8 ps (5), -6.4 ps
     - -24.4 ps (13), -1.9 ps (2), adc_data[58] into lane 7
   * - Pins over the slew limit
     - 3, worst 360 ps
     - 1, 417 ps at wire12770/A (a dac_data repeater)
   * - Clock pin slew at TT
     - 105.9 ps
     - 98.3 ps (u_cdc/u_core/cfg_wdata[28])
   * - IR drop VDD, VSS
     - 0.563%, 0.827%
     - 0.596%, 0.834% (limit 1.75%)
   * - Power in the workload
     - 901.1 mW
     - 901.1 mW
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - drc, lvs
     - pass
     - pass

levels fails because the lane's own run says OPEN. runs/signoff.csv holds this run's figures.

Own checks
----------

The target's own checks ran from 05:23 to 06:32 on the same results (build/own_checks), and the
target then ended with make's exit 2, because both sign-offs are OPEN and several own checks
fail. Every step of the target ran; this is its first whole run from a clean checkout (2 h 48 min for the
last start; the earlier starts are above).

.. list-table::
   :header-rows: 1

   * - Own check
     - dmt_lane
     - dmt_top
   * - SLVT share (at most 25%)
     - passes (2.33%)
     - passes
   * - RC estimate, nets above 5 fF within 10% (95%)
     - fails: 80.08% of 13,959
     - fails: 58.73% of 8,377
   * - worst 1,000 setup endpoints within 20 ps of sign-off
     - fails: 271 off, worst -53.2 ps
     - fails: 525 off, worst -119.1 ps
   * - endpoints that met their stage margin and fail sign-off
     - none
     - 4
   * - flat timing at SS (both netlists, each lane's SPEF)
     - 
     - setup -99.7 ps (adc_data[9] into lane 1; -491.2 ps in pass g on cfg_wdata into lanes 3
       and 7, now gone), hold -19.5 ps; lanes 1 and 5 clocked -43.6 ps from the top's (window
       30 ps)
   * - flat timing at FF
     - 
     - setup -2.1 ps, hold -34.7 ps; lanes 3 and 7 clocked +47.2 ps from the top's
   * - self-test: each own check on its bad input
     - 5 of 5 cases: each check failed on its bad input
     -
   * - scan shift through every chain of the routed netlist
     - 4 chains pass
     - 34 chains pass at 100 MHz
   * - four-state check of the routed netlist
     - passes
     - passes

Flat timing reads the converter inputs 30 ps worse than the top's sign-off through the lane's
views (-99.7 against -69.0 ps).
