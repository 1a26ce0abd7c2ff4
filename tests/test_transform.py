#!/usr/bin/env python3
"""Integer transforms of the lane against numpy's floating-point FFT."""

import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dmt_transform as transform  # noqa: E402


SEED = 20240601
TRIALS = 12
FIGURES = []


def error_bound(radices, amplitude, error=0.0):
    """Worst-case error magnitude of a chain of passes, in LSB.

    amplitude bounds the magnitude of every input entry and error the error
    it already carries. Each pass adds a
    twiddle error (quantized twiddle and rounding) on operands 1 to r-1, a
    rotation error for radix 3 and 5, and the rounding of the halving, and
    passes the input error on with a gain of r/2 at most.
    """
    for radix in radices:
        twiddle = amplitude * math.sqrt(2.0) / 32768.0 + math.sqrt(0.5)
        rotation = 0.0
        if radix in (3, 5):
            rotation = math.sqrt(2.0) * (1.0 + radix * amplitude / 8192.0)
        error = (radix * error + (radix - 1) * twiddle + rotation) / 2.0 + math.sqrt(0.5)
        amplitude = amplitude * radix / 2.0 + error
    return error


def peak_gain(radices):
    gain = 1.0
    for radix in radices:
        gain *= radix / 2.0
    return gain


def run_order(length, inverse):
    order = transform.ORDERS[length]
    return order[::-1] if inverse else order


def place(frame, values, positions):
    for value, position in zip(values, positions):
        frame[position] = (int(value.real), int(value.imag))


def spread(values, length_code, first_bin):
    length = transform.length_of(length_code)
    table = transform.digit_reverse_table(transform.ORDERS[length])
    frame = transform.new_frame()
    place(frame, values, [first_bin + table[n] for n in range(length)])
    transform.spread_subset(frame, first_bin, length_code)
    return transform.to_complex(frame)[first_bin:first_bin + length], frame


def despread(values, length_code, first_bin):
    length = transform.length_of(length_code)
    table = transform.digit_reverse_table(transform.ORDERS[length])
    frame = transform.new_frame()
    place(frame, values, range(first_bin, first_bin + length))
    transform.despread_subset(frame, first_bin, length_code)
    result = transform.to_complex(frame)
    return np.array([result[first_bin + table[n]] for n in range(length)]), frame


def random_complex(generator, size, amplitude):
    parts = generator.integers(-amplitude, amplitude + 1, size=(size, 2))
    return parts[:, 0] + 1j * parts[:, 1]


def tone(length, bin_number, amplitude):
    n = np.arange(length)
    values = amplitude * np.exp(2j * np.pi * bin_number * n / length)
    return np.round(values.real) + 1j * np.round(values.imag)


def record(name, error, bound):
    FIGURES.append((name, error, bound))


class TwiddleTest(unittest.TestCase):

    def exact(self, n, n_max, inverse):
        angle = 2.0 * math.pi * n / n_max
        sign = 1 if inverse else -1
        return (transform.round_nearest(16384.0 * math.cos(angle)),
                transform.round_nearest(sign * 16384.0 * math.sin(angle)))

    def test_table_sizes(self):
        self.assertEqual(len(transform.TWIDDLE_TABLES[240]), 31)
        self.assertEqual(len(transform.TWIDDLE_TABLES[512]), 65)

    def test_every_exponent_of_both_tables(self):
        for n_max in (240, 512):
            for n in range(n_max):
                for inverse in (0, 1):
                    self.assertEqual(transform.twiddle(n, n_max, inverse),
                                     self.exact(n, n_max, inverse), (n, n_max, inverse))

    def test_every_exponent_used(self):
        used = 0
        passes = [(transform.KIND_SUBSET, code) for code in transform.LENGTHS]
        passes.append((transform.KIND_256, 0))
        for kind, code in passes:
            for inverse in (0, 1):
                for stage in range(transform.stage_count(kind, code)):
                    for _, exponents, n_max in transform.butterflies(kind, inverse, code,
                                                                    1, stage):
                        for n in exponents:
                            used += 1
                            self.assertEqual(transform.twiddle(n, n_max, inverse),
                                             self.exact(n, n_max, inverse))
        for _, exponents, n_max in transform.split_issue_list():
            for n in exponents:
                for inverse in (0, 1):
                    used += 1
                    self.assertEqual(transform.twiddle(n, n_max, inverse),
                                     self.exact(n, n_max, inverse))
        self.assertGreater(used, 0)

    def test_exponents_match_the_length(self):
        # The scaled exponent must give exactly W_N ** e of the pass.
        for code, length in transform.LENGTHS.items():
            factor = 240 // length
            for inverse in (0, 1):
                for stage in range(transform.stage_count(transform.KIND_SUBSET, code)):
                    for _, exponents, _ in transform.butterflies(transform.KIND_SUBSET,
                                                                 inverse, code, 1, stage):
                        for n in exponents:
                            self.assertEqual(n % factor, 0)

    def test_rebuild_detects_bad_table(self):
        saved = transform.TWIDDLE_TABLES[240]
        broken = list(saved)
        broken[7] = (broken[7][0] + 1, broken[7][1])
        transform.TWIDDLE_TABLES[240] = broken
        try:
            mismatches = sum(1 for n in range(240)
                             if transform.twiddle(n, 240, 0) != self.exact(n, 240, 0))
        finally:
            transform.TWIDDLE_TABLES[240] = saved
        self.assertGreater(mismatches, 0)


class DigitReverseTest(unittest.TestCase):

    def test_twelve(self):
        self.assertEqual(transform.digit_reverse_table((4, 3)),
                         [0, 4, 8, 1, 5, 9, 2, 6, 10, 3, 7, 11])

    def test_permutations(self):
        for order in transform.ORDERS.values():
            table = transform.digit_reverse_table(order)
            self.assertEqual(sorted(table), list(range(len(table))))


class SubsetTransformTest(unittest.TestCase):

    def first_bins(self, length, generator):
        last = 256 - length
        picks = {1, last}
        picks.update(int(v) for v in generator.integers(1, last + 1, size=2))
        return sorted(picks)

    def check(self, name, result, reference, radices, amplitude):
        bound = error_bound(radices, amplitude)
        error = float(np.max(np.abs(result - reference)))
        record(name, error, bound)
        self.assertLessEqual(error, bound, name)

    def test_random(self):
        generator = np.random.default_rng(SEED)
        for code, length in transform.LENGTHS.items():
            stages = len(transform.ORDERS[length])
            for inverse in (0, 1):
                radices = run_order(length, inverse)
                full = int(32767 / (peak_gain(radices) * math.sqrt(2.0)))
                for label, amplitude in (("full", full), ("small", full // 16)):
                    worst = 0.0
                    for first_bin in self.first_bins(length, generator):
                        for _ in range(TRIALS):
                            values = random_complex(generator, length, amplitude)
                            if inverse:
                                result, _ = despread(values, code, first_bin)
                                reference = np.fft.ifft(values) * length / 2 ** stages
                            else:
                                result, _ = spread(values, code, first_bin)
                                reference = np.fft.fft(values) / 2 ** stages
                            worst = max(worst, float(np.max(np.abs(result - reference))))
                    bound = error_bound(radices, amplitude * math.sqrt(2.0))
                    direction = "despread" if inverse else "spread"
                    record(f"{direction} {length} random {label} (parts to {amplitude})",
                           worst, bound)
                    self.assertLessEqual(worst, bound)

    def test_full_scale_tone(self):
        for code, length in transform.LENGTHS.items():
            stages = len(transform.ORDERS[length])
            for inverse in (0, 1):
                radices = run_order(length, inverse)
                worst = 0.0
                amplitude = 32767 * 2 ** stages / length
                bound = error_bound(radices, amplitude)
                amplitude = (32767 - 2 * bound) * 2 ** stages / length
                for bin_number in range(length):
                    values = tone(length, bin_number, amplitude)
                    if inverse:
                        result, _ = despread(np.conj(values), code, 3)
                        reference = np.fft.ifft(np.conj(values)) * length / 2 ** stages
                    else:
                        result, _ = spread(values, code, 3)
                        reference = np.fft.fft(values) / 2 ** stages
                    self.assertGreater(np.max(np.abs(reference)), 32000 / math.sqrt(2.0))
                    worst = max(worst, float(np.max(np.abs(result - reference))))
                direction = "despread" if inverse else "spread"
                record(f"{direction} {length} full-scale tones", worst, bound)
                self.assertLessEqual(worst, bound)

    def test_full_scale_impulse(self):
        for code, length in transform.LENGTHS.items():
            stages = len(transform.ORDERS[length])
            values = np.zeros(length, dtype=complex)
            values[0] = 32767 - 32768j
            result, _ = spread(values, code, 1)
            reference = np.fft.fft(values) / 2 ** stages
            self.assertLessEqual(float(np.max(np.abs(result - reference))),
                                 error_bound(transform.ORDERS[length], 46341))

    def test_saturation_does_not_wrap(self):
        values = np.full(12, 32767 + 32767j)
        result, _ = spread(values, 0, 1)
        self.assertEqual(result[0], 32767 + 32767j)

    def test_other_entries_untouched(self):
        generator = np.random.default_rng(SEED + 1)
        frame = transform.new_frame()
        frame[:, :] = generator.integers(-30000, 30000, size=(256, 2))
        before = frame.copy()
        transform.spread_subset(frame, 100, 3)
        transform.despread_subset(frame, 30, 2)
        outside = [i for i in range(256) if not (100 <= i < 160 or 30 <= i < 78)]
        self.assertTrue(np.array_equal(frame[outside], before[outside]))

    def test_round_trip(self):
        generator = np.random.default_rng(SEED + 2)
        for code, length in transform.LENGTHS.items():
            stages = len(transform.ORDERS[length])
            gain = length / 4 ** stages
            amplitude = int(32767 / (peak_gain(transform.ORDERS[length]) * math.sqrt(2.0)))
            worst = 0.0
            forward = error_bound(transform.ORDERS[length], amplitude * math.sqrt(2.0))
            output_amplitude = amplitude * math.sqrt(2.0) * peak_gain(transform.ORDERS[length])
            backward = error_bound(run_order(length, 1), output_amplitude)
            bound = forward * length / 2 ** stages + backward
            for _ in range(TRIALS):
                values = random_complex(generator, length, amplitude)
                first_bin = int(generator.integers(1, 256 - length + 1))
                table = transform.digit_reverse_table(transform.ORDERS[length])
                frame = transform.new_frame()
                place(frame, values, [first_bin + table[n] for n in range(length)])
                transform.spread_subset(frame, first_bin, code)
                transform.despread_subset(frame, first_bin, code)
                result = transform.to_complex(frame)
                recovered = np.array([result[first_bin + table[n]] for n in range(length)])
                worst = max(worst, float(np.max(np.abs(recovered - gain * values))))
            record(f"spread then despread {length} (gain {gain:.4f})", worst, bound)
            self.assertLessEqual(worst, bound)


class WideTransformTest(unittest.TestCase):

    def test_fft_ifft_random(self):
        generator = np.random.default_rng(SEED + 3)
        table = transform.digit_reverse_table((4, 4, 4, 4))
        amplitude = int(32767 / (16 * math.sqrt(2.0)))
        bound = error_bound((4, 4, 4, 4), amplitude * math.sqrt(2.0))
        worst_forward = 0.0
        worst_inverse = 0.0
        for _ in range(TRIALS):
            values = random_complex(generator, 256, amplitude)
            frame = transform.new_frame()
            place(frame, values, table)
            result = transform.to_complex(transform.fft256(frame))
            worst_forward = max(worst_forward,
                                float(np.max(np.abs(result - np.fft.fft(values) / 16))))
            frame = transform.from_complex(values)
            result = transform.to_complex(transform.ifft256(frame))[table]
            worst_inverse = max(worst_inverse,
                                float(np.max(np.abs(result - np.fft.ifft(values) * 16))))
        record("fft256 random full", worst_forward, bound)
        record("ifft256 random full", worst_inverse, bound)
        self.assertLessEqual(worst_forward, bound)
        self.assertLessEqual(worst_inverse, bound)

    def test_fft_full_scale_tone(self):
        table = transform.digit_reverse_table((4, 4, 4, 4))
        amplitude = 32767 * 16 / 256
        bound = error_bound((4, 4, 4, 4), amplitude)
        amplitude = (32767 - 2 * bound) * 16 / 256
        worst = 0.0
        for bin_number in range(0, 256, 5):
            values = tone(256, bin_number, amplitude)
            frame = transform.new_frame()
            place(frame, values, table)
            result = transform.to_complex(transform.fft256(frame))
            worst = max(worst, float(np.max(np.abs(result - np.fft.fft(values) / 16))))
        record("fft256 full-scale tones", worst, bound)
        self.assertLessEqual(worst, bound)


class SplitTest(unittest.TestCase):

    def test_receive_chain(self):
        generator = np.random.default_rng(SEED + 4)
        table = transform.digit_reverse_table((4, 4, 4, 4))
        worst = 0.0
        amplitude = 127 * 2 ** 4
        fft_bound = error_bound((4, 4, 4, 4), amplitude * math.sqrt(2.0))
        peak = 16 * amplitude * math.sqrt(2.0)
        bound = 2 * fft_bound + error_bound((2,), 2 * peak)
        for _ in range(TRIALS):
            samples = generator.integers(-128, 128, size=512) * 2 ** 4
            packed = samples[0::2] + 1j * samples[1::2]
            frame = transform.new_frame()
            place(frame, packed, table)
            transform.fft256(frame)
            transform.split_rx(frame)
            result = transform.to_complex(frame)
            reference = np.fft.fft(samples) / 16
            worst = max(worst, float(np.max(np.abs(result[1:256] - reference[1:256]))))
            self.assertEqual(result[0], 0)
        record("receive FFT and split (bins 1 to 255)", worst, bound)
        self.assertLessEqual(worst, bound)

    def test_transmit_then_receive(self):
        generator = np.random.default_rng(SEED + 5)
        worst_time = 0.0
        worst_bins = 0.0
        amplitude = 2000
        split_peak = 2 * amplitude * math.sqrt(2.0)
        split_bound = error_bound((2,), 2 * split_peak)
        time_bound = error_bound((4, 4, 4, 4), split_peak, split_bound)
        time_peak = 16 * split_peak + time_bound
        for _ in range(TRIALS):
            spectrum = np.zeros(512, dtype=complex)
            spectrum[1:256] = random_complex(generator, 255, amplitude)
            spectrum[257:] = np.conj(spectrum[1:256][::-1])
            frame = transform.from_complex(spectrum[:256])
            transform.split_tx(frame)
            transform.ifft256(frame)
            table = transform.digit_reverse_table((4, 4, 4, 4))
            packed = transform.to_complex(frame)[table]
            samples = np.empty(512)
            samples[0::2] = packed.real
            samples[1::2] = packed.imag
            reference = np.real(np.fft.ifft(spectrum)) * 512 / 32
            worst_time = max(worst_time, float(np.max(np.abs(samples - reference))))

            transform.fft256(frame)
            transform.split_rx(frame)
            result = transform.to_complex(frame)
            worst_bins = max(worst_bins,
                             float(np.max(np.abs(result[1:256] - spectrum[1:256]))))
        fft_bound = error_bound((4, 4, 4, 4), time_peak, time_bound)
        bins_bound = 2 * fft_bound + error_bound((2,), 2 * 16 * time_peak)
        record("split and IFFT against 512-point inverse DFT / 32", worst_time, time_bound)
        record("transmit chain then receive chain", worst_bins, bins_bound)
        self.assertLessEqual(worst_time, time_bound)
        self.assertLessEqual(worst_bins, bins_bound)

    def test_bin_128_and_zero(self):
        frame = transform.new_frame()
        frame[128] = (1000, -600)
        frame[0] = (555, 777)
        transform.split_rx(frame)
        self.assertEqual(tuple(frame[128]), (1000, 600))
        self.assertEqual(tuple(frame[0]), (0, 0))


def print_figures():
    width = max(len(name) for name, _, _ in FIGURES)
    print()
    print(f"{'case'.ljust(width)}  max error  bound (LSB)")
    for name, error, bound in FIGURES:
        print(f"{name.ljust(width)}  {error:9.2f}  {bound:9.2f}")


if __name__ == "__main__":
    outcome = unittest.main(exit=False, verbosity=2).result
    print_figures()
    sys.exit(0 if outcome.wasSuccessful() else 1)
