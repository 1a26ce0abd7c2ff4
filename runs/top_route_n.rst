top-route-n, -o and -p: the top on the routed lane's views (trials)
===================================================================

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
k. It and the sign-off of trial o (run signoff-top-o) were running at landing; their figures are
not known.
