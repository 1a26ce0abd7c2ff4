rx-offset-sweep-y: every receive offset on the lane, before and after the bank write mend
=========================================================================================

At some steady receive offsets the spread of a transmit subset read the subset's last point
before the bank held it, and every transmitted symbol of the lane was wrong from its first
sample. The bin unit counted a subset as written when the bank write port's buffer took its
last point, and the port can hold a point behind the butterfly's writes and writes it one cycle
after the grant. Commit 873fc67 counts a subset only once the write of its last point is in the
bank, and reports a received frame only once none of its words is held (commit message of
873fc67).

The lane bench's run ``rx_offset_sweep`` (commit 3d8e1d2) starts from reset for each offset with
21 subsets of 12 points at 8 bits, gain 128 and taps of 1.0, receives noise of -20 to 20 while a
complete packet always waits, writes ``RX_OFFSET`` once so that it lands in cycle 4908, and
compares every DAC sample up to the end of symbol 10 with the reference model's samples for its
packet. It also checks the 1,600-cycle period, BUSY and the size of every received packet. With
the transmit pacing ``adc_valid`` is high in the cycles of ``dac_valid``. The dense pacing is
the densest that the interface allows (every other cycle for 17 samples, then 16 idle), with
each burst starting at the given cycle of its 50::

  tb/run.sh dmt_lane +test=rx_offset_sweep +offset_first=0 +offset_last=543 +pacing=transmit
  tb/run.sh dmt_lane +test=rx_offset_sweep +offset_first=0 +offset_last=543 +pacing=dense +dense_phase=48

.. list-table::
   :header-rows: 1

   * - RTL
     - Pacing
     - Offsets
     - Offsets with wrong symbols
   * - 14bfaed
     - transmit
     - 0 to 543
     - 445, 446 and 447
   * - 14bfaed
     - dense from cycle 48
     - 0 to 543
     - 449 and 450
   * - 873fc67
     - transmit
     - 0 to 543
     - none (5,984 symbols), 101 s
   * - 873fc67
     - dense from cycle 48
     - 0 to 543
     - none, 95 s
   * - 873fc67
     - dense from cycle 0
     - 0 to 543
     - none, 93 s
   * - 873fc67
     - dense from each cycle 0 to 49
     - 436 to 460
     - none

On 14bfaed the failing offsets depend on where the dense bursts start: from cycles 2 to 27 no
offset from 440 to 460 fails, from cycles 0 and 1 only 450 does. The largest BUSY seen in the
sweeps on 873fc67 is 1,486 cycles. The run ``rx_offset_window`` of the default list covers
444 to 448 with the transmit pacing and 448 to 450 with dense bursts from cycles 0 and 48. It
fails on 14bfaed (the bank write unit's assertion stops it first, and with that stop lifted its
own sample check reports symbol 6 wrong from sample 3264 in cycle 9602) and passes on 873fc67.

Not checked: any map other than 21 x 12, and offsets reached by a write of ``RX_OFFSET`` during
traffic. The top bench's runs pass on 873fc67 with the figures they gave before.
