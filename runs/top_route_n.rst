top-route-n to -q: the top on the routed lane's views (trials)
=============================================================

The three trials run the top of the clean build (RTL 323d24c) in trial build folders at 6
threads, with placement from floorplan in trial n and trial n's placement in o and p. Trial n uses
the views of the routed lane of pass k (run lane-route-k), trials o and p those of the lane after
its post-route ECO (run lane-route-l).

Trial n: scan_out, converter reset registers, the flow's silent stops
---------------------------------------------------------------------

Changes from trial l: ``scan_out`` keeps its hold check and loses its setup check in functional
mode (commit 7874320), and each converter channel's reset register stands in its cluster and on
its converter group's tree (commit 87dba13). Placement went from -72.6 ps (a ``scan_out`` path in
trial l) to +29.3 ps; the tree stage +10.6 ps, global route +1.2 ps setup and -1.0 ps hold at FF;
the route stage ended normally and routed to 0 markers.

Extracted by the flow: setup -7.0 ps at SS, hold -13.0 ps at FF and -29.0 ps at SS. The lanes'
registers stood 8.5 to 15.1 ps before the top's at SS and 19.3 to 23.9 ps after them at FF, with
the lane pins 6.7 ps apart at SS. The hold misses were the converter groups: extracted, their
registers came about 95 ps later at SS than the tree stage's balance had them, so the core reset
register beside the west cluster (clocked by a spine group) missed hold into the channel's reset
register, and the adc inputs lost their hold delay. The clock path shows the cause: each of the
converter groups' six 40 um delay stages drove 8.1 to 8.4 fF and took 43 to 53 ps at SS, where the
tree stage estimated their wires at the trunk's extracted 0.124 fF a micron. The trunk has double
spacing; the groups' tap, root and stage nets had the default spacing.

Run signoff-top-n (``--only rtl,structure,crossings,grid,parasitics,clocks``) on trial n:
rtl, structure, crossings, grid and parasitics pass, with the net names of commit 8ac5acd and
the supplies of commit a8a83db, so their pending rows went (commit 02fe157). Clocks fails on two
core reset registers' clock pins at 126.3 ps slew at TT (``u_core_reset/rst_n[14]``) and on port
skew at TT, 51.3 ps against 50 on 14 of 258 port registers.

Trial o: double spacing on the groups' nets, balance on SS and FF together
--------------------------------------------------------------------------

The tap, root and stage nets of every group (44 nets, down to the first buffer of the builder's
own tree) take the trunk's double-spacing rule, and the groups are balanced on the sum of their
offsets from the lanes at SS and at FF instead of SS alone, which puts the two corners' offsets
equal and opposite (flow/top/clock_tree.tcl). At the tree stage the groups stood 15 to 25 ps
after the lanes at SS and 9 to 22 ps before them at FF; the route stage ended at 0 markers.

Extracted by the flow: the lanes' registers 19.9 to 27.1 ps before the top's at SS and 11.2 to
17.5 ps after at FF, the lane pins 7.2 ps apart at SS. Hold passes (+12.2 ps at FF, +37.1 ps at
SS), and setup misses by 57.5 ps at SS (TNS -1,606.6 ps): the stream distributor's grant
register reaches the receive slices through two HB4 hold cells (113 and 127 ps at SS), which the
tree stage's and global route's hold repairs put on that shared path::

   u_stream_dist/grant[2]$_SDFFE_PN1P_/QN   66.9   758.4
   u_stream_dist/hold16813/Y (HB4xp67)     113.3   871.7
   u_stream_dist/hold14856/Y (HB4xp67)     127.0   998.7
   ...
   g_rx_lane[3].u_slice/out_data[32]/D             1646.1   (required 1588.7)

Trial p keeps HB3 and HB4 out of the top's functional hold repairs, as the lane does since pass
k. It and the sign-off of trial o (run signoff-top-o) were running at landing.

Sign-off of trial o
-------------------

Run signoff-top-o (every check, on trial o with the views of run lane-route-l) was stopped at
the end of its session after equiv, gatesim, grid, rtl, crossings, bench, coverage and
placement had passed; the rest did not report. Run signoff-top-o-clk (``--only clocks``, next
session): port skew passes at every corner in both modes, and clock pin slew at TT fails on
``u_core_reset/rst_n[13]`` (108.8 ps) and ``rst_n[14]`` (74.7 ps) against 60 ps. Read from the
layout (``/var/cache`` analysis session, not committed): the two registers stand at the die's
south edge beside the converter clusters, since each drives a channel's reset register, and
the tree builder hung them on leaves of the column groups whose other registers stand about
130 um north. Commit 5094c11 puts them in the converter groups.

Trial p: the resizer stops on a converter input
-----------------------------------------------

Without HB3 and HB4 the tree stage's hold repair put chains of three HB2 cells on the adc inputs,
which then missed setup by 24.4 ps at SS, and global route's hold repair stopped with RSZ-3009
(``insert_buffer failed on drvr_pin 'adc_data[4]'``, "no loads specified"): every load of that
port was a kept converter cell, marked dont_touch after the tree stage. Commit 3dcd816 releases
the kept cells for each hold repair and keeps them again after it, and repairs the paths from the
ports first with every delay cell and the paths between registers after without HB3 and HB4
(``repair_top_hold`` in flow/top/converter.tcl).

Trial q: grant path closed, adc inputs short of setup
-----------------------------------------------------

Trial p's placement and tree stage, with commit 3dcd816. Tree stage setup -15.6 ps (adc inputs),
hold +10.6 ps at FF; global route setup -13.9 ps (adc inputs only), hold +7.9 ps at FF; route 0
markers. Extracted by the flow: setup -38.7 ps at SS (TNS -1,649.4 ps, adc inputs only; the
grant path no longer appears), hold +5.4 ps at FF and +35.9 ps at SS; lanes' registers 22.4 to
26.9 ps before the top's at SS and 11.7 to 14.9 ps after at FF, lane pins 4.5 ps apart at SS.

The worst adc input, read in the flow's final report::

   clock network delay (propagated)   715.9   (reference register, late)
   input external delay               650.0  1365.9
   hold17161/Y (HB2xp67)               57.8  1428.5
   hold14875/Y (HB4xp67)              115.1  1543.6
   input10585/Y (BUFx2), _468_ (AND2)  64.3  1608.1
   capture clock (cluster register, early)   623.2 - 30.0 uncertainty - 23.8 setup = 1569.4
   slack                                                               -38.7

Its hold slack at FF on the same path is +51.9 ps: the tree stage sized the hold delay on
estimated clocks. The reference register's arrival is the late one (5% derate) and the cluster's
the early one, and OpenSTA credits no reconvergence between a reference pin's path and the
capture path, so the derates alone take about 5% of both insertions (about 65 ps at SS) from
the input's budget. A single read of the SDC after the SPEF gives the same -38.7 ps as the flow's
report, so the flow's repeated reads of the SDC add nothing to it.

Commit b2df40d turns the top's post-route ECO on, with a converter step first
(``trim_converter_hold``): each adc input under the setup margin has its hold cells swapped for
shorter ones while its hold slack stays at 15 ps at every corner.

Trial q with the post-route ECO (qe)
------------------------------------

Trial q's routed top through the ECO stage of commit b2df40d (``TOP_ECO=1``, setup margin 10 ps),
in the worktree of that commit. Before, on the extracted top: setup -38.7 ps at SS on 87
endpoints, hold +5.4 ps at FF. The converter step made 86 hold cells shorter; the repairs then
estimated setup +10.1 ps and hold +20.0 ps at FF, with 159 cells added and 61 resized, and 439
nets were routed again to 0 markers. Routed and extracted by the flow:

==================  ==========  =========
figure              before      after
==================  ==========  =========
setup WNS at SS     -38.7 ps    -12.1 ps
setup TNS at SS     -1,649.4    -23.5 ps
failing (setup)     87          2
hold WNS at FF      +5.4 ps     +17.9 ps
hold WNS at SS      +35.9 ps    +46.4 ps
==================  ==========  =========

The two misses are the tap bus from ``u_tap_solver/low_tap[27]`` across the spine into lanes 4
and 0 (five repeaters of 30 to 79 ps each at SS), which the repairs had left at +10.1 ps by the
placement estimate of their changed nets. Commit 2296f56 raises the ECO's setup margin to 30 ps.
The worst adc input now has +9.9 ps.

Sign-off of trial qe
--------------------

Run signoff-top-qe: ``--only slack,clocks,electrical,power,ir,lvs,routing,antenna,parasitics,
sdc,constrained,exceptions,corners,placement,macros,goals,size,structure`` on trial qe with the
views and GDS of run lane-route-l, at 4 jobs (41 minutes). Pass: size, structure, placement,
parasitics, electrical, corners, macros, lvs, constrained, exceptions, sdc, routing, power
(100% of 95,073 pins annotated; 6.3 mW in the workload at TT) and IR (0.666% on VDD at
``u_converter/g_lane[3].dac_valid_q``, 0.663% on VSS, against 1.75%). Power and IR failed only
on their pending rows, which are removed. Both count each lane at 0 W: the power check's
instances.tsv lists ``g_lane[0..7].u_lane`` at 0.0, and its note says that the lane's power is
what Liberty and the configuration state. In a full ``make signoff`` the lane's own run stands
under build/signoff first, and pass h's top run counted 901.1 mW with it; this trial's lane run
(signoff-lane-l) stood in another folder. These power and IR figures are therefore the top's own
cells only. Antenna is not applicable (the kit has no rules).

- slack: setup at SS -12.1 ps on 2 of 8,038 endpoints (the tap bus above); every other item
  passes, hold at SS +46.4, TT +29.3 and FF +17.9 ps in both modes, output setup +171.8 ps and
  output hold +32.6 ps at FF, adc setup at TT +104.5 ps.
- clocks: clock pin slew at TT 136.4 ps on ``u_core_reset/rst_n[13]`` (2 pins over 60 ps);
  every port skew item passes.
- goals: the die area passes (328,865 um2); ``bench_symbol_cycles`` and ``bench_busy_cycles``
  have no figure because the run left the bench out.
