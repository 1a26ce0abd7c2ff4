"""Bit-accurate model of the lane transforms.

A frame is a numpy int64 array of shape (256, 2), column 0 the real part and
column 1 the imaginary part of each entry. Every pass works in place on it,
exactly as the butterfly loop does, with the rounding and saturation of the
transform specification.

Main functions:

    spread_subset(frame, first_bin, length_code)    forward DFT, transmit spread
    despread_subset(frame, first_bin, length_code)  inverse DFT, receive despread
    fft256(frame), ifft256(frame)                   256-point passes
    split_rx(frame), split_tx(frame)                Hermitian split
    run_stage(frame, kind, inverse, length_code, first_bin, stage)
                                                    one pass, as one command
    butterflies(kind, inverse, length_code, first_bin, stage)
                                                    issue list of one pass
    twiddle(n, n_max, inverse), bank(i), digit_reverse(n, order)

kind is 0 (subset stage), 1 (256-point stage) or 2 (split), as cmd_kind.
"""

import math

import numpy as np


KIND_SUBSET = 0
KIND_256 = 1
KIND_SPLIT = 2

LENGTHS = {0: 12, 1: 24, 2: 48, 3: 60, 4: 120, 5: 240}
ORDERS = {
    12: (4, 3),
    24: (4, 3, 2),
    48: (4, 3, 4),
    60: (4, 3, 5),
    120: (4, 3, 5, 2),
    240: (4, 3, 5, 4),
    256: (4, 4, 4, 4),
}

SUBSET_N_MAX = 240
WIDE_N_MAX = 512

K3 = 14189
K51 = 5063
K52 = -13255
K53 = 15582
K54 = 9630


# integer operators

def rnd14(p):
    return (p + (1 << 13)) >> 14


def half(v):
    return (v + 1) >> 1


def sat16(v):
    return max(-32768, min(32767, v))


def round_nearest(value):
    # Round half away from zero, so negation commutes with rounding.
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


# radix orders and digit reversal

def length_of(length_code):
    return LENGTHS[length_code]


def prefix_products(order):
    products = [1]
    for radix in order:
        products.append(products[-1] * radix)
    return products


def suffix_products(order):
    products = [1]
    for radix in reversed(order):
        products.append(products[-1] * radix)
    return products[::-1]


def digits(p, order):
    result = []
    for radix in order:
        result.append(p % radix)
        p //= radix
    return result


def digit_reverse(n, order):
    p = prefix_products(order)
    position = 0
    for s in reversed(range(len(order))):
        digit = n % order[s]
        n //= order[s]
        position += digit * p[s]
    assert n == 0
    return position


def digit_reverse_table(order):
    size = prefix_products(order)[-1]
    return [digit_reverse(n, order) for n in range(size)]


# twiddle generator

def twiddle_table(n_max):
    table = []
    for j in range(n_max // 8 + 1):
        angle = 2.0 * math.pi * j / n_max
        table.append((round_nearest(16384.0 * math.cos(angle)),
                      round_nearest(16384.0 * math.sin(angle))))
    return table


TWIDDLE_TABLES = {SUBSET_N_MAX: twiddle_table(SUBSET_N_MAX),
                  WIDE_N_MAX: twiddle_table(WIDE_N_MAX)}


def twiddle(n, n_max, inverse):
    """Twiddle of exponent n in units of W_n_max, as (re, im)."""
    eighth = n_max // 8
    n %= n_max
    octant = n // eighth
    offset = n % eighth
    if octant % 2:
        index = eighth - offset
    else:
        index = offset
    c, s = TWIDDLE_TABLES[n_max][index]

    # octant rebuild
    cos_sin = {
        0: (c, s),
        1: (s, c),
        2: (-s, c),
        3: (-c, s),
        4: (-c, -s),
        5: (-s, -c),
        6: (s, -c),
        7: (c, -s),
    }
    cosine, sine = cos_sin[octant]
    if inverse:
        return cosine, sine
    return cosine, -sine


def scale_factor(kind, length):
    if kind == KIND_SUBSET:
        return SUBSET_N_MAX // length
    if kind == KIND_256:
        return WIDE_N_MAX // 256
    return 1


# bank map

BANK_MAP = (
    (0, 1, 2, 3, 4, 5, 6, 7),
    (3, 2, 5, 4, 7, 6, 1, 0),
    (5, 4, 7, 6, 0, 1, 3, 2),
    (6, 7, 0, 1, 2, 3, 4, 5),
    (7, 6, 1, 0, 3, 2, 5, 4),
    (1, 0, 3, 2, 5, 4, 6, 7),
    (2, 3, 4, 5, 6, 7, 0, 1),
    (4, 5, 7, 6, 1, 0, 3, 2),
    (7, 6, 1, 0, 2, 3, 4, 5),
    (0, 1, 2, 3, 4, 5, 6, 7),
    (3, 2, 5, 4, 7, 6, 1, 0),
    (5, 4, 7, 6, 1, 0, 3, 2),
    (4, 5, 6, 7, 0, 1, 2, 3),
    (7, 6, 1, 0, 3, 2, 5, 4),
    (1, 0, 3, 2, 5, 4, 6, 7),
    (2, 3, 4, 5, 6, 7, 0, 1),
    (4, 5, 7, 6, 1, 0, 3, 2),
    (7, 6, 1, 0, 2, 3, 4, 5),
    (0, 1, 2, 3, 4, 5, 6, 7),
    (3, 2, 5, 4, 7, 6, 1, 0),
    (2, 3, 4, 5, 6, 7, 0, 1),
    (4, 5, 6, 7, 0, 1, 2, 3),
    (7, 6, 1, 0, 3, 2, 5, 4),
    (1, 0, 3, 2, 5, 4, 6, 7),
    (2, 3, 0, 1, 6, 7, 5, 4),
    (1, 0, 7, 6, 5, 4, 3, 2),
    (7, 6, 1, 0, 2, 3, 4, 5),
    (0, 1, 2, 3, 4, 5, 6, 7),
    (3, 2, 5, 4, 7, 6, 1, 0),
    (2, 3, 4, 5, 6, 7, 0, 1),
    (4, 5, 6, 7, 0, 1, 2, 3),
    (7, 6, 1, 0, 3, 2, 5, 4),
)


def bank(i, table=BANK_MAP):
    return table[i >> 3][i & 7]


def bank_address(frame_number, i):
    """Word address within the bank and half (0 low, 1 high) of entry i."""
    return (frame_number << 4) | ((i >> 4) & 15), (i >> 3) & 1


# pass structure

def pass_digit(inverse, stage, order):
    if inverse:
        return len(order) - 1 - stage
    return stage


def butterflies(kind, inverse, length_code, first_bin, stage):
    """Issue list of one pass.

    Each element is (positions, exponents, n_max): frame positions of
    operands 0 to r-1 and the twiddle exponent of each, in units of
    W_n_max. The list is in issue order.
    """
    if kind == KIND_SPLIT:
        return split_issue_list()
    if kind == KIND_SUBSET:
        length = length_of(length_code)
        n_max = SUBSET_N_MAX
    else:
        length = 256
        first_bin = 0
        n_max = WIDE_N_MAX
    order = ORDERS[length]
    s = pass_digit(inverse, stage, order)
    radix = order[s]
    p_products = prefix_products(order)
    q_products = suffix_products(order)
    factor = scale_factor(kind, length)

    result = []
    for number in range(length // radix):
        p = (number % p_products[s]) + (number // p_products[s]) * p_products[s + 1]
        d = digits(p, order)
        if inverse:
            k = sum(d[u] * q_products[u + 1] for u in range(s + 1, len(order)))
            step = p_products[s]
        else:
            k = p % p_products[s]
            step = q_products[s + 1]
        positions = tuple(first_bin + p + i * p_products[s] for i in range(radix))
        exponents = tuple(((k * i * step) % length) * factor % n_max
                          for i in range(radix))
        result.append((positions, exponents, n_max))
    return result


def split_groups():
    """Pairs issued together, by k, with entry 128 in place of k = 0."""
    groups = []
    for number in range(64):
        first = (number & 1) + 4 * (number >> 1)
        groups.append((first or 128, first + 2))
    return groups


def split_item(k):
    if k == 128:
        return (128,), (256,), WIDE_N_MAX
    return (k, 256 - k), (k + 128,), WIDE_N_MAX


def split_issue_list():
    """Split pass items in issue order: (positions, exponents, n_max).

    A pair has positions (k, 256 - k), entry 128 has (128,) and the zero
    write of entry 0 has (0,) and no exponent.
    """
    items = []
    for group in split_groups():
        for k in group:
            items.append(split_item(k))
    items.append(((0,), (), WIDE_N_MAX))
    return items


def split_cycles(multipliers=2, table=BANK_MAP):
    """Cycle-by-cycle issue of the split, a list of lists of k (0 the zero write)."""
    cycles = []
    for group in split_groups():
        entries = set()
        for k in group:
            entries.update(split_item(k)[0])
        banks = {bank(e, table) for e in entries}
        if multipliers >= 2 and len(banks) == len(entries):
            cycles.append(list(group))
        else:
            cycles.extend([k] for k in group)
    cycles.append([0])
    return cycles


# butterflies

def complex_multiply(x, w, saturate=True):
    re = rnd14(x[0] * w[0] - x[1] * w[1])
    im = rnd14(x[0] * w[1] + x[1] * w[0])
    if saturate:
        return sat16(re), sat16(im)
    return re, im


def add(a, b):
    return a[0] + b[0], a[1] + b[1]


def sub(a, b):
    return a[0] - b[0], a[1] - b[1]


def radix2(x):
    return [add(x[0], x[1]), sub(x[0], x[1])]


def radix3(x):
    s = add(x[1], x[2])
    d = sub(x[1], x[2])
    a = (x[0][0] - (s[0] >> 1), x[0][1] - (s[1] >> 1))
    v = (rnd14(K3 * d[0]), rnd14(K3 * d[1]))
    y0 = add(x[0], s)
    y1 = (a[0] + v[1], a[1] - v[0])
    y2 = (a[0] - v[1], a[1] + v[0])
    return [y0, y1, y2]


def radix4(x):
    a = add(x[0], x[2])
    b = sub(x[0], x[2])
    c = add(x[1], x[3])
    d = sub(x[1], x[3])
    y0 = add(a, c)
    y1 = (b[0] + d[1], b[1] - d[0])
    y2 = sub(a, c)
    y3 = (b[0] - d[1], b[1] + d[0])
    return [y0, y1, y2, y3]


def radix5(x):
    s1 = add(x[1], x[4])
    d1 = sub(x[1], x[4])
    s2 = add(x[2], x[3])
    d2 = sub(x[2], x[3])
    a1 = tuple(x[0][c] + rnd14(K51 * s1[c] + K52 * s2[c]) for c in range(2))
    a2 = tuple(x[0][c] + rnd14(K52 * s1[c] + K51 * s2[c]) for c in range(2))
    b1 = tuple(rnd14(K53 * d1[c] + K54 * d2[c]) for c in range(2))
    b2 = tuple(rnd14(K54 * d1[c] - K53 * d2[c]) for c in range(2))
    y0 = (x[0][0] + s1[0] + s2[0], x[0][1] + s1[1] + s2[1])
    y1 = (a1[0] + b1[1], a1[1] - b1[0])
    y2 = (a2[0] + b2[1], a2[1] - b2[0])
    y3 = (a2[0] - b2[1], a2[1] + b2[0])
    y4 = (a1[0] - b1[1], a1[1] + b1[0])
    return [y0, y1, y2, y3, y4]


RADIX_FUNCTIONS = {2: radix2, 3: radix3, 4: radix4, 5: radix5}


def butterfly(operands, inverse):
    """Full-precision butterfly outputs of twiddled operands."""
    radix = len(operands)
    outputs = RADIX_FUNCTIONS[radix](operands)
    if inverse:
        outputs = [outputs[0]] + outputs[1:][::-1]
    return outputs


def scale(v):
    return sat16(half(v[0])), sat16(half(v[1]))


# passes

def new_frame():
    return np.zeros((256, 2), dtype=np.int64)


def _entry(frame, i):
    return int(frame[i, 0]), int(frame[i, 1])


def run_butterfly(frame, positions, exponents, n_max, inverse):
    operands = []
    for i, position in enumerate(positions):
        x = _entry(frame, position)
        if i:
            x = complex_multiply(x, twiddle(exponents[i], n_max, inverse))
        operands.append(x)
    for position, y in zip(positions, butterfly(operands, inverse)):
        frame[position] = scale(y)


def split_pair(a, b, n, inverse):
    """Split of one pair, returns the new (frame[k], frame[256-k])."""
    s = (a[0] + b[0], a[1] - b[1])
    d = (a[0] - b[0], a[1] + b[1])
    t = complex_multiply(d, twiddle(n, WIDE_N_MAX, inverse), saturate=False)
    low = (sat16(half(s[0] + t[0])), sat16(half(s[1] + t[1])))
    high = (sat16(half(s[0] - t[0])), sat16(half(t[1] - s[1])))
    return low, high


def run_split(frame, inverse):
    for positions, exponents, _ in split_issue_list():
        if len(positions) == 2:
            k, mirror = positions
            low, high = split_pair(_entry(frame, k), _entry(frame, mirror),
                                   exponents[0], inverse)
            frame[k] = low
            frame[mirror] = high
        elif positions[0] == 128:
            a = _entry(frame, 128)
            low, _ = split_pair(a, a, exponents[0], inverse)
            frame[128] = low
        else:
            frame[0] = (0, 0)
    return frame


def run_stage(frame, kind, inverse, length_code=0, first_bin=0, stage=0):
    """One pass, in place, as one butterfly command. Returns the frame."""
    if kind == KIND_SPLIT:
        return run_split(frame, inverse)
    for positions, exponents, n_max in butterflies(kind, inverse, length_code,
                                                   first_bin, stage):
        run_butterfly(frame, positions, exponents, n_max, inverse)
    return frame


def stage_count(kind, length_code=0):
    if kind == KIND_SPLIT:
        return 1
    if kind == KIND_256:
        return 4
    return len(ORDERS[length_of(length_code)])


def spread_subset(frame, first_bin, length_code):
    for stage in range(stage_count(KIND_SUBSET, length_code)):
        run_stage(frame, KIND_SUBSET, 0, length_code, first_bin, stage)
    return frame


def despread_subset(frame, first_bin, length_code):
    for stage in range(stage_count(KIND_SUBSET, length_code)):
        run_stage(frame, KIND_SUBSET, 1, length_code, first_bin, stage)
    return frame


def fft256(frame):
    for stage in range(4):
        run_stage(frame, KIND_256, 0, stage=stage)
    return frame


def ifft256(frame):
    for stage in range(4):
        run_stage(frame, KIND_256, 1, stage=stage)
    return frame


def split_rx(frame):
    return run_split(frame, 0)


def split_tx(frame):
    return run_split(frame, 1)


# packing helpers

def to_complex(frame):
    return frame[:, 0].astype(np.float64) + 1j * frame[:, 1].astype(np.float64)


def from_complex(values):
    frame = new_frame()
    frame[:, 0] = np.real(values).astype(np.int64)
    frame[:, 1] = np.imag(values).astype(np.int64)
    return frame


def pack32(entry):
    return ((int(entry[1]) & 0xFFFF) << 16) | (int(entry[0]) & 0xFFFF)


def unpack32(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return re - 65536 if re & 0x8000 else re, im - 65536 if im & 0x8000 else im
