lane-route-h: post-route ECO with a full reroute, port skew repair and marker rounds (trials)
==========================================================================================

These runs were made on copies of pass g's routed lane (5_2_route.odb and its SPEF from run
lane-route-g) to find a post-route ECO that routes. None of them is the lane that make builds:
``LANE_ECO`` stays 0, and pass h's lane is the routed lane with fill, as in pass g.

Full reroute from the guides (sixth try)
----------------------------------------

flow/lane/eco.tcl as in commit e175f0b without the port skew step and the marker rounds, run at 6
threads (make runs 8): the repairs as before, then every signal wire destroyed once the
incremental global route had written the changed nets' guides, so that the detailed router
computed pin access with no wire in place. The repairs' estimates were as in the fourth and
fifth tries (setup +7.1 ps at SS, hold +0.5 ps at FF, no slew miss, 167 new or resized cells).

The router did not stop: pin access found every pin, including the SE pin that had stopped all
four earlier tries. It ran 57 passes in 34 minutes (peak 20.8 GB) and ended with 2 markers, one
M4 spacing and one end-of-line rule between ``u_butterfly/g_multiplier[0].u_multiplier/net9248``
and a pin of bank 3's macro at (101.60, 133.82) um, on the macro's pin edge. The whole stage took
48 minutes. The stage fails on any marker, so it wrote its database as 5_3_eco_failed.odb and
stopped.

That database, extracted with the kit's rules in a session of its own (own script, not sign-off),
against the routed lane of pass g:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass g routed lane (lane-signoff-g)
     - after the ECO's full reroute
   * - Setup WNS at SS
     - -16.8 ps
     - +9.1 ps
   * - Hold WNS at SS, TT, FF
     - -3.9, -3.3, -14.1 ps
     - -4.3, -3.5, -7.6 ps
   * - Pins over the 320 ps slew limit at SS
     - 73
     - 3 (bank 7 and bank 1 read-side inputs, worst 332 ps)
   * - Port skew at SS
     - 50.9 ps
     - 51.4 ps (this try had no port skew step)
   * - Router markers
     - 0
     - 2

So the ECO closes setup on real routes, and most of the slew misses, but its hold estimate was
8 ps optimistic at FF: the repairs judge a changed net by its placement estimate.

Port skew step
--------------

flow/lane/port_skew.tcl, run on its own on the routed lane of pass g with the SPEF and the
three corners loaded as in the ECO: the port registers that capture from an input port or launch
to an output port (2,342; the clock, the reset and the scan ports left out), their SS arrivals
midway between early and late from the helper that the SDC sources for its budgets (mean of all
14,723 registers 326.3 ps, the same as sign-off's). Eight clock gates of the transmit buffer had
port registers more than 30 ps early; one BUFx2 in front of each group of gates (a BUFx2 of RVT
for the gates of words 16 and 27, whose leaf net arrives about 20 ps before the others) took the
worst port skew from 50.9 to 41.0 ps in the estimate. It was not run through a routed ECO.

Marker rounds
-------------

On the failed database above, with fill removed, the nets named in the router's report lost their
wires and the router ran again around the kept wires, up to three rounds. The first round stopped
on another SE pin without an access point (DRT-1231,
``u_butterfly/g_gain[2].u_gain/imag_sum[9]$_DFF_P_/SE``). The error returns only its code to the
script, so the ECO now captures the router's output to read the pin; the retry destroyed that
pin's net (net12661, a scan enable net) and the router then finished, with 11 markers around the
same corner of bank 3. The second round routed 7 nets and started its first pass at 64; it was
stopped there.

Where this leaves the ECO
-------------------------

- Rerouting every net avoids DRT-1231; rerouting some nets around kept wires runs into it on
  SDFHx1 SE pins, whose pin has an M2 strap inside the cell; why kept wires leave it no access
  point was not read.
- The two markers sit on bank 3's left (pin) edge, where net9248 reaches one of its loads (an
  AND3 at (99.4, 134.5) um). The net's 72 guides are the same in pass g's routed lane and after
  the ECO (read from both databases): an M5 trunk from x = 100.89 to 101.46 um, 0.06 um from the
  macro's edge at 101.52 um, with M4 stubs ending at the edge. Pass g's route found a clean way
  inside those guides and the ECO's reroute, with its new neighbours, did not. Not yet tried: a
  band of reduced global-route capacity along each macro's pin edge, so that no guide hugs it.
- Hold at FF needs a larger margin in the ECO than 10 ps, or a second round on extracted wires.
