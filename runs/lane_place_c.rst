lane-place-c: placement with registered bank ports and a retimed reset
======================================================================

This run took the RTL of commit bc8b069 through synthesis and the project's floorplan, macro,
grid, tap, scan and placement scripts, with the placement script of commit that records this
run (setup repair after detailed placement, and a buffer tree for ``scan_en``).

The bank write port's ready is now a flop, the lane's reset and cfg inputs are registered at
the pins, and the bin unit runs its mapper and demapper as two engines. Synthesis gave 112,817
cells (111,540 before). Before the new setup repair the worst placed slack was already -28.2 ps
on 55 endpoints (the butterfly's multiplier stage and the issue unit's pass registers), and the
repair took it to -0.4 ps::

    Startpoint: u_sequencer/g_chain[3].u_chain.subset[0]$_SDFFE_PN0P_
    Endpoint: u_butterfly/u_issue/pass_stride[6]$_DFFE_PP_
              -0.37   slack (VIOLATED)

Placement's repair_design skipped ``scan_en`` because case analysis holds it at 0 in the
functional SDC, which left 3,060 scan-enable pins on one unbuffered net (a slew of microseconds
in shift mode). The case is lifted for that one repair, and the net now gets 1,149 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-b
     - lane-place-c
   * - Synthesized cells
     - 111,540
     - 112,817
   * - Placed cells (without taps)
     - 115,881
     - 112,528
   * - Cell area (um2)
     - 15,515
     - 15,845
   * - Utilization with taps and macros
     - 53.8%
     - 54.8%
   * - Setup WNS, TNS at SS
     - -267 ps, -83.4 ns
     - -0.4 ps, -0.6 ns
   * - Hold WNS at FF (before the tree and hold repair)
     - -3.8 ps
     - -11.6 ps

The worst hold paths run from the write arbiter's address registers into the bank macros
(``u_banks.u_write/write_address`` to ``u_banks.g_bank[4].u_ram``), which the clock tree stage
repairs. Not checked in this run: shift mode timing, and the early sign-off on this database.
