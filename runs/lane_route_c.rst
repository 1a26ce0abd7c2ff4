lane-route-c: clock tree and global route of the new RTL
========================================================

This run took the placed lane of lane-place-c through the project's clock tree, global route and
detailed route stages (scripts of commit 6d86c27, read from the working tree before that commit).

Clock tree
----------

The tree starts at the clk pin in the middle of the spine edge. The ten macros' 19 clock pins are
taken off the clock net before the tree and hung back on it one level above the leaf buffers,
which puts them within a few ps of the mean register arrival. After the tree the SDC is read
again, so the port budgets follow the tree's mean arrival, and setup and hold are repaired.

Global route
------------

The scan_en tree is built on placement wires before routing, because built after global routing
each new buffer rerouted the 14,620-pin net. The first try of this stage crashed in
detailed_placement (``GlobalRouter::addDirtyNet``): the repairs had created and removed nets
before the router's incremental mode was started, so the router still held removed nets. The
incremental mode now starts ahead of the repairs. Layer use with the adjustments of
flow/lane/grt_layers.tcl::

    M2  54.65%   M3  46.23%   M4  36.51%   M5  14.26%   overflow 0

The worst setup path is the transmit handshake into a clock gate of the transmit buffer
(``tx_valid`` to ``u_tx_buffer/g_word[7].u_gate``, -16.9 ps). The worst hold paths are ADC inputs
into the receive sample flops (-25.8 ps) and the tap bus inputs into the tap macro, which reach
the macro without a register and share their last gates with cfg paths that have little setup
room.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - clock tree
     - global route
   * - Setup WNS, TNS at SS
     - -0.4 ps, -0.6 ns
     - -0.4 ps, -0.5 ns
     - -16.9 ps, -0.40 ns
   * - Hold WNS at FF, TNS
     - -11.6 ps
     - -20.0 ps, -1.08 ns
     - -25.8 ps, -0.75 ns
   * - Cells (without taps and fill)
     - 112,528
     - 121,318
     - 121,711
   * - Utilization with taps and macros
     - 54.8%
     - 58.1%
     - 58.3%
   * - SLVT share
     - 0%
     - 0.6%
     - 1.5%
   * - Insertion delay SS, FF
     - ideal
     - 337 ps, 193 ps
     - 356 ps, 205 ps
   * - Register arrival spread SS, FF
     - ideal
     - 72 ps, 47 ps
     - 111 ps, 79 ps

Detailed route
--------------

Detailed route on M2 to M5 took 58 minutes on 8 threads (6 h 25 min of CPU, 17.5 GB at its
peak). The router's markers fell from 20,980 after the first pass to 4,561, 3,531, 109 and 0 in
four optimization passes, and the antenna check found no violation. The stage then stopped at
fill::

    saved build/dmt_lane/5_2_route.odb
    [ERROR DPL-0050] No fillers found for RVTN.

The fill list held LVT fillers only, and repair had brought in RVT and SLVT cells. Fill is now a
stage of its own from the routed database, and the technology set-up lists fillers in every VT,
so the routing did not have to be repeated.

Fill, extraction and GDS
------------------------

Fill placed 481,153 fillers. OpenRCX extracted the routed lane with the kit's one rule set,
so the three corners' SPEF files are the same extraction. On those parasitics the lane reads
setup WNS -17.8 ps and TNS -0.12 ns at SS, and hold -23.6 ps (TNS -0.69 ns) at FF, with the
clock's insertion at 314 ps (SS) and 184 ps (FF) and its register arrivals spread over 111 ps
and 78 ps. KLayout streamed the GDS (209 MB) with the fakeram and fakeregfile macros left as
empty cells, and its log shows no lost via or cell.

.. image:: dmt_lane_route.png

The spread of 111 ps at SS after global route will not meet a port-register skew window of
30 ps; the ports' registers are not yet placed in a tree branch of their own.
