Masherbrum-DMT plan
===================

Masherbrum-DMT is the eight-lane DFT-spread DMT transform block of a short-reach IM/DD optical
DSP. Each lane turns host bits into a real 512-sample DMT symbol with a 32-sample cyclic prefix
for its LED emitter, and turns received converter samples back into host bits. A lane sends and
receives one symbol every 1,600 cycles of the 1.0 GHz core clock (544 samples each way, 340
MSa/s). The block is one lane partition (``dmt_lane``), hardened once and placed eight times,
under a top level (``dmt_top``) that holds the AHB-Lite registers, the host stream distributor
and a tap solver shared by the lanes. The ports and registers are specified in the chapter
"Interface". This chapter gives everything behind them, except the transform internals (radix
orders, digit reversal, twiddles, bank mapper), which are in the chapter "Transforms".

The reference model in ``model/`` computes everything this chapter defines bit for bit, and the
test vectors of ``tests/cases/`` are generated from it.


Data flow
---------

Transmit starts from the host words of one symbol, which wait in the lane's 64-word transmit
buffer. At the transmit boundary the lane takes one complete packet, and during the following
period it builds the symbol in a transmit frame of the transform banks:

1. The map pass cuts the packet into the bits of each data bin and writes one QAM point per
   bin, subset by subset. Point ``m`` of a subset goes to bin ``first_bin + digit_reverse(m)``.
2. The spread runs a forward DFT of each subset in place, leaving the subset's spread values
   in natural bin order. A subset's spread starts as soon as its points are written.
3. The Hermitian split packs the 255 bins into the 256-point input ``Z[k]``. It multiplies each
   bin by its 8-bit gain on the way in and clears the unused bins, so the gain costs no pass
   of its own.
4. The 256-point IFFT gives ``z[n]`` in digit-reversed order, and the sample interface reads
   ``x[2n] = Re z[n]`` and ``x[2n+1] = Im z[n]`` through the permutation, prefix first.

Receive is the mirror. The sample interface writes the 512 kept samples of a frame into a
receive frame, the 256-point FFT runs, and the receive split gives bins 0 to 255 in natural
order with each bin already multiplied by its complex equalizer tap. The despread runs an
inverse DFT of each subset in place, and the demap pass reads each subset's points through the
output permutation as soon as that subset is despread, decides them and packs the bits into the
64-word receive buffer, from which the host drains them.

The four frames (transmit ping and pong, receive ping and pong) of 256 complex entries share
the eight banks of 64 words. The butterfly, the bin unit and the sample interface reach the
banks through ``lane_banks``, which serves the butterfly first, then the sample interface,
then the bin unit. The butterfly never waits.


Formats
-------

A complex sample or bin has 16-bit two's-complement real and imaginary parts and is packed as
``{imag[15:0], real[15:0]}``. A bank word holds two entries, half 0 in bits [31:0] (the chapter
"Transforms" gives which entries share a word). The twiddle format, the per-stage scaling of the butterfly and the bank mapping are given in the
chapter "Transforms". The per-bin arithmetic of the lane is:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Step
     - Operands
     - Result, on each part
   * - Gain
     - ``x`` bin, ``g`` 8-bit unsigned gain (128 = 1.0)
     - ``sat16((x * g + 64) >>> 7)``
   * - Equalize
     - ``Y`` bin, ``T`` tap with 12 fractional bits (4096 = 1.0)
     - ``sat16((P + 2**11) >>> 12)`` of the exact complex product ``P = Y * T``
   * - Training estimate
     - ``Y`` bin, ``S`` pilot sign pair
     - ``sat16((P + 1) >>> 1)`` of ``P = Y * conj(S)``
   * - DAC
     - ``x`` 16-bit sample, ``s = TX_SHIFT``
     - ``sat8((x + 2**(s-1)) >>> s)``, no rounding term for ``s = 0``
   * - ADC
     - ``a`` 8-bit sample, ``r = RX_SHIFT``
     - ``sat16(a << r)``

``sat16`` and ``sat8`` clamp to the signed range. ``>>>`` is an arithmetic shift, so every
rounding here adds one half and then rounds down. The transmit split applies the gain to both
entries of a pair as it reads them, before its pre-add, with a gain of 0 for every bin whose
subset field is 31. The receive split equalizes each entry that it writes, after its own
rounding and saturation, with the tap of that bin. Entry 0 is written as zero by both splits.

The bits of a symbol are taken from its host packet LSB first, word by word. Subsets are taken
in list order, points of a subset in order ``m = 0`` to ``N - 1``, and each point takes its
``b`` bits (the subset's loading) as an unsigned value ``v`` whose bit 0 is the first bit taken.
A packet has ``ceil(bits / 32)`` words. For example a map of 120 + 120 + 12 at 8, 6 and 2 bits
carries 960 + 720 + 24 = 1,704 bits in 54 words, and the last word uses its low 8 bits.


Tone map
--------

The tone map lives in the lane's 256 x 64 single-port memory, which holds two copies. Copy
``c`` occupies words ``128c`` to ``128c + 127``. Each direction has its own active copy, and
the host window always reaches the other one (the shadow copy). While commit_busy is 1, TONE
reads return the copy being committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Contents
   * - 0 to 63
     - per-bin entries of 13 bits, four to a word in slots ``j`` = 0 to 3 at bits
       ``[13j + 12 : 13j]``. Word ``w`` holds bins ``2w + 1``, ``255 - 2w``, ``2w + 2`` and
       ``254 - 2w``, which are the two split pairs that the butterfly issues together. Word 63
       holds bins 127, 129 and 128, and its slot 3 is unused. Entry bits [7:0] gain, [12:8]
       subset (0 to 20, or 31 for an unused bin). Bits [63:52] are unused, and bin 0 has no
       entry.
   * - 96 to 116
     - subset ``s`` at word ``96 + s``: [7:0] first bin, [10:8] length code (0: 12, 1: 24,
       2: 48, 3: 60, 4: 120, 5: 240), [14:12] loading code (0: 0, 1: 1, 2: 2, 3: 4, 4: 6,
       5: 8 bits a point), [15] valid
   * - others
     - unused, kept as written

The per-bin words follow the issue order of the transmit split (chapter "Transforms"), so the
split reads exactly one tone-map word for each group of two pairs and applies four gains a
cycle. For example bin 200 is in word 27 (``255 - 2 * 27 = 201`` and ``254 - 2 * 27 = 200``),
slot 3, at bits [51:39].

The subset list of a copy is read at the switch. It runs from word 96 and ends at the first word
that is not valid or has length code 6 or 7, after 21 words at most. Loading codes 6 and 7 act
as 0. A subset of loading 0 carries no bits and sends zero points, and its points are 0. The per-bin subset field
serves only to tell data bins from unused bins (31): the split clears the unused bins, which
also keeps the training pilots to the data bins. The list alone decides where subsets are and
what they carry.

A valid map has subsets inside bins 1 to 255 that do not overlap, so their lengths add up to
252 at most, and marks exactly the bins of its subsets as data bins. The lane does not check
this. With an invalid map the output of that lane is not specified, but no lane hangs and the
other lanes are unaffected.

A commit exchanges the roles of the copies. The transmit side starts using the committed copy
at its next boundary, and the receive side at its own. Each side loads its subset list (21
registers of 16 bits) from the memory when it switches, so the list of a symbol never changes
while that symbol is in flight. The transmit side loads its list once no transmit chain is in
its map or spread. The receive side keeps the old list for every frame closed before its
switching boundary, whether that frame's chain is running, still waits for its last sample or
the frame is still being decided, and loads the new list once all of those have ended their
demap. Only the decisions of frames closed from the switch on wait for the load. An RX_OFFSET
write can bring the switching boundary within one sample of the previous one, so a frame of the
old map can still be in its FFT when the receive side switches. A frame ends its demap at most
1,780 cycles after its own boundary, which is at most 180 cycles after the next whole frame's
boundary, so the decision of the first frame of the new map waits at most that long plus the
load of 21 words. Until both sides have switched and the new receive list is loaded, the commit
stays busy and the shadow copy takes no writes, so a second commit cannot switch the receive
side before the first one's list is in. After reset both sides use copy 0 with an empty list,
so the lane sends zero symbols and receives nothing until the host writes a map and commits it.


QAM map and demap
-----------------

Loadings of 2, 4, 6 and 8 bits use square QAM with ``M = 2**(b/2)`` levels on each part. The
low ``b/2`` bits of ``v`` choose the real level and the high ``b/2`` bits the imaginary level.
The level of a part is ``(2i - M + 1) * d`` where ``i`` is the Gray-decoded value of its bits
(``i`` is the binary number whose Gray code ``i ^ (i >> 1)`` equals the bits). A loading of 1
bit uses BPSK on the real part, ``(2v - 1) * d``, and an imaginary part of 0. The amplitudes
give each loading the same mean power, 4,096 RMS on each part of a QAM point:

.. list-table::
   :header-rows: 1

   * - Loading (bits)
     - 1
     - 2
     - 4
     - 6
     - 8
   * - Step ``d``
     - 5,793
     - 4,096
     - 1,832
     - 894
     - 444
   * - Largest part value
     - 5,793
     - 4,096
     - 5,496
     - 6,258
     - 6,660

For example 16-QAM (``b = 4``) with ``v = 0b1101`` has real bits ``01`` (level index 1, value
``-1832``) and imaginary bits ``11`` (Gray ``11`` is index 2, value ``+1832``).

The spread and the despread each scale by 2 to the minus number of stages, so a point comes back
from the despread multiplied by ``c = N / 4**stages``. With the radix orders of the chapter
"Transforms", ``c`` is 0.75 for 12 and 48 points, 0.375 for 24, 0.9375 for 60 and 240, and
0.46875 for 120. The demap divides by the level spacing with one multiply on each part:

    ``t = (y * q) >>> 18``, ``i = min(max(t + M/2, 0), M - 1)``, bits ``= i ^ (i >> 1)``

with ``q = round(2**18 / (2 * d * c))`` for the subset's length and loading. BPSK decides the
real part with ``M = 2`` and gives ``v = i``. For ``M = 2`` the decision is the sign and ``q``
plays no part.

.. list-table:: Demap constant ``q``
   :header-rows: 1

   * - Length
     - 1 or 2 bits
     - 4 bits
     - 6 bits
     - 8 bits
   * - 12, 48
     - 1
     - 95
     - 195
     - 394
   * - 24
     - 1
     - 191
     - 391
     - 787
   * - 60, 240
     - 1
     - 76
     - 156
     - 315
   * - 120
     - 1
     - 153
     - 313
     - 630

Points of a subset of loading 0 are not demapped and give no bits.


Level plan and reset values
---------------------------

The level plan sets the QAM power, the converter shifts and the headroom of every step so that a
full 252-bin symbol fills the converters without frequent clipping. The figures are RMS values
on one part, for random data at equal loading and gains of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Point in the chain
     - RMS
     - Note
   * - QAM point
     - 4,096
     - 12 dB below the 16-bit full scale
   * - Spread output, 240 or 60 points
     - 3,970
     - gain ``sqrt(N) / 2**stages``, which is 0.61 to 0.97 over the lengths
   * - Transmit sample ``x`` (252 data bins)
     - 3,935
     - ``sqrt(504) / 32`` of the bin RMS, 8.3 standard deviations below full scale
   * - DAC sample at TX_SHIFT = 7
     - 30.7
     - clipping at 127 is 4.1 standard deviations. A Gaussian signal would clip one sample in
       about 50 symbols, and 60 random 252-bin symbols of the model reached 109 at most.
   * - Receive sample at RX_SHIFT = 7
     - 3,935
     - ``a << 7``, so the largest sample is 16,256
   * - Received bin, flat channel
     - 3,970
     - the loopback from bin to bin has a gain of exactly 1 at these shifts

So TX_SHIFT resets to 7 and RX_SHIFT to 7. A lane with fewer data bins or lower gains can take a
smaller TX_SHIFT, and a weak channel a larger RX_SHIFT. A run of equal points in a long subset
concentrates the subset's energy in one bin and saturates the spread (240 equal QPSK points give
a bin of 61,440 before saturation), so hosts are expected to scramble their data.


Training
--------

The pilot of bin ``k`` is the sign pair ``S[k] = (1 - 2 p[2k]) + i (1 - 2 p[2k+1])``, where
``p[0], p[1], ...`` is the PRBS-9 sequence of ``x**9 + x**5 + 1``. The generator starts at all
ones, puts out its bit 8 and shifts in bit 8 XOR bit 4 at bit 0, so the sequence starts with
nine ones (``S[0] = S[1] = S[2] = S[3] = -1 - i``).

The training symbol puts ``4096 * S[k]`` on every data bin ``k`` of the transmit copy and 0 on
the other bins. The map pass writes the pilots of bins 1 to 255 directly in bin order and the
spread is skipped. The split then clears the unused bins and applies the gains, so the pilots
see the same gain as data.

A training frame is processed no further than the split. In place of the equalized bins, the
receive split writes the estimate ``E[k] = sat16((Y[k] * conj(S[k]) + 1) >>> 1)`` of every bin
0 to 255 into the tap memory, where ``Y[k]`` is the split's output. This is ``Y[k] / S[k]``
because ``|S[k]|**2 = 2``. Entry 0 comes out of the split as zero, so ``E[0]`` is zero. Through
a flat loopback at the reset shifts ``E[k]`` comes out near ``32 * g[k]``, the pilot amplitude
scaled by the bin's gain.


Equalizer taps and solver
-------------------------

The tap memory (128 x 64, two-port) holds two taps a word as ``{imag, real}`` with 12
fractional bits, in the pairs of the split. Bin ``k`` from 1 to 127 is the low half of word
``k`` and bin ``256 - k`` its high half. Bin 0 is the low half of word 0 and bin 128 its high
half. The receive split reads word ``k`` when it issues pair ``k`` and word 0 for entry 128, one
word a cycle. After a training frame the same places hold the estimates. The host can write
taps directly through the TAPS window, for example 4096 (1.0) in every real part to pass the
bins through unchanged.

The solver turns an estimate ``E`` into the tap ``conj(E) * 2**24 / |E|**2``, which is
``4096 * 4096 / E``. A bin that sent the pilot and came back unchanged therefore gets a tap of
1.0, and the equalized bin equals the transmitted spread value. We compute it with one
normalized reciprocal shared by both parts, which a pipeline can take at one estimate a
cycle. With ``D = Er**2 + Ei**2`` (32 bits unsigned) and ``n`` the number of leading zeros of
``D`` in 32 bits:

    ``m = (D << n) >> 16``, so ``2**15 <= m < 2**16``, and ``R = floor((2**31 - 1) / m)``

    ``Tr = sat16((Er * R + 2**(s-1)) >>> s)`` and ``Ti = sat16(-((Ei * R + 2**(s-1)) >>> s))``
    with ``s = 23 - n``

Note that the imaginary part negates the rounded value, which differs from rounding
``-Ei * R`` at exact halves. For ``n`` of 23 or more (``D < 512``) every nonzero part
saturates by its sign, and ``D = 0`` gives a tap of 0. Against the exact quotient the error is
at most 0.6 LSB for taps below 1.0 and 1.4 LSB up to saturation. The solver writes all 256
taps, including bin 0 and the unused bins. Its pipeline takes 18 cycles, and a lane takes
about 296 cycles of tap-bus traffic, so all eight lanes are solved in about 2,370 cycles.


Pass schedule
-------------

Each direction works through one chain of passes per symbol. A chain is tied to one frame, and
the passes of a chain keep their order. The butterfly takes one command at a time (one stage of
one subset, one 256-point stage, or a split), and the mapper and the demapper are separate
engines of the bin unit. The mapper uses only the bin write port of the banks and the demapper
only the bin read port, so a map pass and a demap pass run at the same time.

.. list-table:: Passes
   :header-rows: 1
   :widths: 16 16 68

   * - Pass
     - Unit
     - Work and order
   * - map
     - mapper
     - one point a cycle, subset by subset in list order. The pilots of a training symbol are
       written the same way, bins 1 to 255.
   * - spread
     - butterfly
     - every stage of a subset in order, subset by subset. A subset's first stage waits for that
       subset's map. Skipped for a training symbol.
   * - transmit split
     - butterfly
     - two pairs a cycle with the gains applied ahead of the pre-add, after the last spread
       stage. A group of two pairs whose four entries do not lie in four banks takes two cycles.
   * - IFFT
     - butterfly
     - four stages of 64 cycles
   * - FFT
     - butterfly
     - four stages of 64 cycles, once the frame's last sample is written
   * - receive split
     - butterfly
     - one pair a cycle in the order k = 1 to 127, then entry 128 and entry 0, equalizing each
       output with the tap of its bin. In a training frame it writes the estimates to the tap
       memory instead, and the chain ends there.
   * - despread
     - butterfly
     - every stage of a subset in order, subset by subset
   * - demap
     - demapper
     - one point a cycle, subset by subset in list order, each subset once its last despread
       stage has drained. The words go to the receive buffer.

Streaming the gain and the equalizer through the splits puts two small paths into the
butterfly. The transmit split multiplies both entries of each pair by their gains between the
read crossbar and the pre-add (four 16 x 8 products a cycle), and the receive split multiplies
each scaled output by its tap before the write crossbar (two complex products a cycle). The bin
unit feeds them from its memories in step with the bank reads: one tone-map word for each group
of two pairs, and one tap word for each pair, both issued in the cycle of the bank address so
that they arrive with the bank data three cycles later. In a training frame the receive split
hands its two outputs of each cycle to the bin unit instead of the banks, and the bin unit forms
the two estimates (bins ``k`` and ``256 - k``, so the pilot signs are needed in that order) and
writes them as one tap word. These
paths add three cycles to the split's loop, so the next command after a split waits for the
butterfly's ``busy`` to fall. The bin unit keeps the mapper and the demapper and no longer runs
a gain or equalize pass.

A butterfly stage of radix ``r`` takes ``N / r`` butterflies of ``ceil((r - 1) / 3)`` cycles
each with three twiddle multipliers (radix 2, 3 and 4 take one cycle, radix 5 two). A pass that
depends on the previous butterfly pass issues its first butterfly 13 cycles after that pass
issued its last one, the loop drain. The two splits add three cycles to the drain for the gain
or equalizer multiply. The bank map of the chapter "Transforms" puts the four entries of every
group of two pairs in four banks, so the transmit split takes 65 cycles (64 groups and the zero
write of entry 0). The receive split takes 129 cycles. The tap memory gives one word a cycle,
so an equalizing split cannot go faster than one pair a cycle.

Windows
~~~~~~~

A transmit chain may start at its transmit boundary, when DAC sample ``544p - 32`` leaves, and
must have written the last IFFT output 16 cycles before the first sample of its symbol is read.
That is 1,678 cycles. The sample interface keeps the 32 prefix values of the symbol it is
sending (8 bits each) and sends them again at the end of the symbol, so the frame is free 32
samples (94 cycles) before the symbol ends.

A receive chain starts 8 cycles after its receive boundary, when the frame's last sample has
been written, and its demap must have read the last point 1,780 cycles after the boundary. The
sample interface drops the first 32 samples of every frame and holds up to 32 more kept samples
(8 bits each) while the demap of the frame it would overwrite is still running, so a frame is
not overwritten before 1,788 cycles after its own boundary. If that hold ever fills, the frame
being demapped is lost, which the schedule never lets happen.

Chains of one direction can overlap by up to 94 cycles (transmit) or 180 cycles (receive), but
only in different units, so the butterfly never holds work of two chains of one direction.

Sequencer policy
~~~~~~~~~~~~~~~~

At every command boundary the butterfly takes the next ready command of the chain whose
deadline comes first, and the receive chain's deadline counts 128 cycles early there because
its demap still follows its last butterfly pass. With the windows above this is one rule: the
receive chain goes first when it started no more than 33 cycles after the transmit chain, and
the older chain of a direction always goes first. A chain whose next command is not ready
(waiting for a drain or for the mapper) leaves the butterfly to the other chain. The butterfly
never idles while a command is ready, and never preempts a command. A receive chain's deadline
runs from the boundary that closed its frame whole. A dropped frame sets none, because its bank
frame can still belong to the frame before it, whose chain may still be running.

Cycle table
~~~~~~~~~~~

The butterfly work of one period at three multipliers, for the worst tone maps, in cycles:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Tone map
     - Spread
     - Split and IFFT
     - FFT and split
     - Despread
     - Drains
     - Total
   * - 240 + 12
     - 303
     - 321
     - 385
     - 303
     - 256
     - 1,568
   * - 120 + 120 + 12
     - 363
     - 321
     - 385
     - 363
     - 350
     - 1,782
   * - 21 x 12
     - 147
     - 321
     - 385
     - 147
     - 1,002
     - 2,002

The drains column is the sum of the drains of every dependent butterfly pass, the bound when
nothing is overlapped with them. Without the drains the work is 1,312, 1,432 and 1,000 cycles.
Most drains are hidden under the other direction's commands, and those of 21 x 12 under the
stages of the other subsets, as the busy figures below show. Bank-port stalls
never slow the butterfly, but they slow the map and demap passes behind it. The cycle model
estimates them by giving the butterfly ``r`` random banks on each port in each cycle of a
radix-``r`` command (2.5 for radix 5, 4 for a split), and a bin access waits while its bank is
taken.

The cycle model (``model/schedule.py``) runs eight periods at every receive offset of the
period in steps of 16 cycles, with the receive boundary that many cycles after the start of a
transmit symbol. Its figures are the worst over all offsets. Busy is the most cycles in one
transmit period with a butterfly command or a butterfly in the loop, the figure of the BUSY
register. A margin is the smallest slack of a chain to its deadline.

.. list-table:: Chosen schedule, three multipliers, 13-cycle loop
   :header-rows: 1

   * - Tone map
     - Busy
     - Transmit chain
     - Transmit margin
     - Receive chain
     - Receive margin
     - Failing offsets
   * - 240 + 12
     - 1,520
     - 1,547
     - 131
     - 1,578
     - 194
     - 0 of 100
   * - 120 + 120 + 12
     - 1,596
     - 1,582
     - 96
     - 1,618
     - 154
     - 0 of 100
   * - 21 x 12
     - 1,356
     - 1,097
     - 581
     - 1,179
     - 593
     - 0 of 100

So every deadline holds at every offset with at least 96 cycles to spare. The tightest case is
120 + 120 + 12, where the butterfly is busy for up to 1,596 cycles of a period, so its BUSY
figure sits just below the 1,600 of the goal. Two runs show how much the margin depends on the
loop and on the split:

.. list-table:: Sensitivity, worst over the three tone maps
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run
     - Transmit margin
     - Receive margin
     - Failing offsets
   * - chosen schedule
     - 96
     - 154
     - 0 of 300
   * - loop of 14 cycles and one idle cycle between commands
     - 68
     - 97
     - 0 of 300
   * - transmit split of 107 cycles (a bank map with 42 split groups in conflict)
     - 54
     - 49
     - 0 of 300
   * - the previous two together
     - -70
     - 8
     - 6 of 300 (120 + 120 + 12, offsets 1,440 to 1,520)

The schedule therefore needs the conflict-free split groups of the bank map and a sequencer that
issues back-to-back commands, and it tolerates one of the two being lost.

Plans that were rejected
~~~~~~~~~~~~~~~~~~~~~~~~

The plan of the architecture (separate gain and equalize passes of 255 and 256 cycles on one bin
unit, stage by stage over the subsets, no map or demap overlap, windows of 1,584 and 1,690
cycles) fails under this policy at 74, 72 and 14 of the 100 offsets of the three tone maps even
without bank stalls, and at 100, 100 and 75 with them, because a bin pass that runs beside the
butterfly loses about half its cycles to bank conflicts. An exhaustive search over pass orders
would do better than one fixed policy without stalls, which explains why the review found a
smaller failing range, but it cannot recover the cycles lost to stalls. Keeping the gain and
equalize passes but taking every other part of the chosen schedule (overlap, separate mapper and
demapper, the policy and the wider windows) still fails at 18, 17 and 0 of 50 offsets without
stalls and at 41, 50 and 16 with them, so the two multiplications have to leave the bin unit's
chain. The review's fix as
given (gain and equalize streamed through the splits, both at two pairs a cycle, map and demap
overlapped, the plan's windows) passes every offset with 64 cycles of margin, but the tap memory
cannot feed the four taps a cycle that it needs. The chosen schedule is that fix with the
receive split at one pair a cycle, plus the 94 cycles of window that the prefix replay and the
receive hold give each direction.


Floorplan and clocking
----------------------

The lanes stand in two rows of four, with a horizontal spine about 30 um tall between the rows
that holds all top logic: the AHB unit and crossings at its west end, where the AHB, clock,
reset and scan pins enter, and the distributor, tap solver, reset synchronizers and clock root
in the middle. Every lane turns its pin edge to the spine. Three vertical channels of at most
12 um separate the columns. The middle one brings the host stream pins from the north edge to
the spine, and the outer two bring the converter pins from the south edge, each serving the two
columns beside it. Lanes in the north row are placed MY (columns 0 and 2) and R0 (columns 1 and
3), those in the south row R180 and MX, so every lane has its converter pins next to a converter
channel.

The top registers every converter bit where its pin enters (``top_converter_regs``, instance
``u_converter``). The 144 registers stand in two clusters of 72 at the south ends of the outer
channels, beside their pins, so a converter pin sees only a few microns of wire. From there a
net runs up the channel to the lane, about 190 um to a north-row lane, and has a full cycle from
or to a top register like the spine's signals. A cluster's reset comes from its own flop, which
registers a copy of the core reset once more so that the registers leave reset with the lanes'
internal logic. Each direction gains one cycle of latency, and the symbol period and throughput
are unchanged (chapter "Interface", section "Converters at the top").

No top path crosses more than half the die in one cycle. The configuration bus leaves the AHB
unit's crossing through a relay register for the west half (lanes 0, 1, 4 and 5), which passes
requests for the east half to a second relay (lanes 2, 3, 6 and 7). Each relay behaves toward
its requester like a lane, so an access takes two more core cycles to a west lane and four more
to an east lane. The stream distributor grants ``m_axis`` from a register and takes each lane's
word from that lane's own register slice, so the arbiter takes one idle cycle between two
receive packets (chapter "Interface", "Host streams at the top", says when ``m_axis`` shows it).

Inside a lane the eight banks stand in a row along the back edge with their pins facing west
and a pin-access channel beside each. The crossbars and the bank mapper sit in front of the
bank row, the butterfly and twiddle generator in the middle, and the bin unit with the tone-map
and tap macros and the sample interface along the pin edge. Lane signals use M1 to M5, the
top's up to M7 (crossing the lanes on M6 and M7), and M8 and M9 carry power only.

``clk`` enters at the west end of the spine, runs as a trunk to the spine's centre and is
balanced there into the eight lane clock pins (the middle of each pin edge) and the top's own
registers. The top is balanced against the lanes' registers by flat timing. ``hclk`` clocks
only the AHB unit. Every flop except the synchronizers' first stages is on a scan chain, four
chains a lane and two at the top, and in scan shift both clocks run at 100 MHz.


Core clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on M7 at the north edge, in the middle of the middle channel, between the two
halves of the host stream pins. A BUFx12 under the pin drives the trunk about 175 um down the
channel to the root buffer at the spine's centre. From the root the tree is an H on M6 and M7.
Two segments of 115.8 um, with a repeater halfway, reach the middle of each half of the spine,
and two more segments of 115.8 um reach the four column points. A column point stands halfway
between the clock pins of its north and south lane, which face each other across the spine, so
one BUFx12 there drives both pins over 15 um each. Every segment from the root on has the same
length and the same driver, and every trunk net has a non-default rule of double spacing at the
default width. The kit allows only the widths of each layer's width table and rectangles only,
so a double-width trunk (0.048 and 0.064 um) could not be routed clean where it drops to the
pins (run top-route-k). The buffers are placed by script from the lanes' clock pins, so the tree follows
the floorplan if the outline changes. ``hclk`` keeps its west pin and its own small tree for the
AHB unit.

The top's own registers hang from the same tree in groups. Each register belongs to the column
point nearest to it, the clock gate of the tap solver with its 1,472 registers forms a group of
its own, and the converter registers of each outer channel form a group fed from the half point
above the channel (the half points stand exactly over the two converter channels). A group has
a tap buffer at its source, a root buffer at the group's centre and a tree below it that the
tree builder makes with the lane tree's buffer types (LVT BUFx4, BUFx8 and BUFx12). The builder
is given only the group nets and ``hclk``, so it never buffers the trunk.

A group tree alone is shorter than a lane's own tree, so delay stages of 40 um each are put
between the group's root buffer and its tree until the sum of the group's offsets from the
lanes' register arrival at SS and at FF is within half a stage of zero. The lanes' register
arrival is a lane's clock pin plus the lane's mean register insertion, which the lane's views
session writes beside each corner's Liberty view (``dmt_lane_CORNER_clock.txt``) from the same
measure as the lane's port budgets. Each offset also counts the shift from the tree stage to
flat timing that the previous build showed (run top-route-s: extraction put the top's registers
19.9 ps at SS and 10.7 ps at FF later against the lanes' clock pins, and flat timing put the
lanes' registers 10.2 and 4.3 ps after the view's mean, which the view measures from an ideal
clock edge). Up to run top-route-s the balance used the view's ``max_clock_tree_path``, the
lane's latest register, 51 ps after the mean at SS, and flat timing found the lanes' registers
64 to 69 ps before the top's.
The root buffer and the last stage are then sized among the LVT buffers to trim the rest. A
group whose tree already ends more than 10 ps after the lanes' registers takes its tap from the
input of the trunk buffer that fed it instead, which removes that buffer's delay, and is then
balanced the same way. The balance is made on the tree stage's wire estimate, so the top's clock
wire is estimated there at 14.1 ohm and 0.124 fF a micron, the values of its trunk extracted on
M6 and M7 (run top-route-l). On the shared set-up's M5 estimate, 19.4 ohm and 0.169 fF, the
groups came out 35 ps ahead of the lanes once extracted. Long
wire stays in the shared trunk, so the part that differs between the levels is built from the
same cells as the lane tree and scales with the corner in about the same way.

.. list-table:: Clock window between the levels
   :header-rows: 1

   * - Share of the 30 ps window
     - Budget
     - Basis
   * - spread of the eight lane clock pins
     - 5 ps
     - matched trunk and column points; 1.0 ps at SS and 0.9 ps at FF at the tree stage
   * - drift of the lanes against the top from SS to FF
     - 15 ps
     - a lane tree goes from 326 ps to 190 ps (its routed mean), the group trees are balanced
       at SS and built from the same cells
   * - offset of the top's register groups from their mean
     - 10 ps
     - group balance within half a stage, converter clusters within 10 ps

A lane's timing view has scalar arcs, so it holds only at the input transition it was taken
at. Its setup arcs are taken at 50 ps on every data input, its hold arcs at none (the faster
edge gives the shorter path), and every data input of the view carries ``max_transition`` 50 ps.
The top's repairs (slew margins of 40% and 20%) drive each lane input within it, and sign-off's
electrical check holds the top to it. The limit is about four times the edge that the lane's own
constraints assume (a BUFx2 at the pin) and moves the view's setup arcs by 8.3 to 18.3 ps at SS (median 17.1 ps over 166 inputs; the hold
arcs do not move).
Taken at no transition, the view hid a 123.5 ps edge at ``tap_wdata[40]`` that made the lane's
first hold cell 208.8 ps in flat timing of run top-route-s, where setup failed by 48.7 ps while
the top's sign-off passed.

The mean register insertion of the top is about 600 ps at SS and 360 ps at FF (run
top-route-v: 600.4 and 357.7 ps by the flow), against 894 ps and 558 ps with the stock builder
from a west pin. Flat timing across the levels, at SS and at FF, is the measure: on run
top-route-v the lanes' registers stand -4.0 to +7.7 ps from the top's at SS and +11.5 to
+20.6 ps at FF, inside the window, while the lane pins spread 10.4 ps at SS, past their 5 ps
share (runs/top_route_v.rst).


Sizes and margins
-----------------

The figures here are estimates until the first synthesis, which fixes the lane outline. The
macro sizes come from the kit's abstracts.

.. list-table:: Lane area
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Area (um2)
     - Basis
   * - eight banks, 8.36 x 28.0 um each
     - 1,873
     - ``fakeregfile_64x64``
   * - tone map, 16.72 x 42.0 um
     - 702
     - ``fakeram_256x64``
   * - taps, 8.36 x 33.6 um
     - 281
     - ``fakeregfile_128x64``
   * - macro keep-out of 2 um around each macro
     - 1,700
     - ten macros
   * - cells of the architecture's estimate
     - 4,700
     - with scan, three multipliers and the transmit buffer
   * - gain multipliers in the transmit split, equalizer multiplier in the receive split
     - 480
     - eight 16 x 8 products and one more complex multiplier
   * - prefix replay and receive hold
     - 250
     - 512 flops
   * - cell area at 54% utilization
     - 10,000
     - 5,430 um2 of cells
   * - total
     - 14,560
     -

The estimate above was taken before the first synthesis, and it is far off. At commit a0ccb8d
synthesis gives 111,540 cells for the lane (100,255 without buffers and ties, 14,449 flops),
and 15,450 um2 of cells with their scan twins, against the 4,700 um2 of the architecture. The
three twiddle multipliers, the radix-3 and radix-5 rotations, the crossbars and the flop
buffers of the bin unit (transmit and receive buffers of 2,048 flops each) take most of it.
With three multipliers the lane outline at 54% is 219.0 x 157.7 um. The bank row along the back
edge needs 8 x 8.36 um plus eight pin-access channels of 3 um, 91 um, so the width is set by
the cells. With 12 um channels and a 30 um spine the die is four lanes and three channels wide
and two lanes and the spine tall, 923.2 x 354.2 um in run top-place-b. Two multipliers would
save about 7,000 cells, but the passes of the worst tone map then take 1,630 to 1,700 cycles,
and one would take about 3,200, so ``TWIDDLE_MULTIPLIERS`` stays at 3.

The planned lane size is therefore corrected to about 102,000 synthesized cells without buffers
and ties, and the die to about 1.0 million placed cells with its 80 macros. The requirements'
28,000 cells a lane was an estimate about four times low for the function they ask for. No unit
was cut and none padded. The specification's bar on synthesized lane cells is twice the
corrected size, 204,000, and the lane meets it (101,798 cells, run so-size-j). The outline below
is locked as a goal on die area: at most 34,750 um2 for the lane and 329,000 um2 for the die.


RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bc8b069. The first full pass of both levels (runs lane-signoff-c,
lane-signoff-d and top-signoff-c) called for no further change to it. Its misses lie in
synthesis (register names), the power grids, the top's scan nets, the converter paths and the
last hold and slew repairs, which the flow and the constraints answer. The lane outline stays
at 219.0 x 157.7 um (34,536 um2), which the 54% starting utilization gives for the 113,066
cells of its synthesis and its ten macros, and the die at 923.2 x 354.2 um (327,000 um2). As
built, the lane is 220.32 x 157.68 um (34,740 um2, its LEF) and the die 928.368 x 354.240 um
(328,865 um2), both within the locked goals. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded with it in the run records.

One such change followed. The top's converter ports missed setup at SS in three sign-off runs
(117.1, 69.0 and 73.8 ps in runs top-signoff-g, make-signoff-h and signoff-i), and repeaters and
higher channel layers moved the figure by tens of picoseconds, not the hundred that was missing.
The top therefore registers every converter bit at the die edge (chapter "Floorplan and
clocking").

A second change, at commit 48a07b2, mends six faults found by testing both levels' ports against
the chapter "Interface": receive framing around RX_OFFSET writes, the converter output after a
one-cycle core reset, ``m_axis_tvalid`` and ``SOLVER`` around a reset and a solve, and an AHB
transfer after a short fabric reset. Each has a run of its own in the benches. Both levels were
laid out again from that RTL.

Port budgets
~~~~~~~~~~~~

Every budget is part of the 1.0 ns ``clk`` period. The top's share covers its wire and
buffers, and each lane port is constrained with the rest as its external delay.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - Interface
     - Outside the block
     - Top
     - Lane
     - Note
   * - converter pins (``adc_*``, ``dac_*``)
     - 650 ps
     - 350 ps
     -
     - pin to or from the top's converter register, a few microns away (derived below)
   * - converter registers to lanes (``adc_*``, ``dac_*``)
     - (inside)
     - 600 ps
     - 400 ps
     - registered at both ends, up to about 190 um of channel wire. Lane input and output delay
       600 ps.
   * - host streams to lanes (``tx_*``, ``rx_*``)
     - 450 ps at the top ports, registered in the spine
     - 600 ps
     - 400 ps
     - lane to spine flop, up to 250 um. Lane input and output delay 600 ps.
   * - configuration and tap bus
     - (inside)
     - 600 ps
     - 400 ps
     - registered at both ends. Lane input and output delay 600 ps.
   * - AHB-Lite
     - 2.0 ns of 4.0 ns
     - 2.0 ns
     -
     - top only, ``hclk``

The 350 ps that the converter pins leave inside the block hold only a register and its few
microns of wire. An ``adc`` input at SS needs its wire, the port buffer and the reset gate in
front of the register (about 25 ps together), the register's setup time (about 30 ps), the 30 ps
uncertainty, the cluster's offset from the top's mean register arrival (held within 10 ps) and
the 5% derate on a clock path of about 650 ps (about 33 ps). That leaves about 220 ps before any
hold delay. A ``dac`` output needs the register's clock-to-output with its output inverter
(about 70 ps), the port buffer and wire, the offset, the uncertainty and the derate, about 170 ps
in all.

An adc input has a minimum delay of 0 ps outside, counted from the clock of the register nearest
the mean. At FF its data reaches the register's D pin about 23 ps after the pin (port buffer,
reset gate and wire), while capture needs the difference of the two clock arrivals, 8 ps of
uncertainty and the register's hold time. The timer applies the early derate to the reference
register's clock and the late one to the capture clock, and gives no credit for the common
trunk on an input path, so the full 10% of the insertion counts.

.. list-table:: adc hold at FF
   :header-rows: 1

   * - Item
     - Value
   * - derate on the clock paths, 10% of 377 ps insertion
     - 38 ps
   * - cluster register after the reference register (cluster mean within 10 ps, spread inside it)
     - up to 12 ps
   * - hold uncertainty
     - 8 ps
   * - hold time of SDFHx1 at FF
     - 5 ps
   * - required delay from pin to D
     - 63 ps
   * - pin to D without a hold cell
     - 23 ps
   * - hold cell (one HB4xp67, about 42 ps at FF and 110 ps at SS)
     - 40 ps or more

The flow's hold repair after the tree inserts these cells, and every cell between a converter
pin and its register is then marked dont_touch, so that a later setup repair cannot remove the
delay. At SS the cell costs about 110 ps of the 350 ps left after the 650 ps budget. After 30 ps
of uncertainty, about 50 ps of derate on the 630 ps insertion, the register's setup time and the
rest of the path, the adc setup keeps about 60 ps (59.6 ps at global route, with 5.0 ps of hold
left at FF). The 650 ps budget at the pins therefore still suits a pin-to-register path. The dac
outputs need no delay: at global route they keep 94.6 ps of setup at SS and 52.5 ps of hold at
FF.

Between the converter registers and the lanes the budget is that of the spine's signals. The
lanes' converter ports have a minimum input delay of 0, and their hold is repaired inside the
lane.

A lane input's minimum delay rises above 0 only where flat timing of the top shows it. The tap
bus comes from the tap solver's registers, and at FF its earliest arrival at any lane pin is
14.0 ps after that lane's mean register clock, from at least 39.5 ps of clock-to-output and wire
(run lane-inputs-i). The lane takes that path less the 30 ps window between the levels, 9 ps,
for ``tap_valid``, ``tap_write``, ``tap_addr`` and ``tap_wdata``. The tap macro's 50 ps hold time
and its 23 to 43 ps of setup slack at SS leave no room for a delay cell that would serve a
minimum of 0. The shift constraints take the same 9 ps for the tap bus, since in shift mode it
leaves the same solver registers on the same clock tree and wire. Every other input keeps 0,
since its flat figure is below the window.

IR drop
~~~~~~~

The 2.5% static drop per rail is shared as 0.75% inside a lane and 1.75% at the top, since the
drops add. The power check measures it at the typical corner's 0.70 V, so a lane may drop
5.2 mV from its M5 straps to its farthest cell and the top 12.2 mV from the bumps to the lanes'
straps.

The lanes set the current. OpenSTA gives about 0.40 W for each placed lane at the typical corner
with its default activity and the macros at their 16.5 mW, and the top's own cells add about
30 mW, so the die draws about 3.2 W over its 0.327 mm2 (9.8 W/mm2, or 14 A/mm2 at 0.70 V). This
is an estimate from placement. The routed lane draws 111 mW in the workload (run
lane-signoff-c), under a third of the estimate, so the pitch below has margin until the top's
own sign-off measures it.

The bumps stand in a square array of pitch ``p`` with VDD and VSS alternating, so each bump
feeds a cell of ``2p^2`` and carries ``I = 2p^2 J``. In a mesh of sheet resistance ``Rs`` the
drop from a pad of radius ``r`` to the edge of its cell is about
``(I Rs / 2 pi) (ln(R / r) - 1/2)`` with ``R = p sqrt(2 / pi)``. M8 and M9 straps of 1.6 um every
6.4 um give each rail about 1.2 ohm a square with the M6 and M7 straps, and with ``r = 8 um``
for a 16 um pad the 12.2 mV allow ``p`` of about 46 um. The solver reads more than this model
(1.64% and 2.00% at 32 um) because about half of the drop lies in the vias and the M6 and M7
straps between the mesh and the lanes, which the pitch does not change. The bumps therefore
stand at 25.6 um, four straps of a rail apart, where the solver reads 1.37% (VDD) and 1.62%
(VSS). The first grid, with straps every 43.2 um, dropped 15 to 18% at 40 um. ``make top-bumps``
writes the bump positions from the grid into the sign-off configuration.

The sign-off check feeds the mesh at the bumps alone, and it draws each lane's current at the
centre of each shape of the lane's supply pins. A lane's M5 straps run its full height, so
written as one shape each they drew all 159 mA of a lane through the lane's middle row, and run
top-signoff-c read 5.8% on VDD. The lane's abstract therefore writes each strap as abutting
pieces one M6 pitch long, which draws the current along the strap as the lane's rows do. The
same run read 15.1% on VSS because the spine's outermost VSS rails lie on the line of the lanes'
halo, where pdngen stops the spine's M5 straps, so one row of cells was fed over M1 and M2 from
the channels. The lanes' halo in the grid is 0.9 um above and below for that reason.

Timing margins by stage
~~~~~~~~~~~~~~~~~~~~~~~

Every stage from placement on carries a setup and a hold margin for each level. An endpoint whose
slack at a stage, with that stage's own parasitic estimate, is at least the margin is cleared: we
expect it to meet timing at sign-off whatever the later stages do to it. Requirement 8 binds the
margins of clock tree synthesis and global route. In the final run, no endpoint that met either of
them may fail sign-off. The table is ``flow/margins.tcl``. It holds the margin that each stage's
repairs aim at, and the own checks hold each level's sign-off to it with
``scripts/check_margins.py``. The own checks also derive, from the stage dumps of the build that
is signed off, the loss from each stage to sign-off, and they report every stage whose margin
derived from that loss exceeds the table's.

.. list-table:: Stage margins (ps)
   :header-rows: 1

   * - Stage
     - Lane setup
     - Lane hold
     - Top setup
     - Top hold
   * - placement (ideal clocks)
     - 0
     - 0
     - 0
     - 0
   * - clock tree synthesis
     - 15
     - 12
     - 0
     - 20
   * - global route
     - 10
     - 12
     - 0
     - 15
   * - post-route ECO, extracted
     - 20
     - 10
     - 30
     - 20
   * - sign-off, extracted
     - 0
     - 0
     - 0
     - 0

How the margins are derived
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Stage slack is read from each stage's saved database (``3_place``, ``4_cts``, ``5_1_grt``, and
``5_2_route`` of the lane or ``5_route`` of the top) with the functional constraints at SS and
FF, taking the worse of the two corners. Clocks are ideal at placement and propagated from the
tree on. The placement estimate serves placement and the tree, and the global-route estimate
serves global route and the routed database, which keeps its guides. Sign-off slack comes from
the routed database with its extracted SPEF at SS and FF. In pass i these read the same slack as
the sign-off timing reports at every endpoint, within 0.01 ps. The sign-off also times hold at
TT and the scan shift mode, but in pass i TT hold was nowhere worse than SS or FF, and the shift
mode failed no endpoint that the functional mode passed, so the two corners are enough.

The loss of an endpoint at a stage is its stage slack minus its sign-off slack. For each level
and check we take the 1,000 worst endpoints by sign-off slack and every failing one, and the
derived margin is the largest loss among them plus 5 ps, rounded up to 5 ps. A failing endpoint
always loses more than the slack it had at the stage, so no failing endpoint of the measured pass
can meet a margin drawn this way. The guard and the rounding are for the next pass, whose
scatter one pass cannot measure. ``scripts/derive_margins.py`` applies the rule, writes the
derived table and its comparison with ``flow/margins.tcl`` beside the other results of the own
checks, and fails on every stage whose derived margin is above the table's, giving both figures.

.. list-table:: Loss from each stage to sign-off in pass i (ps)
   :header-rows: 1

   * - Level, check
     - Stage
     - Median
     - 99th percentile
     - Largest
     - Largest stage slack of a failing endpoint
   * - lane setup
     - placement
     - 29.8
     - 234.0
     - 243.9
     - 43.8
   * -
     - tree
     - 3.0
     - 144.7
     - 174.5
     - 53.1
   * -
     - global route
     - -12.4
     - 20.2
     - 28.7
     - 18.4
   * -
     - detailed route
     - -12.0
     - 20.1
     - 28.6
     - 18.1
   * - lane hold
     - placement
     - 4.1
     - 41.0
     - 55.9
     - 40.6
   * -
     - tree
     - 0.5
     - 12.3
     - 19.6
     - 17.9
   * -
     - global route
     - 0.7
     - 8.1
     - 20.1
     - 10.9
   * -
     - detailed route
     - 0.7
     - 8.3
     - 20.1
     - 10.8
   * - top setup
     - placement
     - 88.0
     - 347.2
     - 373.5
     - 185.3
   * -
     - tree
     - 8.4
     - 102.4
     - 125.6
     - 118.0
   * -
     - global route
     - -16.3
     - 47.5
     - 74.4
     - 70.2
   * -
     - detailed route
     - -16.3
     - 47.5
     - 74.4
     - 70.2
   * - top hold
     - placement
     - 2.6
     - 242.1
     - 289.1
     - 264.1
   * -
     - tree
     - 0.3
     - 30.9
     - 70.5
     - 45.5
   * -
     - global route
     - 0.7
     - 25.7
     - 57.0
     - 51.8
   * -
     - detailed route
     - 0.7
     - 25.7
     - 57.0
     - 51.8

The 1,000 worst endpoints reach a sign-off slack of 82.7 ps (lane setup), 13.7 ps (lane hold),
176.9 ps (top setup) and 23.0 ps (top hold). Among them fail 4, 39, 47 and 16 endpoints. A
negative median means that the later repairs gained more than the estimate lost.

A few endpoints set most figures, and they are worth knowing:

- The lane's tree setup margin comes from the transmit buffer's words
  (``u_bin_unit/u_tx_buffer/g_word[*].data_q[31]``), which have about 200 ps after the tree, lose
  about 170 ps by global route and end at +27 to +30 ps.
- The lane's hold margins come from the receive sample registers behind the converter inputs
  (``u_sample_if.u_receive/sample[*]``), which lose 13 to 20 ps from the tree to sign-off. At global route
  one scan input (``u_sample_if.u_transmit/dac_data[1]``, 25.1 ps there and 5.0 ps at sign-off)
  sets 30 ps, and the next largest loss is 12.7 ps.
- The top's global route setup margin rests on ``dac_data[5]`` (70.2 ps at global route, -4.3 ps
  at sign-off), whose loss stands 20 ps above the next (``dac_data[34]``, 54.8 ps). Its hold
  margin comes from the ADC inputs into lanes 0 and 4, for example ``adc_data[1]`` of lane 4 at
  51.8 ps and then -5.2 ps. Both are long converter wires, where the top's RC table is furthest
  from extraction (59.0% of the top's nets within 10% in pass i, against the 95% of requirement
  7).
- Detailed route reads the same as global route, because the routed database keeps the guides
  that the estimate uses. On the lane, routing and its antenna repair moved 1,110 endpoints by
  more than 1 ps and two by up to 70 ps, without changing a margin.

We tried the rule in two ways. With pass g's table (tree 180 and 80 ps, global route 35 and
35 ps) the check lists the five top endpoints that failed pass i's own checks, and with the
margins derived from pass i both levels pass, as they must on the data that they came from. We
also derived the margins on a random half of the endpoints and judged the other half, 500 times.
On the lane every trial passed. On the top the global route setup margin let ``dac_data[5]``
through in 247 of the 500 trials, the tree setup margin let one to four endpoints through in 14,
and the hold margins let one endpoint through in 36 trials (global route) and in one (tree). A
top margin is only as good as the few endpoints behind it.

Repairs and the margins
^^^^^^^^^^^^^^^^^^^^^^^

Each repair from the tree on aims at its stage's margin in the table, and the placement repair at
zero slack. The table stays below pass i's losses because a repair can only aim at what it can
afford. At the margins derived from pass i, 4,056 of the lane's 31,115 timed endpoints sat under
the tree's 180 ps of setup and 417 under global route's 35 ps, and 577 and 519 of the top's 7,921
under its 135 and 80 ps. The derived hold margins would have put 9,883 to 11,030 lane endpoints
and 5,615 to 6,592 top endpoints under the target, each needing a delay cell. By pass i's losses
the comparison would list every stage of both levels (the lane's tree setup, for example, at
180 ps against 15 ps), and each such stage is a miss with its two figures until a build's losses
fit the table.

The lane's hold misses of pass i are not a fault of its target, since every one of the 39 had
less than the table's 12 ps at global route. Fifteen of the top's 16 are ADC inputs into
the lanes, which the revised top registers at its pins, and the sixteenth is a scan input
(``cfg_addr[2]`` of ``u_cfg_east``, 19.9 ps at global route and -5.8 ps at sign-off).

The table's post-route row is the post-route ECO's, which times extracted parasitics and covers
only the nets that it changes. The lane's ECO doubles the hold margin on the endpoints that
missed hold before it. It runs in two rounds, the second on the first round's extracted lane
with only the changed nets routed again, because the first round's full reroute moved setup 30
to 40 ps from its estimate (runs/lane_route_m.rst). The top's ECO shortens the adc inputs' hold
cells at a hold margin of 15 ps, since their wires are kept, and its second round aims at 15 ps
of setup (``TOP_ECO2_SETUP_MARGIN``), since it changes few nets. On trial top-route-q its repairs
at a 10 ps setup margin came out 22 ps short once routed (runs/top_route_n.rst). The derivation
reads this row's loss from the routed database before the ECO, with the guide estimate.

The losses above are pass i's and hold for its netlists, its RC table and its clock trees. Each
run of ``scripts/run_own_checks.sh`` writes its level's derived table and the comparison to
``build/own_checks/LEVEL/stage_margins.tcl`` and ``margin_comparison.txt`` (check
``margin_table``). The script never writes ``flow/margins.tcl``, because a new table is a change
to the flow and the build that is signed off must have been built with it.
