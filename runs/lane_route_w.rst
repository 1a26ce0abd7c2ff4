lane-route-w: the lane of the RTL mended at commit 14bfaed
=========================================================

The receive subset list at a tone-map commit (commit 14bfaed) changes the lane's sequencer, so
the lane was laid out again in the build folder of lane-route-v with ``make -j2 NUM_CORES=8
lane-views lane-final``. Synthesis ran on the RTL of 14bfaed, which was then still in the working
tree with the same content, and every later stage ran again because its input changed. The run
stopped twice on the router, and each stop has its own change to the flow below. Make's content
stamps then restarted it from the stage that had changed, so the databases are the ones that a
make from an empty folder at commit abc5c19 builds, at 8 threads.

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
   * - setup WNS at SS
     - -4.7 ps (TNS -27.2)
     - +0.3 ps (-108.9 before repair)
     - +55.5 ps
     - -22.7 ps (27 endpoints)
     - +20.2 ps estimated, -23.1 ps extracted (11 endpoints)
   * - hold WNS at FF
     - -12.3 ps
     - 0.0 ps
     - -16.2 ps (6 bank write pins)
     - -3.0 ps (2 endpoints)
     - +8.5 ps estimated, +8.2 ps extracted
   * - pins over the slew limit at SS
     -
     -
     -
     - 848
     - 6 estimated, 24 extracted
   * - cells
     - 114,054
     - 123,526
     - 123,738
     - 123,738
     -
   * - router markers
     -
     -
     -
     - 1 (the short above)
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

Round 2 repaired 19 nets for slew and put in 11 delay cells (66 new or resized cells, 143
nets), reaching +20.3 ps setup at SS and +10.0 ps hold at FF by its estimate. Its route of the
changed nets with every other wire kept stood at 460 markers from the 6th of 64 iterations on
(272 shorts, 130 end-of-line keep-outs, 21 cut spacings, 20 metal spacings), most of them where
the new slew buffers' nets (``u_banks.u_write/net21039``, ``u_banks.g_bank[5].u_ram/net21059``
and others of that series) cross the crossbar area in front of the banks (x = 60 to 140 um,
y = 100 to 140 um). The script's marker rounds then rerouted the 318 marked nets.

Marker round 1 ended at 460 markers again, and round 2 went on with the nets of every cell
within 3 um of a marker (23,289 nets). The run had not ended when this record was written, and
the session's end stops it. Its databases up to round 1 (``5_3_eco.odb``) are in the build
folder; round 2's, the clock-sink stage, the views and every sign-off of this RTL are not.

What this run leaves open
-------------------------

- The electrical repair on placement wires keeps the global route going, but it hands the
  routed lane 848 slew pins at SS instead of 25, and round 2's slew buffers on long crossbar
  nets are what its route with kept wires could not fit. A repair on the guides that the
  router survives, or a first round that repairs slew with more room, has not been tried.
- The round-1 full reroute loses the setup that the repair won (+20.2 ps estimated, -23.1 ps
  extracted), as in lane-route-v, so the lane depends on round 2.
- The global-route stage's own setup figure (+55.5 ps) and hold figure at SS (-22.3 ps) were not
  repeated by a separate timing session for hold, and setup was not checked again.
- No timing view, sign-off run, flat timing, own check, scan shift or four-state check was run
  on this lane, and the top was not run on it.
