top-eco-w: the top's post-route ECO on the lane of lane-route-w
================================================================

The top's RTL did not change with commit 14bfaed, and the lane's abstract kept its pins, so the
top's floorplan, placement, tree, global route, detailed route and routed extraction were kept
from top-route-v (runs/top_route_v.rst) with ``make -o``, and only its post-route ECO round 1
(the final database, ``TOP_ECO=1``), the final reports, the GDS and the views ran again, on the
views of lane-route-w (commit 6f3d781) and the scripts of commit 5fcea4c, at 8 threads::

  make -j2 NUM_CORES=8 -o build/dmt_top/synth/1_2_yosys.v -o build/dmt_top/2_floorplan.odb \
    -o build/dmt_top/3_place.odb -o build/dmt_top/4_cts.odb -o build/dmt_top/5_1_grt.odb \
    -o build/dmt_top/5_route.odb -o build/dmt_top/5_2_route.spef \
    -o build/dmt_lane/5_3_eco.odb -o build/dmt_lane/5_3_eco.spef top-final top-views

The kept stages were therefore built against lane-route-v's views; the lanes' pins and outline
are the same, and their Liberty timing differs.

=====================  ==========================  ===============================
stage                  setup at SS                 hold at FF
=====================  ==========================  ===============================
routed, extracted      -35.9 ps (TNS -1,288.1, 79) +6.5 ps
ECO 1, by estimate     +30.1 ps                    +20.0 ps
ECO 1, extracted       +6.8 ps                     +17.9 ps
=====================  ==========================  ===============================

The routed figures are the ECO's own timing of top-route-v's routed top on the new lane views.
The round made 118 converter hold cells shorter, added 181 cells and resized 221 (402 new,
resized or moved), and routed the 780 nets on them with every other wire kept: 1,713, 259,
222, 9, 7, 7 and 0 violations, 35 minutes 32 seconds on 8 threads (17.1 GB at its peak),
beside the lane's record run. It did not stop on a pin without access. 31,059 cells, 4,320.8 um2
of cell area, 1.7% SLVT; clock insertion 597.6 ps at SS.

The scan shift simulation of the final netlist (``tests/scan_shift/run.sh --top dmt_top``)
passed through its 34 chains on its third try. The first failed to link (undefined references
to the lane's model in Verilator's hierarchical build), in a build folder that an earlier run
had left; the second was stopped to keep memory for the release run; the third started from
an empty folder. What made the first fail was not found. The four-state reset check passed.

Sign-off
--------

``signoff run signoff/dmt_top.toml --release -j 12`` (run signoff-top-w, commit abfb2f3 and the
README commits after it, 91 minutes, after the lane's release run signoff-lane-w) said::

  SIGNOFF FAIL dmt_top (not signed off): 30 passed; failed: macros; not applicable: frozen, antenna, faults
  FAIL  macros       6 of 7 items passed, 2224 s
          fail lef/dmt_lane: 11 differences from the LEF that the layout was made with: the
          obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the
          obstructions on RVTP, the obstructions on SLVTN and 6 more

The top's database holds the lane's abstract as its floorplan read it, from lane-route-v's LEF.
lane-route-w's LEF keeps the pins and outline but has other obstructions (the lane's cells and
wires moved), and the ECO round reads the lane's Liberty views, not its LEF. Keeping the top's
floorplan to route with ``make -o`` therefore leaves a top made with an out-of-date abstract, and
the check is right to fail it. The top has to be laid out again from its floorplan on the new
views, as top-route-v was.

Every other check passed, the record check included (no record run came first: the cell area
and the lane's power stayed within 2%): setup +6.8 ps at SS (+119.0 ps at TT, +168.2 ps at FF),
hold +16.9 ps at FF and +23.6 ps at SS, 899.0 mW for the die, IR drop 0.85% (5.95 mV), clock
latency 597.6 ps, port skew 29.1 ps, clock slew 38.0 ps, drc and lvs pass, levels pass.

The own checks (``scripts/run_own_checks.sh top`` with the lane's sign-off folder only, while
the release ran): cell_mix passes; rc_fit misses (61.36% of 8,211 nets within 10%, 377 of the
worst 1,000 endpoints beyond 20 ps, worst 82.7 ps); margins passes; margin_table misses with the
same 8 derived margins as signoff-top-v2's build. Flat timing waited for memory while the
release ran. At SS (func) it was met: setup +1.4 ps at worst, inside each lane as in its own
sign-off, +24.0 ps in the top and +2.6 ps at worst into a lane (lane 0); hold +23.0 ps; the
lanes' registers -9.2 to +2.2 ps from the top's. The FF session was still running at the end of
the session.

What this run leaves open
-------------------------

- The top's layout from its floorplan on lane-route-w's views, and its release run.
- Flat timing of this build at FF.
