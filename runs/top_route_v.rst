top-route-v: the top of the RTL mended at commit 48a07b2, on the lane of lane-route-v
=====================================================================================

The top's RTL changed with the lane's (m_axis_tvalid gate, SOLVER busy beside its lane, the AHB
wait after a short fabric reset; commits 48a07b2 and 6a26661), so the top was laid out again on
the views of lane-route-v, from the same empty build folder: ``make -j2 NUM_CORES=8 top-views
top-final`` at 8 threads (the earlier top builds ran at 6). Floorplan to placement took 8
minutes, the tree 4, global route 9, detailed route 43 and ECO round 1 34.

=====================  ==========================  ===============================
stage                  setup at SS                 hold at FF
=====================  ==========================  ===============================
placement              -40.9 ps                    -0.2 ps
tree                   -15.6 ps (TNS -128.3)       +15.8 ps
global route           -15.1 ps (TNS -74.2)        +15.3 ps
routed, extracted      -38.6 ps (TNS -1,433.8, 77) +6.4 ps
ECO 1, by estimate     +30.0 ps                    +20.0 ps
ECO 1, extracted       +10.3 ps                    +18.0 ps
=====================  ==========================  ===============================

The placement's worst path runs from the tap solver's lane select register across the die
through nine buffers (``u_tap_solver/lane_select[0]``); the tree's repair took it to -15.6 ps.
Global route put the lanes' clock pins within 1.1 ps of each other at both corners. By its
estimate the lanes' registers stood 24.5 to 25.6 ps before the top's at SS and 3.2 to 4.3 ps
after them at FF, where the tree stage had them 12.4 to 13.9 ps after at SS: the top's own
registers gained 83.5 ps of insertion at SS between the two estimates, the lane pins less.

Round 2 of the post-route ECO stopped when the router found no access point on the SE pin of
``u_tap_solver/u_recip/divider_real[1][7]`` (DRT-1231) and the script's retry looked the instance
up without the name's escapes, which the database keeps. Commit 16268c2 makes it try the name as
printed first, as the lane's ECO does, and round 2 ran again from round 1's database and
extraction, kept with ``make -o`` (round 1 never reached that code). Its retry then removed that
net's wires and routed again, but the router stood at 116 violations from its 40th to its 64th
iteration, and the run was stopped as not converging. The cause was not looked into.

Round 1 had already met timing once extracted, so the top's final database is round 1's
(``TOP_ECO=1``, with round 1 kept by ``make -o``): setup +10.3 ps at SS and hold +18.0 ps at FF
by the flow's extraction, 31,041 cells, 0 router markers. The lane's clock pins spread over
10.4 ps at SS and 8.2 ps at FF, and the lanes' registers stand 5.1 to 15.5 ps before the top's
at SS and 6.1 to 14.2 ps after them at FF (the flow's figures, not flat timing).

The lane's views were kept with ``make -o``: the lane's clock-sink stage wrote them again after
the top had started, and they differ in the lane's area (+0.2 um2) and its latest register's
insertion (``max_clock_tree_path``, 405.1 ps for 381.4 ps at SS). A ``make commit-views-top``
given without those options afterwards started the top again from its floorplan on the new views
and was stopped seven minutes into detailed route. It left the routed and final databases, views
and GDS of this run untouched, but rewrote the databases, reports and logs of floorplan to global
route, and its figures were not this run's: placed -30.1 ps, tree -18.5 ps, global route -42.7 ps
(TNS -931.0). So the top's stages do read what the clock-sink stage changed in the views.

Replay top-replay-v (``make LANE_DIR=... TOP_DIR=...`` on a copy of the views that this run had
read, 8 threads, in a folder of its own) repeated floorplan to global route and gave this run's
figures exactly: placed -40.9 ps and hold -0.2 ps, tree -15.6 ps (TNS -128.3) and +15.8 ps with the
lanes' registers 12.4 to 13.9 ps after the top's at SS, global route -15.1 ps (TNS -74.2) and
+15.3 ps. Its databases, reports and logs replaced the stray ones in the build folder (kept aside
outside it), so the own checks' stage dumps read this run's stages. The log of this run's detailed
route was overwritten by the stray one and is lost.

``runs/dmt_top_route.png`` is the routed top of this run (its final database, ECO round 1 and
fill) and ``runs/dmt_top_clock_v.png`` its clock wires alone (flow/lane/image.tcl and
flow/top/clock_image.tcl on 6_final.odb).

Sign-off
--------

Run signoff-top-v-partial (``signoff run -j 14 --only lock,rebuilt,crossings,slack,clocks,
electrical,sdc,levels``, commit 4084598, 16 minutes) passed all eight checks. Run
signoff-top-v-record (``--record --only bench,size,placement,routing,power,slack,exceptions,
constrained``, commit a34df79) passed all eight and wrote the top's figures to runs/signoff.csv.

Run signoff-top-v (``--release``, commit 4f054e6, 8 cores) ran beside the lane's release run
signoff-lane-v2, which empties build/signoff/dmt_lane when it starts. The top's power check then
found no lane run and counted the lanes as nothing, and levels found no run of the lane on its
GDS:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail dmt_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 6.1843, recorded as 901.54 (within 18)

Every other check passed. Run signoff-top-v2 (``--release``, commit b6a93a1, 13 cores, 1 h
42 min, after the lane's run had ended) says SIGNOFF PASS dmt_top with 31 checks passed:

::

   PASS  slack        30 of 30 items passed, 2071 s
   PASS  clocks       16 of 16 items passed, 2387 s
   PASS  ir           2 of 2 items passed, 2781 s
   PASS  drc          3 of 3 items passed, 6006 s
           note: the deck ran on 670 of the die's 3348 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmt_top: 31 passed; not applicable: frozen, antenna, faults

=====================  ===========================
figure                 signoff-top-v2
=====================  ===========================
setup at SS            +10.3 ps (+119.3 TT, +168.6 FF)
hold                   +18.0 ps FF, +22.4 ps SS
IR drop                0.85% VSS, 0.77% VDD
power                  901.5 mW (each lane 111.9 mW)
clock                  latency 600.4 ps, port skew 29.2 ps, slew 38.0 ps
mutants                27 of 30, 17 of 20 control
coverage               97.7% lines, 96.0% branches
=====================  ===========================

Mutant survivors
----------------

Run signoff-top-v passed mutants with 26 of 30 drawn and 17 of 20 in control logic, and seven
survivors. Each was read against the RTL and the chapter
"Interface", and the mutated bench was run on it (helper build of sign-off's mutated.v, every run
with and without each mutant):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Finding
   * - 16
     - lane 1 equalizer, ``real_negative[7]`` stuck at 1
     - Caught since b6a93a1. The real part of each equalized bin is 4 LSB off when the tap's
       real part is not negative, which whole QAM decisions hide. The rx_saturation run now
       follows its frame with a frame of zero samples, whose points sit on decision edges
       and decode to 0xcccccccc words: ``receive word 6 is 0:0xccccccc4, model 0:0xcccccccc``.
   * - 0
     - lane 6 sequencer, ``issue_valid`` stuck at 1
     - Moves only the start of a chain's next stage, not its data. BUSY, every DAC sample and
       every receive word were equal to the design's in the four worst-case workload cases; the
       interface gives no cycle-exact BUSY or packet time to test against.
   * - 19
     - lane 6 demapper, ``!valid_1`` stuck at 1 in ``idle``
     - Redundant: ``idle`` is read only in SETTLE, which the demap reaches with its pipeline
       empty, so ``valid_1`` is 0 in every cycle that reads it.
   * - 20
     - lane 1 transmit, ``pre_tick`` inverted for ``next_sample_hold``
     - Differs only if a transmit word arrives one cycle before its first sample. Words arrived
       12 to 17 cycles early in every workload case and in training; one cycle would need the
       butterfly to hold the engine's bank for about 16 cycles in a row (5 seen at most).
   * - 93
     - lane 0 sequencer, ``first = 1'b0`` inverted in ``map_pick``
     - Unreachable: it acts only if chain 0 asks for its map while chain 1 has as much time
       left, and chain 1's count was reloaded 1,506 to 1,600 cycles earlier (1,675 against 75
       in the workload, 1,651 against 143 at a commit at B(1)). A directed sweep of the
       receive boundary 4 to 60 cycles after B(1) found no difference.
   * - 100
     - ``!done`` stuck at 1 in ``cross_start`` (top AHB registers)
     - Redundant: in the one cycle of ``done`` the access is global, has failed, or its
       crossing is not ready, because the answer is still seen high through the same
       synchronizer as ``core_ready``.
   * - 109
     - lane 4 ``loader_receive`` without its reset
     - Redundant: it is read only with ``loader_busy`` or the loader's own returning reads,
       and written at every loader start.

Run signoff-top-v2, on the bench of b6a93a1, catches 16 and lists the other six as survivors.

The lane's one survivor in signoff-lane-v2, number 27 (bit 1 of ``real_stage2[0]`` stuck at 0
in the level's adder), is equivalent: bits 1 and 0 of ``real_stage2[1]`` are zero for every
input, so no carry leaves bit 1, and the level drops bits 17 to 0. Sign-off's proof did not
finish in its time on the whole lane. ``tests/equivalent_mutants/run.sh`` compares the level with
its changed copy at every scale and every input (67,108,860 cycles, none differ, 43 s), and
fails with ``--bit 16``.
