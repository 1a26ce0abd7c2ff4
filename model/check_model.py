# Self-check of the lane model: loopback without errors and exact training
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmt_lane_model as model
from dmt_lane_model import Subset, ToneMap

TONE_MAPS = {
    "240+12": [(1, 240, 8), (241, 12, 2)],
    "120+120+12": [(1, 120, 8), (121, 120, 8), (241, 12, 8)],
    "21x12": [(1 + 12 * i, 12, 8) for i in range(21)],
    "48+60": [(9, 48, 8), (57, 60, 6)],
    "mixed": [(1, 24, 2), (25, 60, 4), (85, 120, 6), (205, 48, 8)],
}


def random_words(rng, tone_map):
    words = [rng.getrandbits(32) for _ in range(model.packet_words(tone_map))]
    unused = -tone_map.bits() % 32
    if unused:
        words[-1] &= (1 << (32 - unused)) - 1
    return words


def bit_errors(a, b):
    return sum(bin(x ^ y).count("1") for x, y in zip(a, b)) + 32 * abs(len(a) - len(b))


def through_channel(dac, channel):
    out = []
    for n in range(len(dac)):
        total = sum(h * dac[n - i] for i, h in enumerate(channel) if n - i >= 0)
        out.append(model.sat(int(round(total)), 8))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="flip one tap to see the check fail")
    args = parser.parse_args()
    rng = random.Random(3)
    failures = 0

    # flat loopback at the reset shifts
    for name, spec in TONE_MAPS.items():
        tone_map = ToneMap([Subset(*item) for item in spec])
        taps = list(model.FLAT_TAPS)
        if args.corrupt:
            taps[5] = (-4096, 0)
        errors = 0
        for _ in range(4):
            words = random_words(rng, tone_map)
            dac = model.dac_symbol(model.transmit_frame(tone_map, words), model.TX_SHIFT_RESET)
            bins = model.receive_bins(dac[model.PREFIX:], model.RX_SHIFT_RESET)
            errors += bit_errors(model.receive_words(bins, tone_map, taps), words)
        print(f"loopback {name}: {errors} bit errors")
        failures += errors > 0

    # training through a non-flat channel, then data with the solved taps
    tone_map = ToneMap([Subset(1, 120, 6), Subset(121, 120, 4), Subset(241, 12, 2)])
    channel = [1.0, 0.3, -0.12, 0.05, 0.02]
    pilot = model.dac_symbol(model.transmit_frame(tone_map, [], training=True), model.TX_SHIFT_RESET)
    previous = model.dac_symbol(model.transmit_frame(tone_map, random_words(rng, tone_map)),
                                model.TX_SHIFT_RESET)
    received = through_channel(previous + pilot, channel)[model.SYMBOL_SAMPLES:]
    estimates = model.training_estimates(model.receive_bins(received[model.PREFIX:], model.RX_SHIFT_RESET))
    taps = [model.solve_tap(e) for e in estimates]
    if args.corrupt:
        taps[30] = (0, 4096)
    words = random_words(rng, tone_map)
    data = model.dac_symbol(model.transmit_frame(tone_map, words), model.TX_SHIFT_RESET)
    received = through_channel(pilot + data, channel)[model.SYMBOL_SAMPLES:]
    bins = model.receive_bins(received[model.PREFIX:], model.RX_SHIFT_RESET)
    errors = bit_errors(model.receive_words(bins, tone_map, taps), words)
    print(f"training through {channel}: {errors} bit errors")
    failures += errors > 0

    # solver against the exact quotient
    for estimate in [(4096, 0), (1, 0), (0, 0), (-3000, 1234), (32767, -32768), (512, 512)]:
        tap = model.solve_tap(estimate)
        power = estimate[0] ** 2 + estimate[1] ** 2
        if power:
            exact = (estimate[0] * 2 ** 24 / power, -estimate[1] * 2 ** 24 / power)
            good = all(abs(t - max(-32768, min(32767, e))) <= 1.5 for t, e in zip(tap, exact))
        else:
            good = tap == (0, 0)
        print(f"solver {estimate} -> {tap} {'ok' if good else 'WRONG'}")
        failures += not good

    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
