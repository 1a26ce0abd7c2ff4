bench-c: both benches pass, and the top bench fits its time
===========================================================

``tb/run.sh dmt_lane`` and ``tb/run.sh dmt_top`` were run with the runs of their design files on
the RTL of commit bc8b069 and the benches of commit c1e8b00. All nine lane runs and all six top
runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - Top
   * - workload
     - PASS, ``symbol_cycles`` 1,600, ``busy_cycles`` 1,558
     - PASS, 1,600 and 1,564
   * - tonemaps
     - PASS
     - lane only
   * - training
     - PASS
     - PASS
   * - commit
     - PASS
     - lane only
   * - late_host
     - PASS
     - lane only
   * - rx_stall
     - PASS
     - PASS
   * - reset, core_reset, fabric_reset
     - PASS
     - PASS, PASS
   * - regs
     - PASS
     - PASS
   * - loop
     - PASS, ``loop_cycles`` 11
     - lane only
   * - time for all runs
     - 5.4 s
     - 28.3 s

Cause and fix
-------------

The receive failures of bench-b had two causes. The sequencer gave the bin unit one pass at a
time, so a demap waited for the next map (about 360 cycles), and the sample interface's
32-sample hold then overwrote the frame still being demapped, 800 times over the lane's
workload. With separate engines alone the workload still failed at offsets 0 to 102 samples,
because the chains ran each stage over all subsets and demapped only after the whole despread.
The bin unit now runs its mapper and demapper as two engines, and the chains go subset by
subset with a demap released per drained subset, as the plan describes. The cycle model, set up
the same way, fails at 0 of 100 offsets for the three worst tone maps.

The top's rx_stall failure was in the case, not the RTL. When the stall starts, four words of
the packet have already left the lane for the top's receive slices, so they arrive ahead of the
zero word. The model now writes ``rx_stall_top`` with that expectation, and the interface
document states the depth.

The top bench took 931 s. Most of it was Verilator evaluating ``lane_bfly_rotate``'s index
functions every cycle (now localparams, 6 times faster), and the rest was tone-map loading over
AHB and cases longer than their purpose. The top keeps six runs, and tonemaps, commit,
late_host and loop run on the lane only.

Not checked in this run
-----------------------

The top's workload plays 8 receive offsets of one tone map; the lane's plays 16. Mutants and
the command's coverage check are separate runs.
