top-route-i: trials on the top's clock tree and converter wires (pass i)
=========================================================================

Two trials on copies of pass h's top (run top-route-h), in a build folder of their own, with the
lane views of pass h, at 8 threads. Neither is the top that make builds; what they showed decided
what went into pass i's flow (commit of this file).

Trial A: the tree's lane clusters, clock wire repair and buffer removal
------------------------------------------------------------------------

From pass h's placement (3_place), with these changes to flow/top/cts.tcl and grt.tcl:

- lane clock pins clustered in pairs (``-macro_clustering_size 2 -macro_clustering_max_diameter
  40``): in pass h the builder's own clusters (up to four pins within 445 um) left one BUFx24 to
  drive lanes 3 and 7 over 81 um of wire each way (88 ps of wire and a 265 ps slew at their clock
  pins at FF, in sign-off's report), while lanes 1 and 5 sat 11 um from their buffer;
- ``repair_clock_nets -max_wire_length 60`` after the tree, for the one register that hung 104 um
  from its driver on a branch net (clock slew 98.3 ps at TT);
- ``-skip_buffer_removal`` on both setup repairs and a 100 um wire limit on the later electrical
  repairs: at 3_place the wire from the port buffer of adc_data[9] to lane 1 had two repeaters,
  and after routing none (196 um bare, 122 ps of wire at SS in sign-off).

Figures from the stages' own reports (flow estimates, not sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - pass h, clock tree
     - trial A, clock tree
     - pass h, global route
     - trial A, global route
   * - Setup WNS at SS
     - -93.4 ps
     - -112.4 ps
     - -96.2 ps
     - -120.1 ps
   * - Hold WNS at FF
     - +6.4 ps
     - +17.9 ps
     - -41.9 ps
     - -6.9 ps
   * - Top register insertion at SS
     - 889 ps
     - 976 ps
     - 928 ps
     - 1,030 ps
   * - Arrival spread at SS
     - 64 ps
     - 101 ps
     - 84 ps
     - 129 ps

The wire repair lengthened the register tree by about 90 ps and widened its spread; the reference
of the converter inputs (a top register's arrival) moved with it, and the lanes' pins by as much
(450 ps apart in both). The worst path at global route, adc_valid[1] into lane 1, had three
repeaters and a BUFx6f on its wire and took 163 ps from the port to the lane pin, against 152 ps
for the bare wire of pass h's worst path: on M5 over about 190 um the repeaters cost more than
they save. The trial was stopped in detailed route and none of its changes was kept.

Trial B: converter channels on M7, and a last electrical repair
----------------------------------------------------------------

From pass h's clock tree (4_cts), with M5 cut to 0.2 in the two converter channels besides M2 and
M3 (flow/top/grt_layers.tcl), so that the vertical runs go on M7, and one more ``repair_design``
after the hold repairs in global route (11 buffers in 10 nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - pass h, routed and extracted (flow)
     - trial B, routed and extracted (flow)
   * - Setup WNS at SS
     - -90.2 ps (TNS -2.08 ns)
     - -99.6 ps (TNS -2.25 ns)
   * - Hold WNS at FF
     - -6.0 ps
     - -25.5 ps
   * - Router markers
     - 0
     - 0

The wire of adc_data[13] to lane 1 came to 95 ps at global route, against about 110 ps on M5, but
the reference register arrived 28 ps later, and the faster ADC wires into lanes 3 and 7 lost hold
at FF (adc_data[28] into lane 3 at -25.5 ps). The M7 channels were taken out again. The last
electrical repair stays in the flow (commit of this file), for the dac_data repeater input that
sign-off of pass h found at 417 ps; it touched no ADC path in this trial. Whether it mends that
pin is for sign-off of pass i to say.

Also in pass i's top flow, not tried here: the tree builder's registers on branch nets move to
the nearest leaf buffer of the same branch (flow/top/clock_figures.tcl). On pass h's tree that
moves exactly one register, the CDC's cfg_wdata[28], 3.3 um from its new leaf buffer.
