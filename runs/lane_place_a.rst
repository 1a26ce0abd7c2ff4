lane-place-a: first placement of the lane
=========================================

The lane RTL as it stood before commit 5447a3e was synthesized in OpenROAD-flow-scripts and
taken through the project's floorplan, macro, grid, tap, scan and placement scripts. The
outline came out at 202.6 x 146.9 um for 54% starting utilization, against the plan's
140 x 100 um, because synthesis gave 92,731 cells instead of about 28,000.

The worst setup paths all start in the bin unit's bank request and end in its write-queue
counter, through the bank write port's arbitration::

    u_bin_unit/_11229_/QN (SDFHx1)                 69 ps
    u_banks.u_write ... (14 levels of arbitration)  977 ps
    u_bin_unit/u_queue.count[4] D                   1293 ps, slack -343 ps

``bin_wr_ready`` is combinational from the requester's index and the butterfly's request
flops, and the bin unit uses it in the same cycle to update its queue. The cause is in the RTL,
so the fix is there too: the bank ports must answer from registered state (a credit or a
registered grant), so that no path crosses the arbitration and the requester in one cycle. That
change has not been made yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - -343 ps, -81.9 ns
   * - Hold WNS at FF
     - -9 ps (before any hold repair)
   * - Cells, area
     - 99,162, 13,048 um2
   * - Utilization after placement
     - 54.1%
   * - Scan chains
     - 4, of 2,932 and 2,933 flops, shifted clean by the project's scan simulation

Not checked in this run: routing, clock tree, and the lane's constraints in ``shift`` mode.
