lane-route-l: the post-route ECO on pass k's routed lane (trial)
================================================================

Trial l runs the lane's post-route ECO stage (flow/lane/eco.tcl, ``LANE_ECO=1``) on the routed,
unfilled database of pass k (run lane-route-k), in a trial build folder, with the scripts of
commit 08dc7cc at 8 threads. Its sign-off is run signoff-lane-l.

Two stops before the ECO ran
----------------------------

The first two tries ended with status 1 and no message in the stage's log, as the lane's global
route of pass k and the top's route of trial m had. The stage scripts' Tcl errors reach only the
session's standard output, which the flow sent to /dev/null. The flow now keeps it beside the log
(logs/STAGE.out) and shows its end on failure (commit 47aa498). With it kept::

   Error: eco.tcl, 87 invalid command name "NULL"

The port skew repair names its clock buffers in order, and the tree stage had already used the
same names, so ``dbInst_create`` returned NULL. It now takes the first free name (commit
08dc7cc). A second round of the ECO on this trial's output stopped the same way on the hold cells'
names, fixed in the working tree at landing.

Figures
-------

.. list-table:: ECO stage (the flow's extraction before, the ECO's own estimate on changed nets after)
   :header-rows: 1

   * - Figure
     - before
     - after the repairs (estimate)
     - routed and extracted
   * - setup WNS / TNS at SS
     - -42.7 / -422.8 ps, 68 endpoints
     - +19.9 / 0 ps
     - -11.1 / -28.6 ps, 3 endpoints
   * - hold WNS at FF / SS
     - -8.4 / -11.6 ps
     - +4.7 / +11.2 ps
     - +1.0 / +1.6 ps
   * - slew over the limit
     - 1 pin
     - 0
     - 0 in sign-off
   * - register clock spread at SS
     - 109.6 ps
     -
     - 109.2 ps

The repairs: 9 clock buffers ahead of early port registers' branches (worst port skew 43.6 ps
after), 8 slew buffers on 15 nets, setup repair, and 276 hold cells (264, 6 and 1 in three passes
at a 10 ps margin, 5 more at 20 ps for the endpoints that missed before), 393 new or resized cells
in all. The stage removed every signal wire (121,165) and rerouted from the guides: 34,888
markers after the first pass, then 6,308, 4,578, 262, 16, 1, 1 and 0.

What the trial shows
--------------------

The ECO closes hold and slew and takes setup from -42.7 to -11.1 ps, but the full reroute gives
every net a new route, and setup came out 31 ps worse than the repair's estimate. The three
endpoints left are the butterfly's stage registers into multiplier 1 (``u_butterfly/stage[5][27]``
to ``real_stage1[114]``), the same unit pair whose clocks the tree puts far apart. The flow's ECO
stage is now on by default with the full reroute (the mode that this trial ran). A mode that keeps
every unchanged wire (``ECO_REROUTE=changed``) is written and was running as a second round on
this trial's output at landing; its result is not known.

Sign-off (run signoff-lane-l, SIGNOFF FAIL, 26 passed): electrical now passes (slew), and so do
drc, lvs, IR, routing, clocks, equivalence, gate simulation, mutants and coverage. Open: setup
-11.1 ps at SS on 3 endpoints; hold -3.2 ps at SS in both modes on 6 endpoints (``tx_data[27]``
into the transmit buffer's word 31), where the ECO's estimate read +1.6 ps; and the check
``record``, which compares the setup figure with the one recorded for run signoff-lane-k, since
this trial's run was not recorded.
