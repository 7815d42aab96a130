"""Bit-accurate model of the preamble solver: CORDIC QR, back substitution and its schedule."""

import argparse
import functools
import math
import sys

# formats
WIDTH = 24            # rotation datapath, two's complement
FRACTION = 3          # sample code = sample << FRACTION
ITERATIONS = 16       # micro-rotations per CORDIC pass
TAPS = 8
COLUMNS = TAPS + 1    # eight taps and the right-hand side
ROWS = 32
W_FRACTION = 14       # internal tap estimate, 18 bits
W_BITS = 18
NUM_BITS = 44         # numerator accumulator, four 11-bit blocks
NUM_S_BITS = 21       # numerator after the exponent shift
RECIP_BITS = 17
TAP_BITS = 14

PRE_I = 0xB1C35E2D
PRE_Q = 0x6A9F0C74
PRE_LEVEL = 724

# rotation element: issue, 16 + 16 iterations, two scaling cycles
RF_READ_STAGE = 16    # cycle after issue in which the factor entry is read
LATENCY = 35          # issue to the cycle in which results can be used
DELAY_TAPS = 4        # preferred delay line behind each element

# gain correction by shift-and-add with fixed coefficients, as in "Design and Analysis of
# Efficient Reconfigurable Wavelet Filters", section IV
# 1/K ~ 2^-1 + 2^-3 - 2^-6 - 2^-9 on the factor, 1/K^2 ~ 2^-1 - 2^-3 - 2^-7 + 2^-9 on the output
SCALE_FACTOR = ((1, 3), (6, 9))
SCALE_OUTPUT = ((1, 9), (3, 7))

# elements with two iterations in each pipeline stage, or one
FOLDS = (1, 2)

# value ranges that keep the numerator inside its accumulator
FACTOR_LIMIT = 4600000                              # |r_ij|
RHS_LIMIT = 1 << 17                                 # |z_i|
TAP_LIMIT = math.isqrt(1 << (2 * W_BITS - 1)) + 1   # |w_j|, both components at -2^17
NUM_LIMIT = (RHS_LIMIT << W_FRACTION) + (TAPS - 1) * FACTOR_LIMIT * TAP_LIMIT
assert NUM_LIMIT < 1 << (NUM_BITS - 1)

# row loader and back substitution timing of the RTL
READ_WORDS = 34
BS_FLAG = 25
BS_TERM = 10
BS_DIVIDE = 18
BS_ROW_FIXED = 26


def wrap(value, bits=WIDTH):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def preamble(k):
    bit_i = (PRE_I >> k) & 1
    bit_q = (PRE_Q >> k) & 1
    return (-PRE_LEVEL if bit_i else PRE_LEVEL, -PRE_LEVEL if bit_q else PRE_LEVEL)


def shift_round(value, m):
    # the dropped half bit enters the adder as its carry
    if m == 0:
        return value
    return (value >> m) + ((value >> (m - 1)) & 1)


def scale(value, coefficient):
    plus, minus = coefficient
    first = wrap((value >> plus[0]) + shift_round(value, plus[1]))
    second = wrap((value >> minus[0]) + shift_round(value, minus[1]))
    return wrap(first - second)


def micro_rotate(u, v, m, direction):
    if direction:
        return wrap(u + shift_round(v, m)), wrap(v - shift_round(u, m))
    return wrap(u - shift_round(v, m)), wrap(v + shift_round(u, m))


def boundary(diag, x):
    """Vector x onto the real axis, then (diag, x') onto diag. Returns new diag and directions.

    An element in the left half-plane is vectored onto the negative real axis by inverting every
    decision, so no quarter or half turn is needed in front of the first pass.
    """
    flip = 1 if x[0] < 0 else 0
    directions = []
    u, v = x
    for m in range(ITERATIONS):
        d = (1 if v >= 0 else 0) ^ flip
        directions.append(d)
        u, v = micro_rotate(u, v, m, d)
    a, b = diag, u
    for m in range(ITERATIONS):
        d = 1 if b >= 0 else 0
        directions.append(d)
        a, b = micro_rotate(a, b, m, d)
    return scale(a, SCALE_FACTOR), directions


def internal(entry, x, directions):
    """Rotate the incoming element by the boundary's directions. Returns new entry and output."""
    u, v = x
    for m in range(ITERATIONS):
        u, v = micro_rotate(u, v, m, directions[m])
    ar, br = entry[0], u
    ai, bi = entry[1], v
    for m in range(ITERATIONS):
        d = directions[ITERATIONS + m]
        ar, br = micro_rotate(ar, br, m, d)
        ai, bi = micro_rotate(ai, bi, m, d)
    new_entry = (scale(ar, SCALE_FACTOR), scale(ai, SCALE_FACTOR))
    output = (scale(br, SCALE_OUTPUT), scale(bi, SCALE_OUTPUT))
    return new_entry, output


def sample(samples, n):
    if 0 <= n < len(samples):
        return samples[n]
    return (0, 0)


def row_vector(samples, k):
    row = []
    for j in range(TAPS):
        i, q = sample(samples, 2 * k + 5 - j)
        row.append((i << FRACTION, q << FRACTION))
    p = preamble(k)
    row.append((p[0] << FRACTION, p[1] << FRACTION))
    return row


def triangularize(samples):
    """Returns diag[i] (real codes) and entry[(i, j)] for j > i (complex codes, j = 8 is the right-hand side)."""
    diag = [0] * TAPS
    entry = {(i, j): (0, 0) for i in range(TAPS) for j in range(i + 1, COLUMNS)}
    for k in range(ROWS):
        row = row_vector(samples, k)
        for i in range(TAPS):
            diag[i], directions = boundary(diag[i], row[i])
            for j in range(i + 1, COLUMNS):
                entry[(i, j)], row[j] = internal(entry[(i, j)], row[j], directions)
    return diag, entry


def msb(value):
    return value.bit_length() - 1


def reciprocal(diag):
    exponent = msb(diag)
    return ((1 << (exponent + RECIP_BITS)) - 1) // diag, exponent


def ill_conditioned(diag, cond_fraction, cond_min):
    low = min(diag)
    high = max(diag)
    return low == 0 or low < cond_min or low * 65536 < cond_fraction * high


def within(value, limit):
    return value[0] * value[0] + value[1] * value[1] <= limit * limit


def back_substitute(diag, entry, numerators=None):
    """Taps at 14 fractional bits. Each numerator is appended to numerators when one is given."""
    w = [(0, 0)] * TAPS
    for i in reversed(range(TAPS)):
        z = entry[(i, TAPS)]
        assert within(z, RHS_LIMIT), "right-hand side %d is %s, beyond %d" % (i, z, RHS_LIMIT)
        num_r = z[0] << W_FRACTION
        num_i = z[1] << W_FRACTION
        for j in range(i + 1, TAPS):
            r = entry[(i, j)]
            assert within(r, FACTOR_LIMIT), "factor entry (%d, %d) is %s, beyond %d" % (i, j, r, FACTOR_LIMIT)
            num_r -= r[0] * w[j][0] - r[1] * w[j][1]
            num_i -= r[0] * w[j][1] + r[1] * w[j][0]

        # the RTL accumulator wraps without a trace, so a numerator outside it must never occur
        for value in (num_r, num_i):
            assert -(1 << (NUM_BITS - 1)) <= value < 1 << (NUM_BITS - 1), \
                "numerator %d of tap %d does not fit the %d-bit accumulator" % (value, i, NUM_BITS)
            assert abs(value) <= NUM_LIMIT, "numerator %d of tap %d is beyond the bound %d" % (value, i, NUM_LIMIT)
        if numerators is not None:
            numerators.append((num_r, num_i))

        recip, exponent = reciprocal(diag[i])
        s_r = saturate(num_r >> exponent, NUM_S_BITS)
        s_i = saturate(num_i >> exponent, NUM_S_BITS)
        w[i] = (saturate((s_r * recip) >> RECIP_BITS, W_BITS),
                saturate((s_i * recip) >> RECIP_BITS, W_BITS))
    return w


def tap_code(value):
    return saturate((value + (1 << (W_FRACTION - 13))) >> (W_FRACTION - 12), TAP_BITS)


def solve_detail(samples, cond_fraction, cond_min):
    diag, entry = triangularize(samples)
    flag = ill_conditioned(diag, cond_fraction, cond_min)
    if flag:
        taps = [(0, 0)] * TAPS
    else:
        w = back_substitute(diag, entry)
        taps = [(tap_code(a), tap_code(b)) for a, b in w]
    return taps, flag, diag, entry


def solve(samples, cond_fraction, cond_min):
    """samples: x[0..67] as (i, q) ints. Returns (taps, flag), taps as 8 (i, q) 14-bit codes."""
    taps, flag, _, _ = solve_detail(samples, cond_fraction, cond_min)
    return taps, flag


# schedule

def operations():
    ops = []
    for i in range(TAPS):
        for j in range(i, COLUMNS):
            ops.append((i, j))
    return ops


def entry_index(i, j):
    return sum(COLUMNS - r for r in range(i)) + (j - i)


def modulo_schedule(num_rot, period, max_wait, fold=1):
    """Modulo schedule by depth-first search, earliest slots first.

    Returns {op: (offset, element)} in which no value waits more than max_wait cycles between
    triangle rows, or None. Factor entry n belongs to element n mod num_rot, so every element
    reads and writes its own entries. A folded element runs two iterations in each stage, so
    it takes operations in even cycles only.
    """
    order = operations()
    busy = set()
    place = {}

    def candidates(i, j):
        if j == i:
            earliest = 0 if i == 0 else place[(i - 1, i)][0] + LATENCY
            latest = earliest + period - 1
        else:
            # after its boundary operation, and before the next row's boundary operation
            earliest = place[(i, i)][0] + 1
            latest = place[(i, i)][0] + period
        if i == 0:
            latest = min(latest, period - 1)
        else:
            earliest = max(earliest, place[(i - 1, j)][0] + LATENCY)
            latest = min(latest, place[(i - 1, j)][0] + LATENCY + max_wait)
        e = entry_index(i, j) % num_rot
        for t in range(earliest, latest + 1):
            if t % fold == 0 and (t % period, e) not in busy:
                yield t, e

    budget = [20000]

    def visit(n):
        if n == len(order):
            return True
        budget[0] -= 1
        if budget[0] < 0:
            return False
        op = order[n]
        for t, e in candidates(*op):
            busy.add((t % period, e))
            place[op] = (t, e)
            if visit(n + 1):
                return True
            busy.discard((t % period, e))
            del place[op]
        return False

    if visit(0):
        return dict(place)
    return None


@functools.lru_cache(maxsize=None)
def best_schedule(num_rot, fold=1):
    """Shortest period whose delay line has at most DELAY_TAPS taps, else the shortest delay line."""
    # the next row reads a factor entry RF_READ_STAGE cycles after issue
    shortest = max(LATENCY - RF_READ_STAGE, -(-len(operations()) * fold // num_rot))
    shortest += shortest % fold
    best = None
    for period in range(shortest, shortest + 4 * fold + 1, fold):
        for max_wait in range(period):
            place = modulo_schedule(num_rot, period, max_wait, fold)
            if place is not None:
                if max_wait // fold < DELAY_TAPS:
                    return period, place
                if best is None or max_wait // fold < best[0]:
                    best = (max_wait // fold, period, place)
                break
    return best[1], best[2]


def schedule(num_rot, fold=2, words_ready=None, phase=0, cond_flag=False):
    """Period, table and cycle counts of the solver for num_rot rotation elements.

    words_ready[w] is the first cycle (start pulse = cycle 0) in which words_written > w.
    By default sample n is accepted at cycle 4n and its word is written within the next frame.
    """
    period, place = best_schedule(num_rot, fold)
    last = max(t for t, _ in place.values())
    depth = last // period + 1
    waits = {}
    for (i, j), (t, e) in place.items():
        if i > 0:
            waits[(i, j)] = t - place[(i - 1, j)][0] - LATENCY
    # a folded element holds its output for two cycles, so its delay line moves every other cycle
    taps = {op: wait // fold for op, wait in waits.items()}
    delay = max(taps.values()) + 1
    live = [0] * period
    for (i, j), wait in waits.items():
        start = place[(i - 1, j)][0] + LATENCY
        for t in range(start, start + wait + 1):
            live[t % period] += 1
    if words_ready is None:
        words_ready = [8 * w + 12 for w in range(READ_WORDS)]
    timing = solve_timing(num_rot, period, last, words_ready, phase, cond_flag)
    return {
        "num_rot": num_rot, "fold": fold, "period": period, "latency": LATENCY, "place": place,
        "depth": depth, "last": last, "delay": delay, "taps": taps, "waits": waits,
        "live_max": max(live), "live_mean": sum(live) / period, **timing,
    }


def backsub_cycles(flag):
    total = BS_FLAG
    if flag:
        return total
    for i in reversed(range(TAPS)):
        total += max(BS_DIVIDE, BS_TERM * (TAPS - 1 - i)) + BS_ROW_FIXED
    return total


def solve_timing(num_rot, period, last, words_ready, phase, cond_flag):
    """Cycle-level replay of the row loader and the period sequencer (start pulse in cycle 0)."""
    next_word = 0
    pending = None
    staging = False
    loaded = 0
    rows = []
    t = 1
    while len(rows) < ROWS:
        consume = False
        if staging:
            if loaded < 2:
                consume = True
            elif (t - 1) % period == period - 1:
                consume = True
                rows.append(t + 1)
        request = ((phase + t) % 8 in (3, 5) and pending is None and not staging
                   and next_word < READ_WORDS and t >= words_ready[next_word])
        if consume:
            staging = False
            loaded += 1
        if pending is not None and t == pending + 5:
            staging = True
            pending = None
        if request:
            pending = t
            next_word += 1
        t += 1
    qr_end = rows[-1] + last + LATENCY
    bs = backsub_cycles(cond_flag)
    return {"first_row": rows[0], "last_row": rows[-1], "qr_end": qr_end,
            "backsub": bs, "result": qr_end + bs}


def write_schedule_verilog(path, command):
    """Writes the static schedule tables of both element counts."""
    lines = []
    lines.append("// generated by %s, do not edit" % command)
    lines.append("module beq_qr_schedule #(")
    lines.append("  parameter NUM_ROT = 2,")
    lines.append("  parameter FOLD = 2")
    lines.append(") (")
    lines.append("  input  wire [5:0]          slot_i,")
    lines.append("  output reg  [NUM_ROT-1:0]  valid_o,")
    lines.append("  output reg  [NUM_ROT*3-1:0] row_o,")
    lines.append("  output reg  [NUM_ROT*4-1:0] column_o,")
    lines.append("  output reg  [NUM_ROT*4-1:0] depth_o,")
    lines.append("  output reg  [NUM_ROT*2-1:0] source_o,")
    lines.append("  output reg  [NUM_ROT*4-1:0] tap_o,")
    lines.append("  output wire [5:0]          period_last_o,")
    lines.append("  output wire [9:0]          drain_o")
    lines.append(");")
    lines.append("")
    for fold in FOLDS:
        for n in (2, 3):
            lines.extend(schedule_case(n, fold))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def schedule_case(num_rot, fold):
    s = schedule(num_rot, fold)
    period = s["period"]
    place = s["place"]
    out = []
    out.append("  generate")
    out.append("    if (NUM_ROT == %d && FOLD == %d) begin : g_rot%d_fold%d" % (num_rot, fold, num_rot, fold))
    out.append("      // period %d, last issue %d cycles after the row starts, delay line %d"
               % (period, s["last"], s["delay"]))
    out.append("      assign period_last_o = 6'd%d;" % (period - 1))
    out.append("      assign drain_o = 10'd%d;" % (s["last"] + LATENCY))
    out.append("      always @(*) begin")
    out.append("        valid_o = {NUM_ROT{1'b0}};")
    out.append("        row_o = {NUM_ROT*3{1'b0}};")
    out.append("        column_o = {NUM_ROT*4{1'b0}};")
    out.append("        depth_o = {NUM_ROT*4{1'b0}};")
    out.append("        source_o = {NUM_ROT*2{1'b0}};")
    out.append("        tap_o = {NUM_ROT*4{1'b0}};")
    out.append("        case (slot_i)")
    by_slot = {}
    for (i, j), (t, e) in place.items():
        by_slot.setdefault(t % period, []).append((e, i, j, t // period))
    for slot in range(period):
        entries = sorted(by_slot.get(slot, []))
        if not entries:
            continue
        out.append("          6'd%d: begin" % slot)
        for e, i, j, depth in entries:
            if i == 0:
                source, tap = 0, 0
            else:
                source = place[(i - 1, j)][1]
                tap = s["taps"][(i, j)]
            out.append("            valid_o[%d] = 1'b1;" % e)
            out.append("            row_o[%d +: 3] = 3'd%d;" % (3 * e, i))
            out.append("            column_o[%d +: 4] = 4'd%d;" % (4 * e, j))
            out.append("            depth_o[%d +: 4] = 4'd%d;" % (4 * e, depth))
            out.append("            source_o[%d +: 2] = 2'd%d;" % (2 * e, source))
            out.append("            tap_o[%d +: 4] = 4'd%d;" % (4 * e, tap))
        out.append("          end")
    out.append("          default: begin")
    out.append("          end")
    out.append("        endcase")
    out.append("      end")
    out.append("    end")
    out.append("  endgenerate")
    out.append("")
    return out


# checks

def random_case(rng, level, noise=0.0, channel=None):
    import numpy as np
    if channel is None:
        channel = (rng.normal(size=TAPS) + 1j * rng.normal(size=TAPS)) / 4
        channel[2] += 1.0
    symbols = []
    for k in range(ROWS + 8):
        if k < ROWS:
            p = preamble(k)
        else:
            p = (PRE_LEVEL * rng.choice([-1, 1]), PRE_LEVEL * rng.choice([-1, 1]))
        symbols.append(complex(*p) / PRE_LEVEL / np.sqrt(2))
    up = np.zeros(2 * len(symbols), dtype=complex)
    up[0::2] = symbols
    received = np.convolve(up, channel)[:2 * len(symbols)]
    rms = np.sqrt(np.mean(np.abs(received[:68]) ** 2) / 2)
    received = received / rms * level
    received += noise * level * (rng.normal(size=received.size) + 1j * rng.normal(size=received.size))
    samples = []
    for value in received[:68]:
        samples.append((int(max(-32768, min(32767, round(value.real)))),
                        int(max(-32768, min(32767, round(value.imag))))))
    return samples


def least_squares(samples):
    import numpy as np
    a = np.array([[complex(*sample(samples, 2 * k + 5 - j)) for j in range(TAPS)] for k in range(ROWS)])
    d = np.array([complex(*preamble(k)) for k in range(ROWS)])
    w, *_ = np.linalg.lstsq(a, d, rcond=None)
    return w, a, d


def full_scale_case():
    """Every sample near the most negative code, offset by at most four codes.

    The columns of the rows are then nearly equal, so the factor entries of row 0 come close
    to K 2^21, the largest that full-scale samples allow, and the small diagonal below them
    drives the taps into saturation.
    """
    return [(-32768 + 2 * n * n % 5, -32768 + n ** 3 % 5) for n in range(68)]


def check_full_scale():
    """Back substitution of the full-scale case with the flag off, against the accumulator."""
    gain = math.prod(math.sqrt(1 + 4.0 ** -m) for m in range(ITERATIONS))
    diag, entry = triangularize(full_scale_case())
    largest_entry = max([abs(value) for value in diag] + [math.hypot(*value) for value in entry.values()])
    numerators = []
    try:
        if ill_conditioned(diag, 0, 0):
            raise AssertionError("the full-scale case is flagged even with both limits at zero")
        back_substitute(diag, entry, numerators)
    except AssertionError as error:
        print("full-scale preamble: %s" % error)
        return False
    largest = max(abs(value) for pair in numerators for value in pair)
    print("full-scale preamble: largest factor entry %d (%.3f K 2^21, limit %d), largest numerator "
          "2^%.2f (bound 2^%.2f, accumulator 2^%d)"
          % (largest_entry, largest_entry / (gain * 2 ** 21), FACTOR_LIMIT, math.log2(largest),
             math.log2(NUM_LIMIT), NUM_BITS - 1))
    # the case is only a worst case while it reaches the largest entries
    if largest_entry < 0.99 * gain * 2 ** 21:
        print("full-scale preamble: the factor entries stay below K 2^21")
        return False
    return True


def weak_case(rng):
    samples = []
    for _ in range(68):
        if rng.random() < 0.1:
            samples.append((int(rng.choice([-1, 1])), int(rng.choice([-1, 1]))))
        else:
            samples.append((0, 0))
    return samples


def selftest():
    import numpy as np
    rng = np.random.default_rng(7)
    failures = 0
    worst_excess = 0.0
    worst_tap = 0.0

    def rms(values):
        return float(np.sqrt(np.mean(np.abs(values) ** 2)))

    for case in range(40):
        level = 2 ** rng.uniform(10, 13)
        noise = 0.0 if case < 20 else 0.03
        samples = random_case(rng, level, noise)
        # noise-free T/2 rows are nearly singular, so the flag is disabled for them
        cond_fraction, cond_min = (0, 1) if noise == 0.0 else (0x0400, 64)
        taps, flag = solve(samples, cond_fraction, cond_min)
        w_ls, a, d = least_squares(samples)
        w_hw = np.array([complex(*t) for t in taps]) / 4096
        w_rounded = np.round(w_ls * 4096) / 4096
        excess = rms(a @ w_hw - d) - rms(a @ w_rounded - d)
        tap_error = float(np.max(np.abs(w_hw - w_ls))) * 4096 if noise else 0.0
        worst_excess = max(worst_excess, excess)
        worst_tap = max(worst_tap, tap_error)
        if flag or excess > 2.0:
            failures += 1
            print("case %d level %.0f flag %d excess %.2f tap error %.2f" % (case, level, flag, excess, tap_error))
    print("equalized preamble: residual at most %.2f LSB above rounded least squares" % worst_excess)
    print("noisy preambles: largest tap difference to least squares %.2f LSB" % worst_tap)
    taps, flag = solve([(0, 0)] * 68, 0x0400, 64)
    if not flag or taps != [(0, 0)] * TAPS:
        failures += 1
        print("all-zero preamble not flagged")
    taps, flag = solve([(0, 0)] * 68, 0, 0)
    if not flag:
        failures += 1
        print("all-zero preamble not flagged with both limits at zero")
    taps, flag = solve(weak_case(rng), 0x0400, 64)
    if not flag or taps != [(0, 0)] * TAPS:
        failures += 1
        print("very weak preamble not flagged")
    if not check_full_scale():
        failures += 1
    for fold in FOLDS:
        for num_rot in (2, 3):
            s = schedule(num_rot, fold)
            if s["result"] > 4288:
                failures += 1
                print("solve too long at NUM_ROT=%d FOLD=%d" % (num_rot, fold))
    print("SELFTEST %s" % ("PASS" if failures == 0 else "FAIL"))
    return failures == 0


def report():
    for fold in FOLDS:
        for num_rot in (2, 3):
            s = schedule(num_rot, fold)
            print("NUM_ROT=%d FOLD=%d: period %d, latency %d, first row %d, last row %d, qr end %d, "
                  "back substitution %d, solve %d cycles"
                  % (num_rot, fold, s["period"], s["latency"], s["first_row"], s["last_row"], s["qr_end"],
                     s["backsub"], s["result"]))
            print("  last issue offset %d, longest wait %d, delay line %d, live values max %d mean %.1f"
                  % (s["last"], max(s["waits"].values()), s["delay"], s["live_max"], s["live_mean"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--write-schedule", metavar="FILE")
    args = parser.parse_args()
    ok = True
    if args.write_schedule:
        write_schedule_verilog(args.write_schedule, "python3 -m model.qr --write-schedule " + args.write_schedule)
    if args.report:
        report()
    if args.selftest:
        ok = selftest()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
