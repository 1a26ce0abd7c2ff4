lane-route-aa: the lane of make signoff's reported misses, and threshold swaps as the last repair
====================================================================================================

A make signoff from a clean checkout of commit c8b0865, reported from two machines, failed on the
lane's setup at SS (-17.3 ps, tap port inputs to the tap register file), hold at FF (-0.2 ps, one
scan input) and slew at bank read pins (up to 385.2 ps against 320). This run built the lane again
from an empty folder on this machine, with the flow of c8b0865, to see those paths, and tried two
changes in the last stages::

  make NUM_CORES=8 build/dmt_lane/5_4_eco.spef      (stopped and restarted at the global route)
  make NUM_CORES=8 lane-final lane-abstract          (stopped in round 2, below)
  make NUM_CORES=8 lane-final lane-abstract          (from round 2, flow of commit 267f29a)

While the build ran, the stamps of flow/lane/eco.tcl and flow/lane/vt_swap.tcl were written by
hand to each edited content before the stage that reads it started, so that make keeps the
products; the eco.tcl that round 1 ran held the lower slew limit's lines below, which act in
round 2 only. A restarted make that was stopped at once overwrote round 1's log, whose figures
here were read before that.

Stages to ECO round 1
---------------------

Synthesis (112,855 cells), placement (-5.5 ps setup at SS, -12.9 ps hold at FF), the tree
(-2.9 ps, +2.5 ps) and global route (-21.4 ps, TNS -458.2; -8.9 ps hold at FF) gave the figures of
lane-route-z to the tenth of a picosecond. Detailed route did not:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - routed (03:18 to 03:53), extracted
     - -12.2 ps (25 endpoints, TNS -85.0)
     - -9.5 ps (34 endpoints)
     - 0 router violations, 548 slew pins at SS (lane-route-z: -17.7 ps, -10.7 ps, 535)
   * - ECO round 1, on its own estimate
     - +6.6 ps
     - +7.1 ps
     - 715 new or resized cells, every signal wire routed again (0 violations)
   * - ECO round 1, extracted
     - -36.4 ps (24 endpoints, TNS -301.7)
     - +4.3 ps (+4.8 ps at SS)
     - 58 slew pins at SS (lane-route-z: -30.0 ps, +5.4 ps, 45)

So the detailed router's result differs between two builds of the same database on machines of
the same kind, and with it everything after; the reported build's slew and hold misses need not
appear here, and lane-route-z's did not include the hold miss.

ECO round 2 with a lower slew limit (stopped)
----------------------------------------------

Round 2 was first given a slew limit of 256 ps for picking the nets that it splits and buffers
(80% of sign-off's 320 ps), since sign-off's extraction had read bank read pins at 336 and
385 ps where round 2 had left none over 320 by the flow's. It repaired 162 nets for slew and
estimated +3.5 ps setup at SS, +7.1 ps hold at FF and no pin over 256 ps. All 93 buffers that
split wires level with the banks moved to the same row, 126.9 um up. The router then stopped
twice on pins without access points (DRT-1231, two scan flops' SI and D pins in the butterfly),
and in the third session still had 125 violations after 16 iterations, about three minutes
each; the run was stopped there, and the limit is not in the flow. The crowded row is the likely
cause, not shown.

Threshold swaps on ECO round 1's lane (trial)
---------------------------------------------

flow/lane/vt_swap.tcl swaps cells to their twins of another threshold voltage on an extracted
lane, which moves no cell and no wire. It was run on round 1's routed lane and its extraction,
in a folder of its own (``VT_SWAP_SOURCE=5_3_eco``, margins 10 ps setup, 5 ps hold, slew limit
288 ps), in under four minutes:

.. list-table::
   :header-rows: 1

   * - 5_3_eco, flow's extraction
     - Setup at SS
     - Hold at FF
     - Pins over 288 ps at SS
   * - before
     - -36.4 ps (24 endpoints, TNS -301.7)
     - +4.3 ps
     - 146
   * - after 90 swaps
     - +6.3 ps (0 endpoints)
     - +6.7 ps (+4.8 ps at SS)
     - 91

Setup took 22 swaps in two passes (two endpoints stayed under 10 ps), hold one, and slew 67
swaps of drivers of pins over 288 ps. Among them the tap port's path hold buffer
``eco_hold_68`` (BUFx2, R to SL) and the port's input buffer ``input11349`` (L to SL). SLVT
share 4.3%.

The sign-off command's timing groups on that lane (run signoff-aa-swap-timing, ``signoff run
signoff/dmt_lane.toml --only timing -j 8 -D lane=FOLDER``, the folder holding the swapped lane as
6_final.odb and this build's synthesized netlist) read it as the flow did:

.. list-table::
   :header-rows: 1

   * - signoff-aa-swap-timing
     - Setup
     - Hold
     - Other
   * - func and shift
     - +6.3 ps at SS, +98.1 ps at TT, +149.8 ps at FF
     - +4.4 ps at SS, +8.3 ps at TT, +6.4 ps at FF
     - slew: 44 pins over 320 ps at SS, worst u_banks.g_bank[5].u_ram/_087_/A at 676.3 ps
       (the flow's extraction: 676.29 ps); clock slew 61.3 ps at TT on 2 register clock pins
       (at most 60); parasitics and corners pass

The setup and hold rows of signoff/pending failed as stale on this lane ("nothing fails under
the pending row"). The slew and clock slew misses are those that round 2 and the clock-sink
stage repair in the flow, which this trial left out; the slew of a bank read pin here is the
flow's extraction's to the picosecond, so the stage's own slew figures after round 2 tell what
sign-off will read.

Round 2, clock sinks and threshold swaps, as the flow runs them
----------------------------------------------------------------

Round 2 then ran again from round 1's lane with the committed flow (no lower slew limit), from
06:46, and did not stop on a pin without access: 18 nets repaired for slew, 126 delay cells,
216 new or resized cells, +3.5 ps setup at SS and +7.1 ps hold at FF on its estimate, 0 router
violations. The clock-sink stage gave two register clock pins over 55 ps at TT (62.4 and
62.3 ps) a buffer each, with 0 router violations. Its extracted lane went to the threshold swaps:

.. list-table::
   :header-rows: 1

   * - 5_5_clock_sinks, flow's extraction
     - Setup at SS
     - Hold
     - Pins over 288 ps at SS
   * - before the swaps
     - -22.7 ps (6 endpoints, TNS -51.7)
     - +0.8 ps at FF, +10.2 ps at SS
     - 69
   * - after 59 swaps (6_final)
     - +3.4 ps (0 endpoints)
     - +5.1 ps at FF, +10.2 ps at SS
     - 31, of which 6 over 320 ps (worst u_banks.u_write/write_data[0][19]$_DFF_P_/D at
       410.2 ps)

Round 2's estimate (+3.5 ps) and its extraction after routing (-22.7 ps) are 26 ps apart, as in
lane-route-z (+7.1 and -13.0). Three endpoints stayed under the stage's 10 ps setup margin.
123,883 cells, 16,816.9 um2, 4.3% SLVT, 57.7% utilization.

The sign-off command's timing groups on this 6_final (run signoff-lane-aa-timing, ``signoff run
signoff/dmt_lane.toml --only timing -j 8 --out build/signoff_try/lane_aa``, at commit 267f29a)
said SIGNOFF PARTIAL with electrical OPEN:

.. list-table::
   :header-rows: 1

   * - signoff-lane-aa-timing
     - Result
   * - slack (36 of 36 items)
     - setup +3.5 ps at SS, +96.1 ps at TT, +148.2 ps at FF; hold +10.1 ps at SS, +12.8 ps at
       TT, +5.1 ps at FF, both modes
   * - electrical (7 of 13 items, 6 open)
     - slew: 3 pins over 320 ps at each corner in both modes, worst
       u_banks.u_write/write_data[0][19]$_DFF_P_/D at 410.1 ps at SS and
       u_banks.g_bank[5].u_ram/_076_/A at 406.8 ps, under the pending row
   * - clocks, parasitics, corners, exceptions, constrained, sdc
     - pass; clock slew 31.2 ps, port skew 34.2 ps

So on this build the stage meets setup and hold in sign-off, by the figures the flow read, and
the slew of three pins stays over the limit.

The final stage, GDS and the three views then ended without error. Those views were the ones
that run top-route-aa was laid out on (runs/top_route_aa.rst); they were not committed.

Repeaters on wire-limited slew pins (flow of e4107ec)
-----------------------------------------------------

The three pins over 320 ps each sat at the far end of a 75 to 112 um wire that round 2's
repair_design had given one BUFx16f or BUFx12f at the driver's end: the driver's own slew was
13 to 16 ps and the wire's resistance made the rest, so no swap of the driver could mend them.
A new stage, flow/lane/slew_split.tcl, runs on the clock-sink stage's lane and its extraction
(the same files as above), and the threshold swaps then run on its extracted result::

  make NUM_CORES=8 build/dmt_lane/5_6_slew.spef
  make NUM_CORES=8 lane-final lane-abstract

Two forms of the stage were tried on this lane and dropped before the committed one:

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - the resizer's net repair (``rsz::repair_net_cmd`` at 40 um, as round 2) on the 44 nets
       with a pin over 288 ps, buffers in the banks' band moved below it, no excluded cells
     - 68 buffers, 11 resized drivers, HB1xp67 delay cells taken as wire buffers; setup at SS
       -490.7 ps before the swaps; stopped
   * - the same with the flow's excluded cells and the HB family barred
     - 0 router violations, but three BUFx2 on one 116 um write-data net, one driving 29 fF of
       routed wire; setup -107.5 ps at SS and 5 pins over 320 ps before the swaps; stopped
   * - committed: BUFx6f repeaters on the line from the driver, at most 60 um apart, only for
       pins whose driver's slew is under half of the pin's, one chain for the pins of a net
     - see below

The committed stage found 69 pins over 288 ps at some corner, 30 of them wire-limited on 16
nets (the rest left to the swaps), and put in 19 repeaters; the router ended with 0 violations
after 35 nets were routed again. Then:

.. list-table::
   :header-rows: 1

   * - 5_6_slew, flow's extraction
     - Setup at SS
     - Hold
     - Pins over 288 ps at SS
   * - before the swaps
     - -24.4 ps (16 endpoints, TNS -136.7)
     - +0.8 ps at FF, +10.2 ps at SS
     - 39
   * - after 58 swaps (6_final)
     - +3.5 ps (0 endpoints)
     - +5.1 ps at FF, +10.2 ps at SS
     - 4, two of them macro address pins (waddr_in[3] of banks 2 and 3, 341.3 and 306.7 ps); the
       worst other pin 305.4 ps

123,902 cells, 16,819.7 um2, 4.3% SLVT, 57.7% utilization. The final stage, GDS and views ran
again; the abstract LEF equals the one that top-route-aa was laid out on, and the Liberty views
differ from those by at most 0.2 ps in register insertion and the lane's arcs. These views are
committed (89dbb98).

The layout picture runs/dmt_lane_route.png is this build's final database (flow/lane/image.tcl).

Sign-off and own checks
-----------------------

``signoff run signoff/dmt_lane.toml --record -j 12`` (run signoff-lane-aa, commit 89dbb98, 17:03
to 17:54) said::

  SIGNOFF PASS dmt_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures, recorded in runs/signoff.csv: setup +3.3 ps at SS, +96.1 ps at TT and +148.3 ps at
FF; hold +9.8 ps at SS, +12.7 ps at TT and +5.1 ps at FF, in both modes; 111.7 mW in the workload
and 0.71% IR drop (4.96 mV); clock latency 340.0 ps, register skew 146.0 ps, port skew 34.1 ps,
clock slew 31.2 ps; 671,580 um of wire, 0 router violations, drc and lvs pass; 123,902 cells,
16,819.7 um2, 57.7% utilization; lines 99.8%, branches 99.1%, mutants 96.7% and 100% of control.
The release bars (``--release``) were not applied.

On the final netlist the scan shift simulation (``tests/scan_shift/run.sh --simulator verilator
--top dmt_lane build/dmt_lane/6_final.v``) shifted through the 4 chains of 3,683 flops each at
100 MHz, and the four-state reset check (``tests/four_state/netlist.sh``) passed.

The own checks (``scripts/run_own_checks.sh lane``) passed cell_mix (SLVT 4.31%, 5,334 of
123,902 cells), the endpoint dumps and ``margins`` (no endpoint that met its margin after the tree
or global route fails sign-off), and missed ``rc_fit`` (81.41% of 14,597 nets above 5 fF within
10% of extraction, 149 of the worst 1,000 setup endpoints off by more than 20 ps, worst 68.4 ps)
and ``margin_table`` (derived margins: placement 210 and 60 ps, tree 80 and 35, global route 130
and 40, detailed route 130 and 40 for setup and hold, against 0 and 0, 15 and 12, 10 and 12, 20
and 10), both listed in signoff/pending.
