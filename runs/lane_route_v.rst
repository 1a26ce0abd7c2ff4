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

Clock pins over the limit, and the sign-off
-------------------------------------------

The first release run on this lane (``signoff run -j 6 --release``, commit b1513f9) failed
clocks at TT: ``u_banks.u_write/ram_wr_en[1]`` and ``[2]`` read 131.6 and 61.5 ps at their clock
pins, against 60 ps. Both hang on the leaf ``clknet_leaf_436_clk_regs``, whose BUFx8 stands 16 um
from ``ram_wr_en[1]`` beside the banks, and whose six other sinks (multiplier registers) read
24 to 33 ps. The flow's own extraction gives the same 131.6 ps, so the flow could have seen it,
but no stage held register clock pins to sign-off's limit. The run was stopped once the result
was known.

A stage after the second ECO round (flow/lane/clock_sinks.tcl, commit b987273) now puts a BUFx4
on every register clock pin over 55 ps at TT, legalises it with every other cell locked, routes
the changed nets (27 markers after the first pass, 0 at the end) and fills. Round 2's database
and extraction became ``5_4_eco.odb`` and ``5_4_eco.spef``; round 2 itself did not run again,
since its database was kept under the new name. The two registers now take their clock 47 ps
later at SS (the latest register insertion went from 353.3 to 400.9 ps), which the lane's
views show only in ``max_clock_tree_path`` and ``most_register_insertion_ps``.

Run signoff-lane-v (``signoff run -j 6 --release``, commit b987273, 2,219 s with the top's
layout beside it) says SIGNOFF PASS dmt_lane, 30 checks passed (frozen, antenna, levels and faults
have nothing to judge).

==================  ==========================================================
figure              signoff-lane-v
==================  ==========================================================
setup slack         +15.8 ps at SS (func), +103.5 ps at TT, +148.4 ps at FF
hold slack          +21.7 ps at SS, +16.1 ps at TT, +5.3 ps at FF (func and shift)
clocks              latency 326.2 ps, register skew 165.8 ps, port skew 40.8 ps, clock slew 32.4 ps
power, IR drop      111.9 mW in the workload, 0.64% (4.48 mV)
cells               112,523 synthesized, 124,068 placed, 16,870 um2, 57.8%
wire                681,930 um, 0 router markers, drc and lvs pass
bench               coverage 99.8% of lines and 99.0% of branches, mutants 96.7% and 100% control
==================  ==========================================================
