lane-place-b: placement with gain and equalize in the splits
============================================================

This run took the RTL of commit a0ccb8d, in which gain and equalize stream through the two
Hermitian splits, through synthesis and the project's floorplan, macro, grid, tap, scan and
placement scripts (as committed in d447652, read from the working tree during the run).

Streaming gain and equalize added the split's gain products and put the taps on a butterfly
multiplier, and removed the bin unit's own multiplier. Synthesis went from 92,731 to 111,540
cells, so the outline grew from 202.6 x 146.9 um to 219.0 x 157.7 um at the same 54%.

The worst paths are the same as in lane-place-a::

    u_bin_unit/_12956_/QN (SDFHx1)                  84 ps
    u_banks.u_write ... (arbitration of the bank write port)
    u_bin_unit/u_queue.count[3] D                   slack -267 ps

The bin unit's queue counter still waits in the same cycle for ``bin_wr_ready``, which the bank
write port decides from the butterfly's requests. The fix stays in the RTL (a registered grant
or credits) and is not made yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-a
     - lane-place-b
   * - Synthesized cells
     - 92,731
     - 111,540
   * - Placed cells
     - 99,162
     - 115,881
   * - Cell area (um2)
     - 13,048
     - 15,515
   * - Outline (um)
     - 202.6 x 146.9
     - 219.0 x 157.7
   * - Utilization after placement
     - 54.1%
     - 53.8%
   * - Setup WNS, TNS at SS
     - -343 ps, -81.9 ns
     - -267 ps, -83.4 ns
   * - Hold WNS at FF
     - -9.4 ps
     - -3.8 ps

Not checked in this run: routing, clock tree, shift mode, and the early sign-off on this
database.
