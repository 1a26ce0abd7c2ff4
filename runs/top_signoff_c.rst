top-signoff-c: first full sign-off of the routed top
====================================================

``signoff run signoff/dmt_top.toml`` ran on the routed top of top-route-c, with the routed lane's
views and GDS of lane-route-c as the hardened lanes (RTL of commit bc8b069). The structure and
crossings checks read the configuration before commit 5ec97e6, which answers their findings.

Passed: lock, size, equiv, design, placement, coverage, bench, gatesim, rtl, grid, parasitics,
corners, macros, power, clocks, constrained, exceptions, sdc, lvs and routing. The mutants check
read the pending row that the later bench made unnecessary (26 of 30 in the worktree run of that
bench).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - structure
     - nine AHB inputs unread (hburst, hprot, hmastlock)
     - an AHB-Lite slave without burst, protection or lock; allowed with its reason in 5ec97e6
   * - crossings
     - the lanes' lane_irq and scan_out[33] unlisted
     - the entry named the port instead of the lanes' register, and scan_out[33] ends the fabric
       chain but was timed against clk; both mended in 5ec97e6
   * - slack
     - setup -75 ps, output setup -211 ps, hold -74 ps at SS
     - setup from lane 0's cfg_ack into the west relay; dac_valid of a north-row lane to the
       south edge; adc_data into the lanes, whose views now carry the routed tree (the top's
       tree was balanced on the views of the lane's global route)
   * - electrical
     - 137 slews over 320 ps, worst 1.72 ns; scan_in[14] at 192 fF
     - the top's scan nets have no buffer tree
   * - ir
     - VDD 5.80%, VSS 15.1% against 1.75%
     - at the 1,498 feed points of the bumps file; OpenROAD's solver had read 1.37% and 1.62% on
       the same grid, so the feed points and the lanes' supply pins need checking first

The drc check was still running when this record was written.
