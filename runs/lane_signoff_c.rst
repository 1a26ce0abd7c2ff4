lane-signoff-c: first full sign-off of the routed lane
======================================================

``signoff run signoff/dmt_lane.toml`` ran every check on the routed lane of lane-route-c (RTL of
commit bc8b069, flow of commit 6d86c27) in 57 minutes on 8 jobs. Verdict: SIGNOFF FAIL, with 22
checks passed, size open, and rtl, structure, ir, slack, electrical and record failed.

Passed: lock, design, bench, coverage, mutants, gatesim (18 runs on the synthesized and the
final netlists), equiv, crossings, placement, macros, grid, routing, power (111.4 mW in the
workload), drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - size
     - 101,600 cells without buffers and ties against 84,000
     - the plan's 28,000-cell estimate; pending, not relaxed
   * - structure
     - cfg_addr[0] and cfg_addr[1] unread
     - word accesses only; allowed with its reason in commit 5ec97e6
   * - rtl
     - 52 registers differ, 47 undecided, 2,193 unmatched
     - the final netlist's two-dimensional arrays carry other indices than the RTL's
       (``write_address[1][k]`` as ``write_address[0][6+k]``); equiv against synthesis and
       gatesim pass, so synthesis should keep the flops' names (splitnets and rename before
       mapping)
   * - slack
     - setup -17.8 ps (18 endpoints), hold -28.2 ps at SS, -23.6 ps at FF
     - setup in the twiddle magnitude into multiplier stage 1; hold on ADC inputs and on the
       tap bus inputs, which reach the tap macro without a register
   * - electrical
     - 67 pins over the 320 ps slew limit, worst 379 ps
     - inside butterfly multiplier 1; repair_design at global route did not reach them
   * - ir
     - VDD 0.91% against 0.75%
     - at bank 2's macro on the back edge, far from the M5 pins on the spine edge
   * - record
     - no row in runs/signoff.csv
     - a run with --record writes it

The other figures of the run: die 34,740 um2, cell area 17,029 um2, 646 mm of wire, 62,314
timed endpoints.

A second full run, lane-signoff-d, wrote runs/signoff.csv with ``--record`` on the same
database. Structure passed with the allowance of commit 5ec97e6, and the other results equal
those above (23 checks passed). It started a minute before the pending rows of these misses were
committed, so it lists them as failed rather than open.
