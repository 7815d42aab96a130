import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import equalizer as eq  # noqa: E402


def burst_case(rng, index):
    mod = int(rng.integers(2))
    length = int(rng.integers(536, 641))
    level = float(2 ** rng.uniform(10, 13))
    samples, _, _ = eq.make_burst(rng, length, mod, level, snr_db=float(rng.uniform(15, 35)))
    kind = index % 8
    if kind == 6:
        # unit tap at a high level drives the output into saturation
        taps = [(0, 0)] * 8
        taps[5] = (4095, 0)
        mu_shift = int(rng.integers(0, 4))
    elif kind == 7:
        taps = [(int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192))) for _ in range(8)]
        mu_shift = int(rng.integers(0, 16))
    else:
        taps = eq.least_squares_taps(samples)
        mu_shift = max(0, min(15, eq.default_mu_shift(level) + int(rng.integers(-3, 3))))
    return samples, length, mod, mu_shift, taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--bursts", type=int, default=48)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    base = int(rng.integers(0, 2048))
    offset = 0
    lines = {"desc": [], "taps": [], "final": [], "cut": [], "words": [], "symbols": []}

    for index in range(args.bursts):
        samples, length, mod, mu_shift, taps = burst_case(rng, index)
        # a truncated burst reads zeros from its cut on, the buffer keeps other words there
        cut = int(rng.integers(20, length)) if index % 8 == 4 else length
        received = samples[:2 * cut] + [(0, 0)] * (2 * (length - cut))
        symbols, final_taps = eq.equalize(received, length, mod, mu_shift, taps)
        carrier = int(rng.integers(128))
        pacing = int(rng.integers(1, 12)) if index % 5 == 3 else 0
        desc = (base | length << 11 | mod << 21 | mu_shift << 22 | carrier << 26 |
                pacing << 33 | offset << 48)
        lines["desc"].append(f"{desc:016x}")
        lines["taps"].append(f"{eq.pack_taps(taps):056x}")
        lines["final"].append(f"{eq.pack_taps(final_taps):056x}")
        lines["cut"].append(f"{cut:03x}")
        for w in range(length):
            (i0, q0), (i1, q1) = samples[2 * w], samples[2 * w + 1]
            word = (i1 & 0xFFFF) << 48 | (q1 & 0xFFFF) << 32 | (i0 & 0xFFFF) << 16 | (q0 & 0xFFFF)
            lines["words"].append(f"{word:016x}")
        for y_i, y_q in symbols:
            lines["symbols"].append(f"{(y_i & 0xFFF) << 12 | (y_q & 0xFFF):06x}")
        base = (base + length) % 2048
        offset += length

    for name, content in lines.items():
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(content) + "\n")
    with open(os.path.join(args.out, "count.hex"), "w") as handle:
        handle.write(f"{args.bursts:x}\n{len(lines['symbols']):x}\n")


if __name__ == "__main__":
    main()
