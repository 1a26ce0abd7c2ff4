lane-route-ab: the lane of the clean make signoff of commit 0f763ba
===================================================================

The clean ``make signoff`` that issue 44 asks for was started at commit 0f763ba, in a checkout of
its own whose ``build`` folder was empty, on 2026-12-30 at 01:45::

  make -j2 signoff

Its runs are named lane-route-ab (this record), top-route-ab, signoff-lane-ab and signoff-top-ab.
An earlier start of the same command at the same commit, on the machine before this one, reached
the lane's repeater stage and was stopped with that machine; its build folder did not come back,
so this run began from nothing. Its lane stages gave the same figures as this run's through ECO
round 2's estimate.

Each stage's products are stamped by the content of the files that made them, so a make started
again in the same folder goes on from the last finished stage. The lane's views are copied into
``views/dmt_lane`` and committed in that checkout as soon as the flow has written them, so that
the lane's sign-off, which starts as soon as they and the GDS exist, compares this build's views
(``rebuilt``).

On this machine (15 cores of 2.0 GHz) the lane's stages, each on 8 threads, took about 1.9 times
as long as lane-route-aa's: detailed route 65 minutes (03:24 to 04:29) against 35.

Stages
------

Flow's figures (``build/dmt_lane/reports/*_figures.txt``), setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Stage (ended)
     - Setup at SS
     - Hold at FF
     - Other
   * - placement (02:34)
     - -5.5 ps (TNS -21.1)
     - -12.9 ps
     - 113,581 cells, 54.3% utilization
   * - tree (02:50)
     - -2.9 ps (TNS -5.8)
     - +2.5 ps
     - 122,966 cells; register insertion 339.0 ps at SS
   * - global route (03:24)
     - -21.4 ps (TNS -458.2)
     - -8.9 ps
     - 123,121 cells, no overflow
   * - detailed route (04:29), extracted
     - -17.7 ps (50 endpoints, TNS -351.5)
     - -10.7 ps (44 endpoints)
     - 0 router violations, 535 slew pins at SS
   * - ECO round 1, on its own estimate
     - +5.5 ps
     - +7.0 ps
     - 13 slew pins at SS; every signal wire routed again
   * - ECO round 1 (06:00), extracted
     - -32.1 ps (29 endpoints, TNS -345.5)
     - +5.8 ps (+3.7 ps at SS)
     - 46 slew pins at SS
   * - ECO round 2, on its own estimate
     - +8.0 ps
     - +7.7 ps
     - 15 nets repaired again for slew, 121 delay cells, 195 new or resized cells

Placement, the tree and global route gave lane-route-aa's figures to the tenth of a
picosecond. Detailed route gave lane-route-z's (-17.7 ps, -10.7 ps), not lane-route-aa's
(-12.2 ps, -9.5 ps), from the same global route at the same thread count.

ECO round 2 was routed with 0 violations at 06:47, and the clock-sink stage found 2 register
clock pins over 55 ps at TT, as in lane-route-aa. The stages that follow (the repeater stage, the
threshold swaps, GDS and views) and the lane's sign-off had not ended when this was written
(07:10).
