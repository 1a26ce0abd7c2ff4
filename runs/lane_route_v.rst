lane-route-v: the lane of the RTL mended at commit 48a07b2, from an empty build folder
====================================================================================

The receive framing and converter reset faults of the lane (commit 48a07b2) change its RTL, so
the lane was laid out again. The machine was new and the build folder an empty link to a scratch
disk, so ``make -j2 NUM_CORES=8 lane-views lane-final`` ran every step from committed files:
technology set-up, synthesis, floorplan, placement, tree, global route, detailed route, both
rounds of the post-route ECO, fill, extraction, GDS and the views, each view corner in a session
of its own. No stage was kept from another build and no ``make -o`` was given. The stages' repair
margins come from flow/margins.tcl, with the values that the stages used before.

It took 2 h 56 min (18:50 to 21:46): synthesis 5 minutes, placement 29, tree 14, global route 19,
detailed route 32, ECO round 1 39 (its reroute is a full one), round 2 22, final reports, GDS and
views 7.

.. list-table:: Flow figures (estimates to global route, the flow's extraction from the route on)
   :header-rows: 1

   * - Figure
     - placement
     - tree
     - global route
     - routed
     - ECO round 1
     - ECO round 2, final
   * - setup WNS at SS
     - -3.0 ps (TNS -37.5)
     - -3.0 ps (TNS -19.3; -149.9 before repair)
     - +11.0 ps
     - -12.5 ps (11 endpoints)
     - +20.2 ps estimated, +4.2 ps extracted
     - +20.1 ps estimated, +15.8 ps extracted
   * - hold WNS at FF
     - -11.7 ps
     - 0.0 ps
     - -21.1 ps
     - -11.0 ps (4 endpoints)
     - +4.1 ps estimated, +6.2 ps extracted
     - +6.6 ps estimated, +6.2 ps extracted
   * - cells
     - 113,643
     - 123,009
     - 123,964
     - 123,964
     -
     - 124,066
   * - router markers
     -
     -
     -
     - 0 (35 iterations)
     - 0
     - 0

The register clock arrivals spread over 118.2 ps at SS (mean insertion 277.6 ps, which the top's
tree balances on) and 89.5 ps at FF. Round 1 started from 11 setup endpoints under zero at SS,
4 hold endpoints at FF and 25 pins over the slew limit, and put in 86 delay cells (163 new or
resized cells in all). Round 2 started from no failing endpoint and 11 slews and put in 3 delay
cells. The worst hold endpoint at FF stays under the ECO's 10 ps margin, at +6.2 ps.

The worst setup path of the final report runs inside a twiddle multiplier::

   u_butterfly/u_operand/lane_imag[20]$_DFFE_PP_/CLK       364.9 (clock, propagated)
   u_butterfly/_5438_/Y (AND3x1)                  118.3    617.6
   .../g_multiplier[2].u_multiplier/_6506_/Y (AO22x1)  138.2    843.7
   .../g_multiplier[2].u_multiplier/real_stage1[112]$_DFF_P_/D 1245.5

Against pass k (runs/lane_route_k.rst) the lane placed and passed its tree with less loss (-3.0
against -4.7 and -10.1 ps) and routed at -12.5 ps instead of -42.7 ps, on 112,523 synthesized
cells (113,066 before). The design change itself is small, so the difference is taken to be the
run's own scatter, not a cause that was looked into.
