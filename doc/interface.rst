Interface
=========

Masherbrum-DMT is seen from outside as ``dmt_top``. It holds eight copies of the lane partition
``dmt_lane`` and the shared logic around them. The core runs on ``clk`` at 1.0 GHz and the
AHB-Lite configuration port on ``hclk`` at 250 MHz, and the two clocks are asynchronous. This
chapter gives what can be seen at the ports and registers of both levels. The number formats,
the tone map, the QAM map and the training sequence that the ports carry are defined in the
plan (chapters "Formats", "Tone map" and "Training"), and the transforms in the chapter
"Transforms".

Every port is active high except the two resets. Multi-bit values are two's complement where
they are signed. "Sample count" always means the number of converter samples a lane has sent
or taken since it left reset, starting at 0.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low. Synchronized inside. Also the reset of both sides of the host
       streams (as ARESETn).
   * - ``hclk``
     - in
     -
     - fabric clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - async
     - fabric reset, active low, synchronized inside
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs. ``hburst``, ``hprot`` and ``hmastlock`` are ignored.
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - ``hclk``
     - level interrupt, ``|(IRQ_STATUS & IRQ_MASK)``, registered
   * - ``s_axis_tdata[31:0]``, ``s_axis_tid[2:0]``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - ``clk``
     - host transmit stream. ``s_axis_tid`` selects the lane of each word.
   * - ``s_axis_tready``
     - out
     - ``clk``
     - ready of the stream distributor's input register (see "Host streams at the top")
   * - ``m_axis_tdata[31:0]``, ``m_axis_tid[2:0]``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - ``clk``
     - host receive stream, ``m_axis_tid`` is the lane
   * - ``m_axis_tready``
     - in
     - ``clk``
     - host ready
   * - ``dac_data[63:0]``, ``dac_valid[7:0]``
     - out
     - ``clk``
     - transmit samples, lane ``n`` on ``dac_data[8n+7:8n]`` and ``dac_valid[n]``, driven by
       the top's converter registers one cycle after the lane's port
   * - ``adc_data[63:0]``, ``adc_valid[7:0]``
     - in
     - ``clk``
     - received samples, lane ``n`` on ``adc_data[8n+7:8n]`` and ``adc_valid[n]``, taken by
       the top's converter registers and passed to the lane one cycle later
   * - ``scan_en``, ``scan_in[33:0]``
     - in
     - shift
     - scan enable and chain inputs. Chains 0 to 31 are lane ``n`` chains ``4n`` to
       ``4n+3``, chain 32 is the top's ``clk`` chain and chain 33 its ``hclk`` chain.
   * - ``scan_out[33:0]``
     - out
     - shift
     - chain outputs, numbered as ``scan_in``. In functional mode each carries its chain's last
       flop and is not sampled: its setup is not timed there, only its hold


Lane ports
----------

This chapter holds for ``TWIDDLE_MULTIPLIERS`` = 3, the value ``dmt_top`` uses. With fewer
multipliers the pass schedule does not fit the symbol period.

Every lane port is on ``clk``. The top connects lane ``n`` to its converter registers, to the
stream distributor, to its own configuration port behind the clock-domain crossing, and to the
shared tap solver.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Function
   * - ``rst_n``
     - in
     - core reset, already synchronized, active low
   * - ``dac_data[7:0]``, ``dac_valid``
     - out
     - transmit sample, one in each cycle with ``dac_valid`` high. ``dac_data`` holds its
       value between samples and is 0 in reset.
   * - ``adc_data[7:0]``, ``adc_valid``
     - in
     - received sample, taken in each cycle with ``adc_valid`` high
   * - ``tx_data[31:0]``, ``tx_last``, ``tx_valid``
     - in
     - host transmit words
   * - ``tx_ready``
     - out
     - the transmit buffer has room, low in reset
   * - ``rx_data[31:0]``, ``rx_last``, ``rx_valid``
     - out
     - received words, ``rx_valid`` low in reset
   * - ``rx_ready``
     - in
     - downstream ready
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - configuration acknowledge and read data
   * - ``tap_valid``, ``tap_write``, ``tap_addr[6:0]``, ``tap_wdata[63:0]``
     - in
     - tap bus request from the solver
   * - ``tap_ready``, ``tap_rdata[63:0]``
     - out
     - tap bus ready and read data
   * - ``tap_pending``
     - out
     - the tap memory holds training estimates that wait for the solver
   * - ``lane_irq``
     - out
     - ``|(STATUS[4:0] & IRQ_ENABLE[4:0])``, registered
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan


Resets
------

Each reset port passes its own synchronizer, and a reset of one domain alone leaves the other
running. No port accepts a transfer while the logic behind it is in reset. ``clk`` and ``hclk``
must run while ``rst_n`` or ``hresetn`` is low, because every register takes its reset at a
clock edge.

While the core is in reset (``rst_n`` low, and until the synchronized reset has reached every
lane and the converter registers), the stream and converter pins follow the table "Pins around a
core reset" (chapter "Converters at the top"), and the tap solver is idle. The whole lane
configuration, including the tone-map copy selects, the subset lists and every sticky flag,
returns to its reset value. The contents of the tone-map and tap memories are not cleared. A
host packet cut by a core reset is lost on both streams, and the first transfer after the reset
starts a new packet. An AHB access to a lane window ends with ERROR if ``CORE_STATUS`` reads 0
in its first data-phase cycle. An access in flight when the core enters reset ends with ERROR,
or with OKAY if the lane had acknowledged it before the reset reached the configuration
crossing; near that point either answer may come. An OKAY read returns the lane's data, and a
write may have landed in the lane with either answer. The global registers stay accessible, and
``CORE_STATUS`` reads 0.

A lane takes its ``rst_n`` through one register at the pin, so it leaves reset one cycle after
``rst_n`` rises there. Converter input is ignored up to and including the cycle in which
``rst_n`` rises at the lane, and a sample in the next cycle is counted. The lane's ports still
show their reset values in that next cycle.

While the fabric is in reset (``hresetn`` low) the core keeps its configuration and keeps
streaming. From the first ``hclk`` edge that samples ``hresetn`` low until it rises,
``hreadyout`` is high and ``hresp`` is OKAY. A
configuration access that was crossing to a lane when the fabric reset started is dropped
on the fabric side. It may still complete in the lane, so its write may land. ``IRQ_MASK`` and
``SOLVER`` return to their reset values. A solve that is running when the fabric reset
starts runs to its end, and no new lane is started until ``SOLVER.enable`` is set again.

An AHB transfer whose address phase is in the first cycle after ``hresetn`` rises is captured
and completed. The address phase is registered outside the delayed internal reset, and
``hreadyout`` stays low until the slave can act on it.


AHB-Lite port
-------------

Only single 32-bit accesses are supported. A transfer is an address phase with ``hsel`` and
``hready`` high and ``htrans`` NONSEQ or SEQ. A transfer with ``hsize`` other than 2 ends with
an ERROR response and has no effect. ``haddr[1:0]`` is ignored. IDLE and BUSY transfers get
a zero-wait OKAY.

Global registers answer without wait states. A lane window access is carried to the lane's
configuration port, and ``hreadyout`` stays low until the lane's acknowledge has returned. A
lane window access that lands in a reserved lane address completes normally (reads 0). An
ERROR response takes two cycles (``hresp`` high with ``hreadyout`` low, then both high).
Addresses that no register decodes read 0, ignore writes and answer OKAY.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 14 16 10 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x444D5401
     - block identifier
   * - 0x0004
     - IRQ_STATUS
     - RO
     - 0
     - [7:0] ``lane_irq`` of each lane, synchronized to ``hclk``. Reads 0 while the core is in
       reset.
   * - 0x0008
     - IRQ_MASK
     - RW
     - 0
     - [7:0] lane interrupt enables into ``irq``
   * - 0x000C
     - SOLVER
     - [0] RW, others RO
     - 0
     - [0] enable, [11:8] lane being solved (valid while busy), [12] busy. Reads [12:8] as 0
       while the core is in reset.
   * - 0x0010
     - CORE_STATUS
     - RO
     - 0
     - [0] the core is out of reset
   * - 0x8000 + 0x1000 n
     - lane window n
     -
     -
     - lane ``n`` (0 to 7), ``cfg_addr = haddr[11:0]``


Lane configuration port
-----------------------

A requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable and
holds them until it sees ``cfg_ack``. It drops ``cfg_req`` in the cycle after ``cfg_ack`` and
may raise it again one cycle later at the earliest. The lane asserts ``cfg_ack`` for exactly
one cycle for each request, with ``cfg_rdata`` valid in that cycle (0 for a write). A write has
taken effect when ``cfg_ack`` is seen, and a later read returns it. Addresses are byte
addresses of 32-bit words and ``cfg_addr[1:0]`` is ignored. An access to a memory window waits
for its memory port, so ``cfg_ack`` can be several hundred cycles late while a pass holds that
memory. Registers answer within four cycles.

.. list-table:: Lane registers
   :header-rows: 1
   :widths: 14 12 12 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - see text
     - 0
     - [0] tx_enable (RW), [1] rx_enable (RW), [2] tx_train (write 1 to set, cleared when
       taken), [3] rx_train (write 1 to set, cleared when taken), [4] commit (write 1 to commit
       the shadow tone map, reads as STATUS.commit_busy)
   * - 0x004
     - STATUS
     - see text
     - 0
     - [0] tx_underflow (W1C), [1] rx_overflow (W1C), [2] tap_pending (RO), [3] commit_busy
       (RO), [4] config_error (W1C)
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0] enables of STATUS[4:0] into ``lane_irq``
   * - 0x00C
     - SHIFTS
     - RW
     - 0x0707
     - [3:0] TX_SHIFT (0 to 15), [11:8] RX_SHIFT (0 to 8, larger values act as 8)
   * - 0x010
     - RX_OFFSET
     - RW
     - 0
     - [10:0] receive boundary as a received sample count modulo 544 (0 to 543). A larger
       value gives no boundary, so nothing is received.
   * - 0x014
     - BUSY
     - RO, write clears
     - 0
     - [10:0] largest number of cycles in one transmit period (from ``B(p)`` to ``B(p+1)``) in
       which the butterfly had a command or a butterfly in its loop, since the last write (any
       value) or reset
   * - 0x018 to 0x3FC
     -
     -
     -
     - reserved, read 0, writes ignored
   * - 0x400 to 0x7FC
     - TAPS
     - RW
     - memory
     - tap memory word ``w`` (0 to 127), low half at 0x400 + 8w, high half at 0x404 + 8w
   * - 0x800 to 0xBFC
     - TONE
     - RW
     - memory
     - shadow copy of the tone map, word ``w`` (0 to 127), low half at 0x800 + 8w, high half
       at 0x804 + 8w
   * - 0xC00 to 0xFFC
     -
     -
     -
     - reserved, read 0, writes ignored

Unused register bits read 0. A CTRL write sets tx_enable and rx_enable to the written values
and raises each request whose bit is written 1. A 0 written to bits 2 to 4 has no effect, so
a request cannot be withdrawn. A commit written while commit_busy is 1 is ignored.

A 64-bit memory word is written through two 32-bit accesses. A write of the low half goes to a
staging register of the window, and a write of the high half writes ``{wdata, staging}`` to
the word. TAPS and TONE have one staging register each. A read returns the addressed half of
the word as it is in memory. Tone-map writes go to the shadow copy. While commit_busy is 1 a
write of the high half of a TONE word is dropped and sets config_error, and a write of the low
half only loads the staging register. The word formats are given in the plan (chapters
"Tone map" and "Equalizer taps").


Transmit
--------

A lane sends 544 samples in every 1,600 cycles. A pacing counter starts at 0 when the lane
leaves reset, adds 17 in every cycle, and when the sum reaches 50 or more it subtracts 50 and
a sample leaves with ``dac_valid`` high for that cycle. Samples 544p to 544p + 543 form
transmit symbol ``p``. Its first 32 samples are the cyclic prefix (symbol samples 480 to 511)
and the next 512 are symbol samples 0 to 511. The sample value is
``sat8((x + 2**(s-1)) >>> s)`` for ``s = TX_SHIFT`` (no rounding term for ``s = 0``), where
``x`` is the 16-bit symbol sample of the chapter "Transforms". The last 32 samples of a symbol
repeat its prefix and are sent from a copy that the lane keeps of it.

The transmit boundary ``B(p)`` is the cycle in which sample ``544p - 32`` leaves (``p`` at least
1), the first of the 32 repeated samples that end symbol ``p - 1``. ``B(0)`` is the first cycle
after reset. TX_SHIFT is sampled at ``B(p)`` for symbol ``p``. At ``B(p)`` the lane also
decides what symbol ``p + 1`` will be, and computes it before symbol ``p`` ends:

1. If tx_train is set, symbol ``p + 1`` is the training symbol and tx_train clears. The
   transmit buffer is not touched.
2. Otherwise, if tx_enable is 0, or the transmit subset list is empty, or it carries no bits,
   symbol ``p + 1`` is all zero and the transmit buffer is not touched.
3. Otherwise, if the transmit buffer holds a complete packet (its ``tlast`` word was accepted
   before ``B(p)``), symbol ``p + 1`` carries the first packet in the buffer, and that packet
   leaves the buffer.
4. Otherwise symbol ``p + 1`` is all zero and tx_underflow is set, at most 50 cycles after
   ``B(p)``. If the buffer holds words
   of an incomplete packet, those words and the rest of that packet, up to and including its
   ``tlast`` word, are discarded. A packet whose first word is accepted in the cycle of
   ``B(p)`` or later is kept and belongs to a later symbol.

Symbol 0 is zero, and so is symbol 1 because tx_enable is 0 at ``B(0)``. A tone-map commit switches
the transmit copy at the first transmit boundary after the commit is written, so the first
symbol sent with the new map is the one decided there.

The transmit buffer holds 64 words. ``tx_ready`` is high while it has room and the lane is not
in reset. The words of a packet are the bits of one symbol in the order given in the plan
(chapter "Formats"), LSB first within each word. A packet that is shorter than its symbol needs gives
zero bits for the rest. A longer one is consumed up to its ``tlast`` word and the extra bits
are ignored. A packet of more than 64 words is never complete, so it is discarded under rule 4.
Unused high bits of the last word are ignored.


Receive
-------

A sample is taken in each cycle with ``adc_valid`` high. ``adc_valid`` must not be high in two
consecutive cycles nor in more than 17 of any 50 cycles, which the transmit pacing meets.
Samples are counted from 0 from the first one after reset. A receive boundary is every sample
whose count modulo 544 equals RX_OFFSET. The 544 samples from one boundary up to the next form
a receive frame. The first 32 are dropped and the next 512 are symbol samples 0 to 511, each
taken as ``sat16(a << RX_SHIFT)`` of the sign-extended 8-bit sample ``a``. RX_SHIFT is sampled
at the boundary that opens a frame.

When the sample at a boundary is taken, the frame that it closes is complete. The lane decides
then what to do with it:

1. If the frame did not start at a boundary (at the first boundary after reset, or when
   RX_OFFSET was written during the frame), it is dropped.
2. If tap_pending is 1, the frame is dropped without a flag, and a pending rx_train waits for a
   later frame.
3. If rx_train is set, the frame is a training symbol and rx_train clears. Its estimates are
   written into the tap memory, tap_pending is set, and no words are sent.
4. Otherwise, if rx_enable is 0, or the receive subset list is empty or carries no bits, the
   frame is dropped without a flag.
5. Otherwise the frame is demapped into one packet of ``ceil(bits / 32)`` words with
   ``rx_last`` on the last word. Unused high bits of the last word are 0.

A tone-map commit switches the receive copy at the first receive boundary after the commit is
written, and the frame closed at that boundary is the first one demapped with the new map.

Demapped words go to a receive buffer of 64 words and are drained in order once the frame's
demap has ended. The word offered on ``rx_data`` with ``rx_valid`` high stays unchanged until
it is accepted. When the next demap starts while words of the previous packet are still in
the buffer (the word already offered does not count), those words are dropped and rx_overflow
is set. If any word of that packet had already been offered, a closing word of 0 with
``rx_last`` follows the offered word, so every packet seen by the host ends with ``rx_last``.
If none had been offered, the packet is dropped whole.


Converters at the top
---------------------

The top registers every converter bit once, on ``clk``, where its pin enters the die. A sample
on ``adc_data`` and ``adc_valid`` goes into a top register and from there to the lane's port,
and the lane's ``dac_data`` and ``dac_valid`` go through a top register to the pins. There are
144 of these registers, 18 for each lane, with no enable and no logic in front of them besides
their reset. Each loads in every cycle, so the pins show the lane's DAC port one cycle late and
the lane's ADC port shows the pins one cycle late. Each direction therefore has one cycle more
of latency between the die's pins and the lane than the chapters above give at the lane's port.
The symbol period and the throughput do not change. A lane sends and takes 544 samples in every
1,600 cycles at the pins as at its port, with the pacing and framing given above, and
``dac_data`` holds its value between samples at the pins as it does at the lane.

The converter registers reset to 0, data and valid alike, from the same reset stage as the
lanes' internal logic. The core reset reaches each lane through the synchronizer's two flops
and one distribution copy, and the lane registers it once more at its pin. The converter
registers take a copy of their own from the synchronizer and register it once in a flop beside
each of their two clusters, so they enter and leave reset on the same clock edges as the lanes.

In the table below, the edges are the rising edges of ``clk`` counted from the first one that
samples ``rst_n`` high (release) or low (assertion), which is edge 1. A value is "at edge
``k``" when edge ``k`` samples it. Because ``rst_n`` is asynchronous, a level that changes near
an edge may be seen one edge later.

.. list-table:: Pins around a core reset
   :header-rows: 1
   :widths: 20 10 70

   * - Reset
     - Edge
     - At the die's pins
   * - release
     - 1 to 4
     - ``adc_*`` are ignored
   * - release
     - 5
     - first ``adc_*`` value that a lane can take. Sample count 0 is the first sample with
       ``adc_valid`` high at this edge or later.
   * - release
     - 1 to 7
     - ``dac_valid`` low and ``dac_data`` 0
   * - release
     - 8
     - ``dac_valid`` high with the first sample of symbol 0
   * - assertion
     - 1 to 3
     - ``adc_*`` still taken, the last at edge 3
   * - assertion
     - 1 to 5
     - ``dac_data`` and ``dac_valid`` still carry the lanes' traffic
   * - assertion
     - 6 on
     - ``dac_valid`` low and ``dac_data`` 0, until edge 7 after the next release
   * - assertion
     - 1 to 4
     - ``s_axis_tready`` still high. Words taken at these edges are lost.
   * - assertion
     - 5 on
     - ``s_axis_tready`` low
   * - release
     - 1 to 4
     - ``s_axis_tready`` low
   * - release
     - 5
     - ``s_axis_tready`` high
   * - assertion
     - 1
     - ``m_axis_tvalid`` still shows its value from before the reset
   * - assertion
     - 2 on
     - ``m_axis_tvalid`` low, until a lane offers its first packet after the release

For example, with ``adc_valid[2]`` high at release edges 3, 5 and 8, lane 2 drops the sample at
edge 3, counts the one at edge 5 as sample 0 and the one at edge 8 as sample 1. At an assertion
the sample at edge 4 is lost, because it is still in its top register at edge 5, where the
lane's reset clears its first flop.


Host streams at the top
-----------------------

``s_axis`` words go to the lane that ``s_axis_tid`` selects, word by word. Each word passes a
two-word input register and then a two-word register of its lane before it reaches the lane's
port. ``s_axis_tready`` is the ready of the input register, so it follows the lanes a few cycles
late (after a core reset it is high one cycle before any lane's ``tx_ready``), and a word for a
full lane holds the stream once the registers in front of that lane are full. Packets for
different lanes may be interleaved on ``s_axis``.

``m_axis`` takes whole packets from the lanes in round-robin order. After a packet ends, the
next lane with a word to offer, counting upward from the lane after the last one served, gets
the port. A packet is never interleaved with another, and ``m_axis_tid`` is its lane. A
closing word after an overflow is part of its packet.

Between each lane and ``m_axis`` the top holds up to four words of the lane's packet besides
the word offered on ``m_axis``. Those words have left the lane's buffer, so an overflow does
not drop them. Seen at ``m_axis``, the closing word of 0 therefore comes up to four words
after the word that was offered when the overflow struck, and those four words are the
packet's next words. The arbiter takes one idle cycle between two packets, which ``m_axis``
may not show when the host has stalled on the packet's last word or on the word offered before
it.


Tap bus and solver
------------------

The solver of the top moves a transfer in each cycle with ``tap_valid`` and ``tap_ready`` high.
A write stores ``tap_wdata`` into tap word ``tap_addr``. A read returns the word on
``tap_rdata`` exactly three cycles after its transfer cycle, and the data holds until the next
read's data appears. ``tap_ready`` is low while the lane is in reset, during the lane's
equalize step (the receive split, which writes the estimates in a training frame), and in
every cycle in which a configuration access uses the tap memory.

A training frame writes the estimate of every bin into the tap memory and then raises
``tap_pending``. While ``SOLVER.enable`` is 1 the solver takes the lanes with ``tap_pending``
one at a time, the lowest lane number first. It reads all 128 words of the lane, computes each
tap from its estimate as the plan gives (chapter "Tap solver"), and writes all 128 words back.
The lane drops ``tap_pending`` when word 127 is written. Frames that close while
``tap_pending`` is 1 are dropped, so the first demapped frame after a training frame uses the
new taps.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - AHB lane access and a core reset
     - ERROR if ``CORE_STATUS`` reads 0 in the access's first data-phase cycle. An access in
       flight when the core enters reset ends with ERROR, or with OKAY if the lane had
       acknowledged it before the reset reached the configuration crossing; near that point
       either answer may come. An OKAY read returns the lane's data, and a write may have landed
       with either answer.
   * - AHB access and a fabric reset
     - the access in flight is dropped at the AHB side and may complete in the lane. An access
       in the first cycle after release is completed.
   * - Tap bus and the equalize step
     - the equalize step wins. ``tap_ready`` is low for the whole step, so every symbol is
       equalized with one set of taps.
   * - Tap bus and a configuration access to TAPS
     - the configuration access uses the memory in its cycle and ``tap_ready`` is low then.
       When both touch one word, the later of the two wins, and which is later is free, so a
       host must not write the taps of a lane whose ``tap_pending`` is 1.
   * - Configuration access to TAPS and the equalize step
     - the access waits for the end of the step
   * - Configuration access to TONE and the transmit split or a list load
     - the split or the load wins and the access waits. They read only the active copies, and
       the host only the shadow copy.
   * - Tone-map commit and a running symbol
     - each direction keeps the copy it had at its last boundary for the whole symbol. The
       commit takes effect at the next boundary of each direction separately. Until both
       have switched and the receive side has loaded the new map's subset list, commit_busy
       is 1 and shadow writes are dropped with config_error.
   * - Host words and the transmit boundary
     - a ``tlast`` accepted in the cycle of ``B(p)`` does not complete a packet for that
       decision. Words keep flowing into the buffer while a map pass takes words out.
   * - Drain and the next demap
     - decided when the next demap starts. A word that moves to ``rx_data`` in that same cycle
       may count either way, which is free.
   * - tx_train or rx_train and a transmit or receive boundary in the same cycle
     - the request is taken at the next boundary
   * - Write of SHIFTS or RX_OFFSET during traffic
     - SHIFTS take effect at the next boundary of each direction. A write of RX_OFFSET drops
       the frame in progress, and frames restart at the new boundary. The frame that a boundary
       closes is in progress up to the cycle in which the lane takes the boundary sample, one
       cycle after its ``adc_valid``, so a write whose ``cfg_ack`` is high in that cycle or
       before drops it.
   * - ``SOLVER.enable`` written 0 while a solve runs
     - the solve runs to its end, and no new lane is started until enable is set again.
