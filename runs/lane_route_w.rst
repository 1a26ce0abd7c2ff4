lane-route-w: the lane of the RTL mended at commit 14bfaed
=========================================================

The receive subset list at a tone-map commit (commit 14bfaed) changes the lane's sequencer, so
the lane was laid out again in the build folder of lane-route-v with ``make -j2 NUM_CORES=8
lane-views lane-final``. Synthesis ran on the RTL of 14bfaed, which was then still in the working
tree with the same content, and every later stage ran again because its input changed. The run
stopped twice on the router, and each stop has its own change to the flow below. Make's content
stamps then restarted it from the stage that had changed, so the databases are the ones that a
make from an empty folder at commit abc5c19 builds, at 8 threads, up to ECO round 1; round 2 and
the stages after it ran again at commit 5fcea4c (below).

Synthesis gave 112,883 cells (112,523 for lane-route-v), 101,630 without buffers and ties, with
14,724 flops.

Global route stopped in the router
----------------------------------

The first run of the global-route stage stopped in its electrical repair on global-route
parasitics::

  [ERROR GRT-0183] Net u_banks.g_bank\[0\].u_ram/_063_: heap underflow during 3D maze routing.

The net runs from a bank read register to a scan input and an inverter 76 um away, beside the
banks' pin channels. The router reroutes each repaired net inside its own box as the repair goes,
and it found no path there. It stopped on the same net with the incremental route started
before the repair. A trial with the repair on placement wires inside the incremental section
passed the whole stage, and then the final session's repair on the guides stopped the same way
on ``u_banks.g_bank[3].u_ram/net10468``. Commit 6369584 runs both electrical repairs on
placement wires and routes their nets once at the end of an incremental section, while the setup
and hold repairs still judge the guides. The later recovery of the router from such a net, which
newer OpenROAD has, is not in the installed version.

The cost shows after routing: extraction found 848 pins over the slew limit at SS before the
first ECO round, against 25 in lane-route-v, and the round's slew repair took them to 6.

A short to a bank
-----------------

Detailed route ended with one marker that all its iterations kept, a short on M4 between bank
6's macro and ``u_banks.g_bank[7].u_ram/_032_``::

  violation type: Short
    srcs: inst:u_banks.g_bank\[6\].u_ram/u_macro net:u_banks.g_bank\[7\].u_ram/_032_
    bbox = (192.1810, 138.7200) - (192.2920, 138.7440) on Layer M4

The net runs from a bank 7 read register in the channel between banks 6 and 7 to a repair
buffer (``place11520``) that the electrical repair on placement wires had put at x = 168.7 um,
in the channel between banks 5 and 6, so it must cross bank 6. The first ECO round's full
reroute kept the same marker through 53 iterations and was stopped. Commit abc5c19 has each ECO
round read the last route's report and move every buffer or inverter that a net named there
with a bank drives on the far side of that bank beside the net's driver, as a changed cell. On
this lane it moves exactly ``place11520``, whose own output net then goes round the bank row.

Flow figures
------------

.. list-table:: Flow figures (estimates to global route, the flow's extraction from the route on)
   :header-rows: 1

   * - Figure
     - placement
     - tree
     - global route
     - routed
     - ECO round 1
     - ECO round 2 (fourth run) and clock sinks
   * - setup WNS at SS
     - -4.7 ps (TNS -27.2)
     - +0.3 ps (-108.9 before repair)
     - +55.5 ps
     - -22.7 ps (27 endpoints)
     - +20.2 ps estimated, -23.1 ps extracted (11 endpoints)
     - +20.3 ps estimated, +1.4 ps extracted
   * - hold WNS at FF
     - -12.3 ps
     - 0.0 ps
     - -16.2 ps (6 bank write pins)
     - -3.0 ps (2 endpoints)
     - +8.5 ps estimated, +8.2 ps extracted
     - +10.0 ps estimated, +9.6 ps extracted
   * - pins over the slew limit at SS
     -
     -
     -
     - 848
     - 6 estimated, 24 extracted
     - 0 estimated, 0 extracted
   * - cells
     - 114,054
     - 123,526
     - 123,738
     - 123,738
     -
     - 124,165
   * - router markers
     -
     -
     -
     - 1 (the short above)
     - 0
     - 0

The global-route figures are the stage's own report. A separate timing session on the saved
database found the same hold figure at FF (six bank write pins, all into a register file's
50 ps hold) and no hold miss at SS, where the stage's report gave -22.3 ps; its setup figure was
not checked again. Round 1 repaired 58 nets for slew, put in 70 delay cells (582 new or resized
cells in all) and moved ``place11520``, and its full reroute ended with no marker in 10
iterations. As in lane-route-v, the full reroute gave back what the repair had won on setup
(+20.2 ps estimated, -23.1 ps extracted), and round 2, which keeps every unchanged wire, has to
win it again.

Round 2
-------

Round 2 ran four times, over two sessions. Its repairs start from round 1's extracted lane:
-23.1 ps setup at SS (11 endpoints), +8.2 ps hold at FF, and 24 pins over the slew limit at SS,
17 at TT and 14 at FF. Each run of the same script made the same repairs.

First run (commit abc5c19, the session before)
  19 nets repaired for slew and 11 delay cells, 66 new or resized cells and 143 nets, for
  +20.3 ps setup at SS and +10.0 ps hold at FF by the estimate, with 11 pins at SS still over
  the slew limit. The router stopped at 40% of its first iteration on a pin without an access
  point (``u_banks.u_write/u_sample_buffer/second[14]$_DFFE_PP_/SE``, DRT-1231). The script
  removed that net's wires and called the router again in the same session. That second call
  reported 460 violations at the first tenth of its first iteration, where the stopped call
  had reported none. It ended that iteration at 2,042, and from the sixth iteration to the
  64th it stayed at 460 (272 shorts, 130 end-of-line keep-outs, 21 cut spacings, 20 metal
  spacings). The marker rounds after it left the same 460, and the end of that session
  stopped the run.

Second run (working tree of commit 5fcea4c, retry only)
  From now on, a stop on a pin without access puts the pin's net on a list and ends the stage.
  Make then runs the stage again in a new session, which removes the wires of the listed nets
  before its first route. The repairs came out the same, and the first session stopped on the
  same SE pin. In the second session the router went through 1,582, 119, 82, 20, 20 and 0
  violations in six iterations: 13 min 37 s on 8 threads, 23.1 GB at its peak. So the 460
  markers of the first run came from calling the router again in the session that had
  stopped, not from anything the changed nets needed. The flow's extraction after the
  clock-sink stage gave +3.5 ps setup at SS and +10.0 ps hold at FF, but 12 pins over the slew
  limit at SS, up to 651 ps against 320. Most of them are on read-data nets, 60 to 100 um long,
  that run from a bank's repair buffer in one bank channel to the read inverters in another
  (``u_banks.g_bank[2].u_ram/net10580``, ``u_banks.u_write/net11435`` and others). Even a
  BUFx16f driver read 333 ps at the far end of its 102 um net. One more was an AOI211x1
  driving a single load 23 um away, at 431 ps at its own output. Each of these had an
  estimate under the limit, so neither repair_design nor the script's repair of every net over
  the limit touched them. This run was stopped while it wrote its views.

Third run (working tree, split and driver buffer)
  Here the round split the wires of every net over the limit at 40 um (``ECO_SLEW_WIRE_UM``).
  A net still over after that got a BUFx4 beside its driver (``ECO_SLEW_DRIVER_BUFFER``,
  given to the AOI211x1 net ``u_butterfly/g_multiplier[0].u_multiplier/_0832_``). That made
  93 new or resized cells and 180 nets. By the estimate no pin was over the slew limit at any
  corner, and setup and hold were as before. After the same access-point stop and a new
  session, the route of the changed nets ended at 3 markers: an M4 metal spacing and an
  end-of-line keep-out at bank 3's pin edge (x = 101.6 um), from
  ``u_banks.g_bank[4].u_ram/net11619`` and ``u_banks.g_bank[5].u_ram/net21061``. The first two
  marker rounds (2 nets, then 228) left them. The split had put those read-data nets' buffers
  on the wire's path, in the bank row between banks 2 and 3. This run was stopped in its
  third marker round, the full reroute.

Fourth run (commit 5fcea4c)
  Now every buffer that the split puts level with a macro moves out of the macros' band to
  the core's side, here from the bank row to y = 126.9 um, just below it (14 buffers, moved
  by about 3 to 14 um). The legalizer then places them. The repairs were otherwise as in the
  third run: 93 new or resized cells, 180 nets, and no pin over the slew limit by the
  estimate. After the access-point stop and a new session, the router went through 2,370,
  209, 180, 4, 4 and 0 violations (11 min 22 s, 22.3 GB at its peak), with no marker round,
  and antenna checking found nothing. This run's database is ``5_4_eco.odb``.

The clock-sink stage found no register clock pin over its 55 ps at TT. The final figures are
the flow's own extraction, with both corners' SPEF read:

.. list-table:: Final figures (run lane-route-w, ECO round 2 of commit 5fcea4c)
   :header-rows: 1

   * - Figure
     - value
   * - setup WNS at SS
     - +1.4 ps (worst path from ``u_butterfly/stage[5][27]`` into multiplier 0's
       ``imag_stage1[129]``)
   * - hold WNS
     - +9.6 ps at FF, +18.7 ps at SS
   * - pins over a slew or capacitance limit
     - none at any corner
   * - router markers
     - 0
   * - cells
     - 124,165, 3.2% SLVT, 16,845.2 um2 of cell area, 57.7% utilization
   * - clock insertion and register arrival spread at SS
     - 316.3 ps and 92.8 ps

The views of each corner were then written in a session each, and committed at 6f3d781.
Commits 5fcea4c and 6f3d781 name the scripts. Round 1's database and SPEF were kept from
the session before with ``make -o``. They were built by the same round-1 code: the new
variables are not set for round 1, and its full reroute never stopped on a pin.

Sign-off
--------

``signoff run signoff/dmt_lane.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained`` (run signoff-lane-w-record, 26
minutes at ``-j 6``) came first, because the wire length had moved from 693,069 to 669,273 um.
It wrote the figures of commit 9e8871e. The release run that followed (run signoff-lane-w,
``--release -j 7``, 50 minutes, beside the top's ECO) said::

  SIGNOFF PASS dmt_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures: setup +1.4 ps at SS, +105.3 ps at TT and +155.8 ps at FF; hold +8.8 ps at FF and
+18.6 ps at SS in both modes; 111.6 mW and 0.64% IR drop (4.48 mV); clock latency 316.3 ps,
register skew 92.8 ps, port skew 13.7 ps and clock slew 40.3 ps; drc on 74 of 368 windows and
lvs pass; mutants 96.7% and 100% of control (survivor 27, the equivalent one). The scan shift
simulation of ``6_final.v`` passed through its four chains (3,681 flops each), and the
four-state reset check passed.

What this run leaves open
-------------------------

- Electrical repair on placement wires keeps the global route going, but it hands the routed
  lane 848 slew pins at SS, against 25 before. Round 2 now repairs what is left by splitting
  extracted wires, and a repair on the guides that the router survives has not been tried.
- Round 1's full reroute gives back the setup that its repair won (+20.2 ps estimated, -23.1 ps
  extracted), as in lane-route-v, so the lane still depends on round 2. Its final +1.4 ps
  setup in the flow's extraction leaves little for sign-off.
- Every round-2 run stopped once on the same SE pin and ran again in a new session. That
  costs the round its repairs a second time (about 10 minutes).
- The global-route stage's own setup figure (+55.5 ps) and hold figure at SS (-22.3 ps) were
  not repeated by a separate timing session for hold, and setup was not checked again.
- The code that reruns a route in a new session is written twice, in the lane's and the top's
  ECO scripts, as the retry it replaces was.
