lane-route-i: the post-route ECO on pass h's routed lane (pass i)
=================================================================

Every run here starts from the routed lane of pass h (5_2_route.odb and its SPEF, equal to pass
g's), through ``make LANE_ECO=1 lane-final`` in the main build folder at 8 threads, and each
changes flow/lane/eco.tcl against commit e553d83 (the sixth try of run lane-route-h, eco2, plus
the port skew step). The ECO's figures before its repairs are those of pass h: setup -16.8 ps at
SS, hold -3.6, -3.1 and -13.4 ps at SS, TT and FF, and 73, 53 and 53 pins over the slew limit.

First run: a hold margin of 18 ps everywhere (stopped)
-------------------------------------------------------

The hold margin went from 10 to 18 ps for every endpoint, since the estimate at FF had been 8 ps
better than extraction in eco2. With 18 ps, 5,533 endpoints fell under the margin and the first
hold pass inserted 5,468 delay cells. The run was stopped. The margin is now 10 ps for all and
20 ps for the 38 endpoints that missed hold before the ECO. The search for a place to put a delay
cell also no longer asks for 20 ps of setup slack beyond the margin at the candidate pin (each
trial cell is judged by the setup slack it leaves): in eco2 that had left two ADC sample flops
without a delay cell, and they were the worst hold endpoints at FF once routed.

With these repairs the estimate read: setup +13.2 ps at SS, hold +9.3, +6.4 and +1.2 ps at SS,
TT and FF, no slew miss; the port skew step buffered 8 clock branches (worst port skew 41.0 ps
by its estimate, against 50); 543 new or resized cells.

Second run: a full global route with less room along the macros' pin edges
---------------------------------------------------------------------------

To keep the detailed router from the stuck marker of eco2 (a multiplier net whose M5 trunk
hugged bank 3's pin edge), the ECO ran a full global route with the capacity of M3 and M5 cut by
60% in a strip two gcells wide outside each macro's pin edge. The first try of this drew the strips
up to the macro edge, taking in the gcell that the macro mostly covers; the global router then
read M3 and M5 with 17.4 and 12.1 million tracks (a "-1094%" reduction), so that run was stopped
as well. With the strips ending on the last gcell boundary outside the macro the resources were
as expected (M3 821,571 against 828,775 tracks without the strips).

The detailed router then ended with no marker, in 7 passes (34,431, 5,927, 4,242, 153, 8, 8, 0),
and the stage, with GDS, took 50 minutes. But the full global route had rerouted every net: the
final extraction read setup -273.2 ps at SS (TNS -7.27 ns) and hold -94.1 ps at FF, with the
registers' clock arrivals spread over 204.5 ps against 96.6 ps in pass h. The worst path ran
through a multiplier net with pins within 20 um of each other at y 145 um, on both sides of bank 4,
whose guides went down to y 66 um: nets that go round the banks need the vertical tracks along
the banks' edges, which the strips had taken away, and the full route had none of the repair
that the global-route stage had made on its own guides. An incremental global route with the
strips set and the nets along the edges marked for rerouting (a pin taken off and put back) left
all 230 such nets in the strips, and the incremental router prints no resource table to check
the strips against. The strips and the full global route were dropped.

Third run
---------

The ECO as in eco2 (incremental global route of the changed nets, every wire destroyed, a full
detailed route on the kept guides), with the repairs of the first run and the port skew step
(commit of flow/lane/eco.tcl in pass i). Its first start was cut off with its machine. It ran
again on pass i's routed lane, equal to pass h's, in a build folder of its own
(``make LANE_DIR=... LANE_ECO=1 NUM_CORES=8``), under nice beside pass i's top build and both
sign-offs (runs/signoff_i.rst), from 12:23.

The repairs came out as in the first run: 38 endpoints missed hold before them; 8 nets repaired
again for slew; delay cells 382, 25 and 12 in the three passes at 10 ps, then 24 and 0 in the
passes at 20 ps for the 38 (26 of them still under 20 ps, where no trial delay cell
left the setup margin); 547 new or
resized cells; setup +13.2 ps at SS, hold +9.3, +6.4 and +1.2 ps at SS, TT and FF, and no slew
over the limit by the ECO's estimate. 960 nets touched the changed cells, and 119,011 wires were
removed for the full detailed route.

The detailed route had passed pin access and track assignment when the run was stopped at 15:21,
three hours after the start, to give its cores to the top's sign-off of pass i; under nice beside
that work it had not reached its first routing iteration. This run has no routed result, and
whether these repairs route without a marker is still open.
