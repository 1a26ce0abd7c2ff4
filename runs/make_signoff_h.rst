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
4. 03:44, commit 72882ce: the GDS of both levels, then sign-off of both levels and the own
   checks. This start was still running when this record was written; its results are not in
   this file.

What this shows: from a clean checkout, make builds both levels to views and GDS, and the lane
comes out equal to the pass before; the sign-off steps of the target had not been run whole
before, and their first run found the missing GDS. That make signoff ends whole, with every
step, has not yet been seen.
