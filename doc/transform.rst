Transform datapath
==================

Every transform of the lane runs on the one butterfly loop, in place on a
256-entry frame held in the eight transform banks. A transform is a sequence
of passes, and each pass is one radix stage. A pass reads the operands of one
butterfly at a time, multiplies operands 1 to r-1 by their twiddles, adds them
in a radix-r butterfly, halves the result with rounding, saturates it and
writes it back to the positions it came from. The subset DFTs of 12 to 240
points, the 256-point complex FFT and IFFT, and the Hermitian split all use
this loop. The split differs only in a pre-add ahead of the multiplier.

The reference model ``model/dmt_transform.py`` implements exactly the rules
below, pass by pass, and every pass of the RTL must match it bit for bit.

Number formats
--------------

A complex sample or bin has 16-bit two's-complement real and imaginary parts,
packed as ``{imag[15:0], real[15:0]}``. Twiddles and the radix-3 and radix-5
constants are 16-bit signed with 14 fractional bits (16384 is 1.0), rounded
to nearest from the exact value.

We use these operators on integers throughout:

.. list-table::
   :header-rows: 1

   * - Operator
     - Definition
   * - ``a >>> s``
     - arithmetic right shift, that is ``floor(a / 2**s)``
   * - ``rnd14(p)``
     - ``(p + 2**13) >>> 14``, the rounding of every product by a 14-bit
       constant or twiddle
   * - ``half(v)``
     - ``(v + 1) >>> 1``, the stage scaling
   * - ``sat16(v)``
     - ``v`` clamped to the range -32768 to 32767

Every product is exact. Sums of products are formed exactly and rounded once
by ``rnd14``. All operators work on the real and imaginary parts
separately.

A complex multiply of an operand ``x`` by a twiddle ``w`` gives

.. code-block:: text

   t.re = sat16(rnd14(x.re * w.re - x.im * w.im))
   t.im = sat16(rnd14(x.re * w.im + x.im * w.re))

A twiddle of exponent 0 is ``(16384, 0)``, and the multiply then returns the
operand unchanged, so an implementation may bypass it. Operand 0 of a
butterfly is never multiplied.

Every butterfly output ``y`` (full precision, computed as given below) is
written as ``sat16(half(y))`` on each part. This is the only scaling, one bit
per pass for every radix, so a transform of ``m`` stages returns its
DFT divided by ``2**m``, apart from rounding and saturation. The split has the same scaling
and uses it for its own factor of one half.

Radix orders and digit reversal
-------------------------------

Each length has one radix order ``r[0], r[1], ... r[m-1]``:

.. list-table::
   :header-rows: 1

   * - Length N
     - Length code
     - Radix order
     - Stages m
     - N_max
     - Scale factor F
   * - 12
     - 0
     - 4, 3
     - 2
     - 240
     - 20
   * - 24
     - 1
     - 4, 3, 2
     - 3
     - 240
     - 10
   * - 48
     - 2
     - 4, 3, 4
     - 3
     - 240
     - 5
   * - 60
     - 3
     - 4, 3, 5
     - 3
     - 240
     - 4
   * - 120
     - 4
     - 4, 3, 5, 2
     - 4
     - 240
     - 2
   * - 240
     - 5
     - 4, 3, 5, 4
     - 4
     - 240
     - 1
   * - 256
     - (256-point)
     - 4, 4, 4, 4
     - 4
     - 512
     - 2
   * - split
     - (split)
     - 2
     - 1
     - 512
     - 1

We write ``P[s] = r[0] * ... * r[s-1]`` (``P[0] = 1``) and
``Q[s] = r[s] * ... * r[m-1]`` (``Q[m] = 1``). A position ``p`` of a
transform (0 to N-1, relative to its first bin) has the mixed-radix digits

.. code-block:: text

   p = d[0] * P[0] + d[1] * P[1] + ... + d[m-1] * P[m-1],   0 <= d[s] < r[s]

so ``d[0]`` is the least significant digit, with radix ``r[0]``. The digit
reversal reads the same digits with the opposite weights:

.. code-block:: text

   digit_reverse(n) = p   where   n = d[0] * Q[1] + d[1] * Q[2] + ... + d[m-1] * Q[m]

In words, write ``n`` with ``d[m-1]`` as its least significant digit (radix
``r[m-1]``) and ``d[0]`` as its most significant (radix ``r[0]``), then
reread the digits with ``d[0]`` least significant. For 256 points this is
the reversal of the four base-4 digits, and it is its own inverse. For the
other lengths it is not. For 12 points (4, 3):

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - digit_reverse(n)
     - 0
     - 4
     - 8
     - 1
     - 5
     - 9
     - 2
     - 6
     - 10
     - 3
     - 7
     - 11

One function serves every place where a frame is in digit-reversed order,
and in every case element ``n`` of the sequence sits at position
``first_bin + digit_reverse(n)`` (``first_bin`` is 0 for 256 points):

.. list-table::
   :header-rows: 1

   * - Transform
     - Direction
     - Input
     - Output
   * - transmit spread
     - forward DFT of N
     - QAM symbol ``n`` at ``digit_reverse(n)``
     - ``X[k]`` at ``k``
   * - receive despread
     - inverse DFT of N
     - ``Y[k]`` at ``k``
     - symbol ``n`` at ``digit_reverse(n)``
   * - transmit IFFT
     - inverse DFT of 256
     - ``Z[k]`` at ``k``
     - ``z[n]`` at ``digit_reverse(n)``
   * - receive FFT
     - forward DFT of 256
     - ``z[n]`` at ``digit_reverse(n)``
     - ``Z[k]`` at ``k``

The forward DFT uses ``exp(-2*pi*i*n*k/N)`` and the inverse
``exp(+2*pi*i*n*k/N)``. Neither carries a ``1/N``. The only scaling is the
shift of each pass.

Passes
------

A pass works on one radix ``r[s]``. Its butterflies are the sets of ``r[s]``
positions that differ only in digit ``d[s]``. The butterfly whose operand 0
is at position ``p`` (with ``d[s] = 0``) has operand ``i`` at

.. code-block:: text

   p + i * P[s],   i = 0 to r[s] - 1

and writes output ``i`` back to the position of operand ``i``. The
butterflies of a pass are issued in increasing order of ``p``. Butterfly
number ``b`` (0 first) of the pass on digit ``s`` has

.. code-block:: text

   p(b) = (b mod P[s]) + (b div P[s]) * P[s+1]

and a pass has ``N / r[s]`` butterflies.

Forward transforms (receive FFT and transmit spread) run the digits in the
order ``s = 0, 1, ... m-1``, so pass ``c`` (``cmd_stage``) works on digit
``s = c`` and the radix order is the order of the passes. This is the
decimation-in-time algorithm with digit-reversed input and natural output.

Inverse transforms (transmit IFFT and receive despread) run the same passes
in the opposite order, ``s = m-1, m-2, ... 0``, so pass ``c`` works on digit
``s = m-1-c``. For 60 points the inverse passes are radix 5, 3 and 4. This is
the decimation-in-time algorithm of the reversed radix order, relabelled so
that its input is in natural order. Running it this way keeps operand 0 free
of twiddles and the twiddle ahead of the butterfly, and every butterfly of an
inverse transform uses exactly the bank positions of a forward butterfly, so
one bank map proof covers both directions.

The exponent of operand ``i``, counted in units of ``W_N = exp(-2*pi*i/N)``,
is built from the other digits of ``p``:

.. code-block:: text

   forward, digit s:   k = d[0] * P[0] + ... + d[s-1] * P[s-1]     (p mod P[s])
                       e = (k * i * Q[s+1]) mod N

   inverse, digit s:   k = d[s+1] * Q[s+2] + ... + d[m-1] * Q[m]
                       e = (k * i * P[s]) mod N

The first forward pass and the first inverse pass therefore have no
twiddles (``k`` is 0). The twiddle generator takes ``e`` and the length and
returns ``W_N**e`` for a forward pass or its conjugate ``W_N**-e`` for an
inverse pass.

As an example, take the 60-point forward pass on digit 1 (radix 3, pass 1,
``P[1] = 4``, ``Q[2] = 5``). Butterfly 5 has ``p = 1 + 1 * 12 = 13``, its
operands are at 13, 17 and 21, ``k = 1``, and operands 1 and 2 take
``W_60**5`` and ``W_60**10``. The inverse pass on the same digit is pass 1 of
the inverse transform. Its butterfly 5 has the same operands and
``k = d[2] * Q[3] = 1``, so operands 1 and 2 take the conjugates of
``W_60**4`` and ``W_60**8``.

Butterflies
-----------

Each butterfly takes the twiddled operands ``x0`` (untouched) to ``x[r-1]``
(16-bit parts) and forms the outputs ``y`` at full precision. The rotations
are products of 17-bit sums or differences by the constants below, each sum
of products rounded once by ``rnd14`` and never saturated. Multiplying by
``j`` or ``-j`` exchanges the parts with a sign change and is exact.

.. list-table::
   :header-rows: 1

   * - Constant
     - Exact value
     - Integer
   * - ``K3``
     - 16384 sin(2 pi / 3)
     - 14189
   * - ``K51``
     - 16384 cos(2 pi / 5)
     - 5063
   * - ``K52``
     - 16384 cos(4 pi / 5)
     - -13255
   * - ``K53``
     - 16384 sin(2 pi / 5)
     - 15582
   * - ``K54``
     - 16384 sin(4 pi / 5)
     - 9630

The equations give the forward butterfly. The inverse butterfly is the same
circuit with its outputs exchanged as listed.

Radix 2:

.. code-block:: text

   y0 = x0 + x1
   y1 = x0 - x1

Radix 3 (inverse exchanges y1 and y2):

.. code-block:: text

   s = x1 + x2
   d = x1 - x2
   a = x0 - (s >>> 1)
   v = rnd14(K3 * d)
   y0 = x0 + s
   y1 = (a.re + v.im, a.im - v.re)
   y2 = (a.re - v.im, a.im + v.re)

The term ``-(s >>> 1)`` equals ``rnd14(-8192 * s)``, the rounded product by
cos(2 pi / 3).

Radix 4 (inverse exchanges y1 and y3):

.. code-block:: text

   a = x0 + x2
   b = x0 - x2
   c = x1 + x3
   d = x1 - x3
   y0 = a + c
   y1 = (b.re + d.im, b.im - d.re)
   y2 = a - c
   y3 = (b.re - d.im, b.im + d.re)

Radix 5 (inverse exchanges y1 with y4 and y2 with y3):

.. code-block:: text

   s1 = x1 + x4
   d1 = x1 - x4
   s2 = x2 + x3
   d2 = x2 - x3
   a1 = x0 + rnd14(K51 * s1 + K52 * s2)
   a2 = x0 + rnd14(K52 * s1 + K51 * s2)
   b1 = rnd14(K53 * d1 + K54 * d2)
   b2 = rnd14(K54 * d1 - K53 * d2)
   y0 = x0 + s1 + s2
   y1 = (a1.re + b1.im, a1.im - b1.re)
   y2 = (a2.re + b2.im, a2.im - b2.re)
   y3 = (a2.re - b2.im, a2.im + b2.re)
   y4 = (a1.re - b1.im, a1.im + b1.re)

The widest sum is ``y0`` of radix 5, which needs 19 bits before the scaling.
The products by the constants take 17-bit sums and differences, and every
sum of two such products fits in 32 bits.

Hermitian split
---------------

The 512-point real transform is a 256-point complex transform of the packed
samples ``z[n] = x[2n] + j x[2n+1]`` and a split that turns ``Z`` into the
spectrum ``X`` of ``x`` (receive) or back (transmit). The split is one pass
(``cmd_kind`` 2, ``cmd_stage`` 0), and it is the only user of the pre-add
stage, which the butterflies bypass. The split pairs entry
``k`` with entry ``256 - k`` for k = 1 to 127, and handles entries 128 and 0
alone. A pair is read as ``A = frame[k]`` and ``B = frame[256-k]``. The
pre-add stage forms

.. code-block:: text

   S = A + conj(B) = (A.re + B.re, A.im - B.im)
   D = A - conj(B) = (A.re - B.re, A.im + B.im)

on 17-bit parts. Only ``D`` is multiplied, by the twiddle of exponent
``n = k + 128`` in the 512 table (``W_512**n`` for the receive split,
``cmd_inverse`` 0, its conjugate for the transmit split, ``cmd_inverse``
1). This multiply takes 17-bit operand parts and its result is rounded by
``rnd14`` and not saturated (it fits 18 bits). The butterfly then writes

.. code-block:: text

   T = D * w
   frame[k]     = (sat16(half(S.re + T.re)), sat16(half(S.im + T.im)))
   frame[256-k] = (sat16(half(S.re - T.re)), sat16(half(T.im - S.im)))

The second line is ``conj(S - T)`` halved. The factor ``W_512**128 = -j``
folded into the exponent is the ``1/j`` of the odd-sample term, so the
receive split gives ``X[k] = E[k] + W_512**k O[k]`` and the transmit split
gives ``Z[k] = E[k] + j O[k]`` with ``E`` and ``O`` the usual even and odd
parts.

Entry 128 pairs with itself. It is read once as ``A = B = frame[128]``, uses
exponent 256 and is written once with the ``frame[k]`` line. Entry 0 is
written with zero in both directions, because bin 0 and the Nyquist bin
carry no data. The transmitted mean and Nyquist term are then exactly zero
whatever the frame held.

The split is issued in 64 groups of two pairs, then the zero write of
entry 0. Group ``g`` (0 to 63) holds the pairs ``k = a`` and ``k = a + 2``
with ``a = (g mod 2) + 4 * (g div 2)``, and entry 128 takes the place of
``k = 0``. The groups are therefore {128, 2}, {1, 3}, {4, 6}, {5, 7},
{8, 10} and so on up to {125, 127}, and the first pair of a group is issued
first. With two or more twiddle multipliers a group is one cycle, and the
bank map puts the entries of every group in different banks, so the split
takes 65 issue cycles and never stalls on its own reads or writes. With one
multiplier each pair is a cycle of its own (129 cycles). Entry ``k`` and
entry ``256 - k`` of one pair always lie in different banks.

Gains through the chain
-----------------------

The receive chain (FFT of four passes, then the split) leaves bin ``k``
holding ``X[k] / 16`` for k = 1 to 255, with ``X`` the 512-point DFT of the
samples after the ADC shift. The transmit chain (split, then IFFT of four
passes) gives the packed samples ``x[n] / 32``, with ``x`` the unnormalized
512-point inverse DFT of the Hermitian spectrum whose bins 1 to 255 the
frame held. A transmit chain followed by a receive chain therefore returns
the spectrum with a gain of exactly 1. A subset DFT of ``m`` stages divides
by ``2**m``, so a spread followed by a despread of N points returns
``N / 4**m`` times the symbols (0.75 for 12 and 48, 0.375 for 24, 0.9375 for
60 and 240, 0.469 for 120).

Twiddle generator
-----------------

The generator follows "Hardware-Efficient Twiddle Factor Generator for
Mixed-Radix-2/3/4/5 FFTs", section III. It stores one eighth of the circle
for each family and rebuilds the rest by the octant symmetries of section
III-D. The exponent is scaled to the family's ``N_max`` by a constant factor
instead of the digit rotation of section III-C, because no one radix order
of 240 starts with both 4, 3, 4 and 4, 3, 5.

Tables
~~~~~~

The tables are logic. Entry ``j`` holds two 16-bit values

.. code-block:: text

   C[j] = round(16384 * cos(2*pi*j / N_max))
   S[j] = round(16384 * sin(2*pi*j / N_max))

rounded to nearest, with ``j = 0 to N_max / 8``. That is 31 entries for
``N_max = 240`` (the subset lengths) and 65 entries for ``N_max = 512``
(the 256-point passes and the split). No value lies on a rounding tie.

Exponent
~~~~~~~~

The exponent in units of ``W_N_max`` is

.. code-block:: text

   n = (e * F) mod N_max

with ``F`` from the length table above (20, 10, 5, 4, 2 or 1 for the
subsets, 2 for 256 points, 1 for the split, where ``n = k + 128`` directly).
Each factor is a shift or a shift and an add (20 = 16 + 4, 10 = 8 + 2,
5 = 4 + 1). The product ``k * i`` is a constant multiplication by ``i`` = 1
to 4 as in section III-B. Any circuit that gives the same ``n`` is correct,
since only ``n`` enters the rebuild.

Octant fold and rebuild
~~~~~~~~~~~~~~~~~~~~~~~

With ``E = N_max / 8`` (30 or 64), the octant is ``o = n div E`` and the
offset ``t = n mod E``. The table index is ``j = t`` for an even octant and
``j = E - t`` for an odd one. The cosine and sine of ``2*pi*n / N_max`` are
then rebuilt from ``(C[j], S[j])``:

.. list-table::
   :header-rows: 1

   * - Octant o
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - C
     - S
     - -S
     - -C
     - -C
     - -S
     - S
     - C
   * - sin
     - S
     - C
     - C
     - S
     - -S
     - -C
     - -C
     - -S

The forward twiddle is ``w = (cos, -sin)`` and the inverse twiddle is
``w = (cos, sin)``. Every rebuilt value equals the rounded exact value,
because the symmetries are exact and rounding to nearest commutes with
negation away from ties.

Bank map
--------

A frame entry ``i`` (0 to 255) lies in bank ``bank(i)`` at entry number
``i >> 3`` of that bank, so the word address within the frame is
``i[7:4]`` and the half is ``i[3]``. Each block of eight consecutive entries
(``b = i >> 3``) has one entry in each bank, and the map is given as the
bank of each entry of each block.

The planned form ``bank(i) = (i + g(i >> 3)) mod 8`` has no solution. A
complete search over every function ``g``, with ``g(0) = 0`` because adding
a constant to ``g`` changes nothing, finds no ``g`` for which every
butterfly is conflict-free. A minimal set of passes that no ``g`` can
serve is the 240-point passes on digits 1, 2 and 3 (spans 4, 12 and 60 at
every first bin) together with the 256-point pass on digit 2 (span 16).

We therefore use the smallest more general form that keeps the entry number
``i >> 3`` and the word layout: every block has its own permutation of the
eight banks. The lane implements it as a 256-entry, 3-bit lookup on the
index, one copy for each crossbar operand and each other port. The table
was found by a constraint search and is fixed here. In every block the two
entries ``2u`` and ``2u + 1`` fall in one bank pair {0, 1}, {2, 3}, {4, 5}
or {6, 7}, which may help the crossbar layout but is not needed for
correctness.

=====  ==  ==  ==  ==  ==  ==  ==  ==
Block   0   1   2   3   4   5   6   7
=====  ==  ==  ==  ==  ==  ==  ==  ==
0       0   1   2   3   4   5   6   7
1       3   2   5   4   7   6   1   0
2       5   4   7   6   0   1   3   2
3       6   7   0   1   2   3   4   5
4       7   6   1   0   3   2   5   4
5       1   0   3   2   5   4   6   7
6       2   3   4   5   6   7   0   1
7       4   5   7   6   1   0   3   2
8       7   6   1   0   2   3   4   5
9       0   1   2   3   4   5   6   7
10      3   2   5   4   7   6   1   0
11      5   4   7   6   1   0   3   2
12      4   5   6   7   0   1   2   3
13      7   6   1   0   3   2   5   4
14      1   0   3   2   5   4   6   7
15      2   3   4   5   6   7   0   1
16      4   5   7   6   1   0   3   2
17      7   6   1   0   2   3   4   5
18      0   1   2   3   4   5   6   7
19      3   2   5   4   7   6   1   0
20      2   3   4   5   6   7   0   1
21      4   5   6   7   0   1   2   3
22      7   6   1   0   3   2   5   4
23      1   0   3   2   5   4   6   7
24      2   3   0   1   6   7   5   4
25      1   0   7   6   5   4   3   2
26      7   6   1   0   2   3   4   5
27      0   1   2   3   4   5   6   7
28      3   2   5   4   7   6   1   0
29      2   3   4   5   6   7   0   1
30      4   5   6   7   0   1   2   3
31      7   6   1   0   3   2   5   4
=====  ==  ==  ==  ==  ==  ==  ==  ==

The enumeration in ``tests/test_bank_map.py`` proves the map. For every
length, every legal first bin (1 to 256 - N), every pass of both directions
and every butterfly, and for every butterfly of the four 256-point passes of
both directions, the ``r`` operand positions fall in ``r`` different banks
(100,880 butterflies). No split pair has both entries in one bank, and every
split group has its three or four entries in different banks. The test also
repeats the complete search for ``g`` above, and shows that it fails for the
planned form with ``g = 0`` (53,664 butterflies in conflict).

The sample interface and the bin unit read and write single entries and can
meet a butterfly on a bank port. They are stalled by the arbitration in
``lane_banks``, never the butterfly.

Reference model
---------------

``model/dmt_transform.py`` (Python with numpy) runs every pass exactly as
described here, on a frame held as a 256 by 2 integer array (real and
imaginary parts). It is written for the lane model and for testbenches that
compare a single pass.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``run_stage(frame, kind, inverse, length_code, first_bin, stage)``
     - the frame after one pass, with the arguments of one butterfly
       command (``cmd_kind``, ``cmd_inverse``, ``cmd_length``,
       ``cmd_first_bin``, ``cmd_stage``)
   * - ``butterflies(kind, inverse, length_code, first_bin, stage)``
     - the issue list of a pass, each butterfly as its operand positions and
       twiddle exponents in units of ``W_N_max``
   * - ``spread_subset``, ``despread_subset``, ``fft256``, ``ifft256``,
       ``split_rx``, ``split_tx``
     - the frame after every pass of one transform
   * - ``twiddle(n, n_max, inverse)``
     - the generator output for exponent ``n``
   * - ``bank(i)``, ``bank_address(frame_number, i)``
     - the bank, word address and half of an entry
   * - ``digit_reverse(n, order)``, ``digit_reverse_table(order)``
     - the permutation of a radix order
   * - ``split_groups()``, ``split_cycles(multipliers)``
     - the split issue order and its cycles

Accuracy
--------

``tests/test_transform.py`` compares every transform with numpy's
double-precision FFT and checks the twiddle generator against the rounded
exact value of every exponent of both tables in both directions. Each
comparison has a worst-case bound derived pass by pass from the input
amplitude: the quantized twiddle and the rounding of each multiply, the
radix-3 and radix-5 rotation error, the rounding of the halving, and a gain
of ``r / 2`` on the error carried in. Random inputs are drawn at the largest
amplitude that no input can saturate ("full") and at a sixteenth of it.
Tones are placed on every bin with the output peak at full scale. The
largest errors seen against the bound (magnitude of the complex error, in
output LSB):

.. list-table::
   :header-rows: 1

   * - Case
     - Largest error
     - Bound
   * - spread 12, random full / tones
     - 2.09 / 1.00
     - 12.4
   * - spread 240, random full / tones
     - 7.18 / 4.52
     - 46.8
   * - despread 240, random full / tones
     - 6.54 / 4.43
     - 43.3
   * - FFT and IFFT 256, random full
     - 6.32
     - 30.8
   * - receive FFT and split, bins 1 to 255
     - 4.92
     - 68.0
   * - transmit split and IFFT against the 512-point inverse DFT / 32
     - 8.91
     - 59.1
   * - spread then despread 240
     - 16.9
     - 962
   * - transmit chain then receive chain
     - 10.0
     - 2384

The bounds of the two round trips are loose because a worst-case error can
add coherently across a whole transform. Every other length lies between
the 12-point and the 240-point figures. Saturation is checked to clamp, not
wrap, on a full-scale constant input.
