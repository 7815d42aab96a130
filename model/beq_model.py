from dataclasses import dataclass, field

from model.qr import solve
from model.equalizer import equalize

ID_VALUE = 0x42455101

ADDR_ID = 0x000
ADDR_COND_FRACTION = 0x001
ADDR_COND_MIN = 0x002
ADDR_STATUS = 0x003
ADDR_BURST_COUNT = 0x004
ADDR_ERROR_COUNT = 0x005
ADDR_FLAG_COUNT = 0x006
ADDR_LATENCY_MAX = 0x007
ADDR_SOLVE_MAX = 0x008
ADDR_SOLVE_LAST = 0x009
ADDR_TAP_VALID = 0x010
ADDR_TIME_PLAN = 0x400
ADDR_TAP = 0x800

COND_FRACTION_RESET = 0x0400
COND_MIN_RESET = 64

NUM_CARRIERS = 128
NUM_TAPS = 8
PREAMBLE_SYMBOLS = 32
SOLVE_SAMPLES = 68
MIN_LENGTH = 536
MAX_LENGTH = 640
UNIT_TAPS = [(0, 0)] * 5 + [(4096, 0)] + [(0, 0)] * 2


def time_plan_entry(enable, mod, mu_shift, min_length=MIN_LENGTH, max_length=MAX_LENGTH, spare=0):
    return ((enable & 1) | (mod & 1) << 1 | (mu_shift & 15) << 2 | (min_length & 1023) << 6
            | (max_length & 1023) << 16 | (spare & 63) << 26)


def tap_register(tap):
    tap_i, tap_q = tap
    return ((tap_i & 0xFFFF) << 16) | (tap_q & 0xFFFF)


def pack_taps(taps):
    value = 0
    for t, (tap_i, tap_q) in enumerate(taps):
        value |= (((tap_i & 0x3FFF) << 14) | (tap_q & 0x3FFF)) << (28 * t)
    return value


@dataclass
class BurstResult:
    carrier: int
    length: int
    mod: int
    outcome: str
    started: bool = False
    flagged: bool = False
    tap_source: str = ''
    start_taps: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    final_taps: list = field(default_factory=list)


class BeqModel:

    def __init__(self):
        self.time_plan = [None] * NUM_CARRIERS
        self.stored_taps = [None] * NUM_CARRIERS
        self.reset_clk()

    def reset_clk(self):
        # the store keeps its contents, everything else in the clk domain restarts
        self.tap_valid = [False] * NUM_CARRIERS
        self.last_equalized = None
        self.cond_fraction = COND_FRACTION_RESET
        self.cond_min = COND_MIN_RESET
        self.burst_count = 0
        self.error_length = 0
        self.error_disabled = 0
        self.error_mod = 0
        self.error_truncated = 0
        self.flag_count = 0

    # register port

    def write_register(self, addr, value):
        value &= 0xFFFFFFFF
        if addr == ADDR_COND_FRACTION:
            self.cond_fraction = value & 0xFFFF
        elif addr == ADDR_COND_MIN:
            self.cond_min = value & 0x3FFFFF
        elif ADDR_TIME_PLAN <= addr < ADDR_TIME_PLAN + NUM_CARRIERS:
            self.time_plan[addr - ADDR_TIME_PLAN] = value

    def read_register(self, addr):
        """Value read at addr, or None where it depends on timing (STATUS and the monitors)."""
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_COND_FRACTION:
            return self.cond_fraction
        if addr == ADDR_COND_MIN:
            return self.cond_min
        if addr == ADDR_BURST_COUNT:
            return self.burst_count & 0xFFFFFFFF
        if addr == ADDR_ERROR_COUNT:
            return (self.error_length | self.error_disabled << 8 | self.error_mod << 16
                    | self.error_truncated << 24)
        if addr == ADDR_FLAG_COUNT:
            return self.flag_count & 0xFFFFFFFF
        if addr in (ADDR_STATUS, ADDR_LATENCY_MAX, ADDR_SOLVE_MAX, ADDR_SOLVE_LAST):
            return None
        if ADDR_TAP_VALID <= addr < ADDR_TAP_VALID + 4:
            word = addr - ADDR_TAP_VALID
            return sum(1 << b for b in range(32) if self.tap_valid[32 * word + b])
        if ADDR_TIME_PLAN <= addr < ADDR_TIME_PLAN + NUM_CARRIERS:
            return self.time_plan[addr - ADDR_TIME_PLAN]
        if ADDR_TAP <= addr < ADDR_TAP + NUM_CARRIERS * NUM_TAPS:
            carrier, tap = divmod(addr - ADDR_TAP, NUM_TAPS)
            taps = self.stored_taps[carrier]
            return None if taps is None else tap_register(taps[tap])
        return 0

    # bursts

    def check_descriptor(self, carrier, length, mod):
        entry = self.time_plan[carrier]
        if not MIN_LENGTH <= length <= MAX_LENGTH:
            return 'length'
        if entry is None:
            raise ValueError(f'carrier {carrier} has no time-plan entry')
        if not (entry >> 6) & 1023 <= length <= (entry >> 16) & 1023:
            return 'length'
        if not entry & 1:
            return 'disabled'
        if (entry >> 1) & 1 != mod:
            return 'mod'
        return 'good'

    def burst(self, carrier, length, mod, samples, cut=None, started=False):
        """One burst in arrival order, with the (i, q) samples that were sent.

        cut is the number of samples accepted before the burst_sob that truncated the burst, and
        started tells whether its equalization had begun by then.
        """
        outcome = self.check_descriptor(carrier, length, mod)
        result = BurstResult(carrier, length, mod, outcome)
        if outcome == 'length':
            self.error_length = min(self.error_length + 1, 255)
            return result
        if outcome == 'disabled':
            self.error_disabled = min(self.error_disabled + 1, 255)
            return result
        if outcome == 'mod':
            self.error_mod = min(self.error_mod + 1, 255)
            return result
        self.burst_count += 1
        truncated = cut is not None and cut < 2 * length
        if truncated:
            self.error_truncated = min(self.error_truncated + 1, 255)
            result.outcome = 'truncated'
            if not started:
                return result
            received = list(samples[:cut]) + [(0, 0)] * (2 * length - cut)
        else:
            received = list(samples[:2 * length])
            if len(received) != 2 * length:
                raise ValueError('a complete burst carries 2N samples')
        result.started = True

        mu_shift = (self.time_plan[carrier] >> 2) & 15
        taps, flagged = solve(received[:SOLVE_SAMPLES], self.cond_fraction, self.cond_min)
        result.flagged = flagged
        if not flagged:
            result.tap_source = 'solved'
        elif self.last_equalized is not None and self.last_equalized[0] == carrier:
            result.tap_source = 'direct'
            taps = self.last_equalized[1]
        elif self.tap_valid[carrier]:
            result.tap_source = 'stored'
            taps = self.stored_taps[carrier]
        else:
            result.tap_source = 'unit'
            taps = UNIT_TAPS
        if flagged:
            self.flag_count += 1
        result.start_taps = list(taps)

        symbols, final_taps = equalize(received, length, mod, mu_shift, list(taps))
        result.symbols = list(symbols)
        result.final_taps = list(final_taps)

        # a late truncation runs to its length but leaves the store and the direct path alone
        if truncated:
            return result
        self.stored_taps[carrier] = list(final_taps)
        self.tap_valid[carrier] = True
        self.last_equalized = (carrier, list(final_taps))
        return result
