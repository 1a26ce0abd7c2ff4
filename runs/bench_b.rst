bench-b: both benches on the RTL with gain and equalize in the splits
=====================================================================

``tb/run.sh dmt_lane`` and ``tb/run.sh dmt_top`` were run with the runs of their design files on
the RTL of commit a0ccb8d. Seven of the nine lane runs and five of the ten top runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - Top
   * - workload
     - FAIL, ``symbol_cycles`` 1,600, ``busy_cycles`` 1,553
     - FAIL, 1,600 and 1,557
   * - tonemaps
     - FAIL
     - FAIL
   * - training
     - PASS
     - PASS
   * - commit
     - PASS
     - PASS
   * - late_host
     - PASS
     - PASS
   * - rx_stall
     - PASS
     - FAIL
   * - reset, core_reset
     - PASS
     - FAIL, data only
   * - fabric_reset
     -
     - FAIL, data only
   * - regs
     - PASS
     - PASS
   * - loop
     - PASS, ``loop_cycles`` 11
     - PASS, 11

The failures share one cause as far as they were read. In the lane workload the receive
offsets from 510 down to 204 samples are clean, and from 170 samples down the last words of the
second 120-point subset come out wrong, for example::

    word 27 is 0xb25e05bc, expected 0xb25405bc
    lane 0 returned no packet for symbol 40, the first at its new receive boundary

At the top only the lanes at offsets 0 to 102 samples fail, and the reset runs fail only on such
data. A receive boundary early in the transmit period puts the receive demap behind the
transmit map on the bin unit, and the plan lets the two run at once, which the bin unit does not
do yet. The top's ``rx_stall`` misses the closing word at word 204, probably because of how many
words the distributor holds. Neither cause has been confirmed by a waveform yet.

The lane runs take 33 s together. The top's take 931 s against the 40 s allowed, because eight
lanes simulate at about 650 cycles a second, most of it in ``lane_bfly_rotate``, whose
generate-time index functions Verilator evaluates every cycle.
