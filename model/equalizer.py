"""Bit-accurate model of the equalizer: 8-tap T/2 filter, slicer and delayed LMS.

The numbers below are the numeric specification of the RTL unit beq_equalizer.

Filter. For symbol k, y_k = sum_j w_j * x[2k+5-j] (j = 0..7, complex, no
conjugate on w), accumulated exactly. The output is rounded to an integer by
adding 2048, shifting right by 12 (arithmetic) and saturating to
[-2048, 2047] per component.

Slicer. QPSK decides (+-724, +-724) by the signs of y (0 counts as positive).
8PSK uses a = |y_i|, b = |y_q| and the constant 106/256 for tan(22.5 deg):
256 b < 106 a gives (+-1024, 0), else 256 a < 106 b gives (0, +-1024), else
(+-724, +-724), signs taken from y as for QPSK.

LMS. e_k = d_k - y_k. The update of tap j from symbol k is
delta = (p + 2^(s-1)) >> s with p = e_k * conj(x[2k+5-j]) per component,
s = mu_shift + 12 and an arithmetic shift, and the tap becomes
sat14(w_j + delta). The update from symbol k is applied after symbol k+1 has
been filtered, so it first affects symbol k+2. No update comes from the
preamble, so symbols 32 and 33 both use the start taps. The updates from the
last two symbols (N-2 and N-1) are dropped, so the final taps are the taps
that filtered symbol N-1.
"""

import argparse
import sys

PREAMBLE_I = 0xB1C35E2D
PREAMBLE_Q = 0x6A9F0C74
PREAMBLE_LENGTH = 32
NUM_TAPS = 8
QPSK_LEVEL = 724
PSK_RADIUS = 1024
TAN_NUMERATOR = 106
TAN_SHIFT = 8


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def preamble_symbol(k):
    bit_i = (PREAMBLE_I >> k) & 1
    bit_q = (PREAMBLE_Q >> k) & 1
    return (-QPSK_LEVEL if bit_i else QPSK_LEVEL, -QPSK_LEVEL if bit_q else QPSK_LEVEL)


def filter_output(window, taps):
    acc_i = 0
    acc_q = 0
    for (tap_i, tap_q), (x_i, x_q) in zip(taps, window):
        acc_i += tap_i * x_i - tap_q * x_q
        acc_q += tap_i * x_q + tap_q * x_i
    return saturate((acc_i + 2048) >> 12, 12), saturate((acc_q + 2048) >> 12, 12)


def decide(y, mod):
    y_i, y_q = y
    sign_i = -1 if y_i < 0 else 1
    sign_q = -1 if y_q < 0 else 1
    if mod == 0:
        return sign_i * QPSK_LEVEL, sign_q * QPSK_LEVEL
    a = abs(y_i)
    b = abs(y_q)
    if (b << TAN_SHIFT) < TAN_NUMERATOR * a:
        return sign_i * PSK_RADIUS, 0
    if (a << TAN_SHIFT) < TAN_NUMERATOR * b:
        return 0, sign_q * PSK_RADIUS
    return sign_i * QPSK_LEVEL, sign_q * QPSK_LEVEL


def tap_update(error, window, mu_shift):
    shift = mu_shift + 12
    e_i, e_q = error
    deltas = []
    for x_i, x_q in window:
        deltas.append((round_shift(e_i * x_i + e_q * x_q, shift),
                       round_shift(e_q * x_i - e_i * x_q, shift)))
    return deltas


def equalize(samples, length, mod, mu_shift, taps):
    """Equalize one burst; returns (symbols k = 32..N-1, final taps)."""
    count = 2 * length

    def sample(n):
        if 0 <= n < count:
            return samples[n]
        return (0, 0)

    weights = [tuple(t) for t in taps]
    pending = None
    symbols = []

    for k in range(PREAMBLE_LENGTH, length):
        window = [sample(2 * k + 5 - j) for j in range(NUM_TAPS)]
        y = filter_output(window, weights)
        symbols.append(y)

        if pending is not None:
            weights = [(saturate(w_i + d_i, 14), saturate(w_q + d_q, 14))
                       for (w_i, w_q), (d_i, d_q) in zip(weights, pending)]

        pending = None
        if k <= length - 3:
            d = decide(y, mod)
            error = (d[0] - y[0], d[1] - y[1])
            pending = tap_update(error, window, mu_shift)

    return symbols, weights


def pack_taps(taps):
    word = 0
    for t, (tap_i, tap_q) in enumerate(taps):
        word |= ((tap_i & 0x3FFF) << 14 | (tap_q & 0x3FFF)) << (28 * t)
    return word


def unpack_taps(word):
    taps = []
    for t in range(NUM_TAPS):
        field = (word >> (28 * t)) & 0xFFFFFFF
        tap_i = field >> 14
        tap_q = field & 0x3FFF
        taps.append((tap_i - (tap_i >> 13 << 14), tap_q - (tap_q >> 13 << 14)))
    return taps


def psk_point(m):
    table = [(1024, 0), (724, 724), (0, 1024), (-724, 724),
             (-1024, 0), (-724, -724), (0, -1024), (724, -724)]
    return table[m % 8]


def make_burst(rng, length, mod, level, snr_db, channel=None):
    """Random channel and payload; returns (samples, reference symbols, channel)."""
    import numpy as np

    if channel is None:
        channel = np.zeros(NUM_TAPS, dtype=complex)
        channel[0] = 1.0
        channel[1:] = (rng.normal(size=NUM_TAPS - 1) + 1j * rng.normal(size=NUM_TAPS - 1)) * 0.08
        channel *= np.exp(1j * rng.uniform(0, 2 * np.pi))

    reference = [preamble_symbol(k) for k in range(PREAMBLE_LENGTH)]
    for _ in range(length - PREAMBLE_LENGTH):
        if mod == 0:
            reference.append((QPSK_LEVEL * int(rng.choice([-1, 1])),
                              QPSK_LEVEL * int(rng.choice([-1, 1]))))
        else:
            reference.append(psk_point(int(rng.integers(8))))

    upsampled = np.zeros(2 * length, dtype=complex)
    upsampled[0::2] = [complex(i, q) / PSK_RADIUS for i, q in reference]
    received = np.convolve(upsampled, channel)[:2 * length]
    noise_rms = 10 ** (-snr_db / 20) / np.sqrt(2)
    received += noise_rms * (rng.normal(size=2 * length) + 1j * rng.normal(size=2 * length))
    received *= level / np.sqrt(np.mean(np.abs(received) ** 2) / 2)

    samples = [(saturate(int(round(v.real)), 16), saturate(int(round(v.imag)), 16)) for v in received]
    return samples, reference, channel


def least_squares_taps(samples):
    """Preamble least-squares taps, rounded to codes (floating point reference)."""
    import numpy as np

    def sample(n):
        if 0 <= n < len(samples):
            return complex(*samples[n])
        return 0j

    rows = np.array([[sample(2 * k + 5 - j) for j in range(NUM_TAPS)]
                     for k in range(PREAMBLE_LENGTH)])
    target = np.array([complex(*preamble_symbol(k)) for k in range(PREAMBLE_LENGTH)])
    weights = np.linalg.lstsq(rows, target, rcond=None)[0]
    return [(saturate(int(round(w.real * 4096)), 14), saturate(int(round(w.imag * 4096)), 14))
            for w in weights]


def default_mu_shift(level, loading=5):
    # step size that keeps mu times the tap-input power near 2^-loading
    power = 16 * int(level) ** 2
    shift = 0
    while (power >> (12 + shift)) > (1 << (12 - loading)) and shift < 15:
        shift += 1
    return shift


def selftest(seed, bursts):
    import numpy as np

    rng = np.random.default_rng(seed)
    failures = 0
    for index in range(bursts):
        mod = index % 2
        length = int(rng.integers(536, 641))
        level = float(2 ** rng.uniform(10, 13))
        samples, reference, _ = make_burst(rng, length, mod, level, snr_db=30.0)
        taps = least_squares_taps(samples)
        mu_shift = default_mu_shift(level)
        symbols, final_taps = equalize(samples, length, mod, mu_shift, taps)

        errors = 0
        squared = []
        for k, y in enumerate(symbols, start=PREAMBLE_LENGTH):
            if decide(y, mod) != reference[k]:
                errors += 1
            squared.append((y[0] - reference[k][0]) ** 2 + (y[1] - reference[k][1]) ** 2)
        head = float(np.mean(squared[:64]))
        tail = float(np.mean(squared[-64:]))
        diverged = tail > 4 * head + 2000 or max(max(abs(a), abs(b)) for a, b in final_taps) >= 8191
        status = "ok" if errors == 0 and not diverged else "FAIL"
        if status != "ok":
            failures += 1
        print(f"burst {index:2d} {'8PSK' if mod else 'QPSK'} N={length} level={level:7.0f} "
              f"mu_shift={mu_shift:2d} symbol errors={errors} mse head={head:8.1f} tail={tail:8.1f} {status}")
    print("selftest", "PASS" if failures == 0 else f"FAIL ({failures} bursts)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.equalizer")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=8)
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest(args.seed, args.bursts) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
