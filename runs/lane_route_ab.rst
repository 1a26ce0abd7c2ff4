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
clock pins over 55 ps at TT, as in lane-route-aa, and routed their buffers with 0 violations
(07:22). The repeater stage (flow/lane/slew_split.tcl) found 71 pins over 288 ps at some corner,
37 of them limited by their wire on 13 nets, and put in 14 BUFx6f repeaters; its router ended
with 0 violations at 08:10. The threshold swaps (flow/lane/vt_swap.tcl) then ran on its
extraction:

.. list-table::
   :header-rows: 1

   * - 5_6_slew, flow's extraction
     - Setup at SS
     - Hold
     - Pins over 288 ps at SS
   * - before the swaps
     - -13.4 ps (9 endpoints, TNS -65.0)
     - +0.2 ps at FF, +9.1 ps at SS
     - 32
   * - after 50 swaps (08:18)
     - +10.7 ps (0 endpoints; +100.7 ps at TT, +149.4 ps at FF)
     - +6.8 ps at FF, +9.1 ps at SS
     - 7, none over sign-off's 320 ps (worst waddr_in[3] of bank 2, 313.4 ps)

The swaps were 24 for setup, 2 for hold and 24 for slew. 123,892 cells, 16,818.7 um2, 4.3% SLVT,
57.7% utilization. This lane ends the flow's stages 7.2 ps better at SS than lane-route-aa's
(+3.5 ps).

The final stage saved the database at 08:18 with the same figures (clock insertion 338.8 ps at
SS, register arrivals 290.0 to 436.5 ps), and the GDS (08:30) and the three corners' views
(08:29 to 08:32, each corner in a session of its own) followed. The views differ from
lane-route-aa's committed ones in the abstract's obstructions (11 lines) and in the register
insertion by at most 1.0 ps (mean 284.7 ps at SS against 284.8).

The copy step that was to commit the views before the lane's sign-off started matched its own
command line and waited; the views were copied and committed in the run's checkout at 08:40
(82991ca, not on main), eight minutes after the lane's sign-off (signoff-lane-ab, ``signoff run
-j 6``) had started beside the top's layout (top-route-ab). That sign-off therefore may read the
earlier views in its ``rebuilt`` check, and make runs it again whenever ``make signoff`` runs.

The layout picture runs/dmt_lane_route_ab.png is this build's final database
(flow/lane/image.tcl).

When this was written (09:00), signoff-lane-ab and top-route-ab were running.

