"""Writes the solver unit bench vectors from the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import qr  # noqa: E402

RECORD = 32
ABORT_NONE = 0
ABORT_BACKSUB = -1    # in the middle of back substitution
ABORT_HELD = -2       # while the result waits for result_ready


def pack_taps(taps):
    value = 0
    for t, (i, q) in enumerate(taps):
        value |= (((i & 0x3FFF) << 14) | (q & 0x3FFF)) << (28 * t)
    return value


def pack_words(samples):
    words = []
    for w in range(qr.READ_WORDS):
        value = 0
        for half in range(2):
            i, q = qr.sample(samples, 2 * w + half)
            value |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * half)
        words.append(value)
    return words


def build_cases(rng):
    cases = []

    def add(samples, cond_fraction=0x0400, cond_min=64, gap=8, offset=12, abort=ABORT_NONE, hold=0):
        cases.append({"samples": samples, "cond_fraction": cond_fraction, "cond_min": cond_min,
                      "gap": gap, "offset": offset, "abort": abort, "hold": hold,
                      "phase": int(rng.integers(0, 8)), "base": int(rng.integers(0, 2048))})

    for n in range(30):
        level = 2 ** rng.uniform(10, 13)
        noise = rng.uniform(0.02, 0.1)
        cond_fraction = 0x0400 if n % 3 else int(rng.integers(0, 0x2000))
        add(qr.random_case(rng, level, noise), cond_fraction=cond_fraction, hold=int(rng.integers(0, 12)))
    add([(0, 0)] * 68)
    add([(0, 0)] * 68, cond_fraction=0, cond_min=0)
    add(qr.weak_case(rng))
    add(qr.random_case(rng, 2 ** 11, 0.0))
    add(qr.random_case(rng, 2 ** 12, 0.05), gap=30, offset=40)
    add(qr.random_case(rng, 2 ** 10, 0.05), gap=60, offset=200)
    add(qr.random_case(rng, 2 ** 13, 0.05), abort=300)
    add(qr.random_case(rng, 2 ** 12, 0.05))
    add(qr.random_case(rng, 2 ** 12, 0.05), abort=ABORT_BACKSUB, hold=5)
    add(qr.random_case(rng, 2 ** 12, 0.05), abort=5)
    add(qr.random_case(rng, 2 ** 11, 0.05), hold=30)
    add(qr.random_case(rng, 2 ** 11, 0.05), abort=ABORT_HELD, hold=20)
    add(qr.random_case(rng, 2 ** 10, 0.05))
    return cases


def check_delay_lines():
    root = os.path.join(os.path.dirname(__file__), "..", "..", "..")
    text = open(os.path.join(root, "rtl", "beq_qr_array.v")).read()
    delay = {(n, f): qr.schedule(n, f)["delay"] for f in qr.FOLDS for n in (2, 3)}
    if set(delay.values()) != {4} or "localparam DELAY = 4;" not in text:
        sys.exit("rtl/beq_qr_array.v delay lines differ from the schedule: %s" % delay)


def main():
    check_delay_lines()
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = np.random.default_rng(2026)
    cases = build_cases(rng)
    with open(os.path.join(out, "words.hex"), "w") as handle:
        for case in cases:
            for word in pack_words(case["samples"]):
                handle.write("%016x\n" % word)
    for fold, num_rot in [(f, n) for f in qr.FOLDS for n in (2, 3)]:
        s = qr.schedule(num_rot, fold)
        with open(os.path.join(out, "cases_%d_%d.hex" % (num_rot, fold)), "w") as handle:
            for case in cases:
                taps, flag = qr.solve(case["samples"], case["cond_fraction"], case["cond_min"])
                ready = [case["offset"] + case["gap"] * w for w in range(qr.READ_WORDS)]
                timing = qr.solve_timing(num_rot, s["period"], s["last"], ready, case["phase"], flag)
                abort = case["abort"]
                if abort == ABORT_BACKSUB:
                    abort = timing["qr_end"] + 100
                elif abort == ABORT_HELD:
                    abort = timing["result"] + 5
                record = [case["cond_fraction"], case["cond_min"], int(flag), timing["result"],
                          abort, case["phase"], case["gap"], case["offset"], case["base"],
                          case["hold"]]
                packed = pack_taps(taps)
                record += [(packed >> (32 * k)) & 0xFFFFFFFF for k in range(7)]
                record += [0] * (RECORD - len(record))
                for value in record:
                    handle.write("%08x\n" % value)
    with open(os.path.join(out, "count"), "w") as handle:
        handle.write("%d\n" % len(cases))
    print("%d cases" % len(cases))


if __name__ == "__main__":
    main()
