# ============================================================================
# sync.py : access-code search, header decode and guard estimates
# ============================================================================

from dataclasses import dataclass

from .discriminator import CORDIC_GAIN

# ----------------------------------------------------------------------------
# Timing rules, in kept samples after the correlation peak
# ----------------------------------------------------------------------------
HISTORY_SYMBOLS = 64
FILL_LIMIT = 255
PEAK_SPAN = 3
HEADER_LAST = 64
WINDOW_REFERENCE = 73
WINDOW_FIRST = 74
WINDOW_LAST = 89
WINDOW_MIDDLE = 81
DECISION_AGE = 100
START_FROM_PEAK = 65
BUSY_AFTER_DECISION = 128

GUARD_LEVEL = 1619
GAIN_NUMERATOR = round(GUARD_LEVEL * 4096 * 32 * CORDIC_GAIN)

SEARCH, PEAK, HEADER, GUARD, WAIT, BUSY = range(6)


@dataclass
class Header:
    n: int
    length: int
    flags: int
    reject: int


@dataclass
class Decision:
    n: int
    n_start: int
    start_word: int
    start_offset: int
    fraction: int
    frequency: int
    phase: int
    gain: int
    length: int


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Shared divider
# ----------------------------------------------------------------------------
def divide(numerator, denominator):
    """Unsigned quotient limited to 16 bits, as the sequential divider."""
    if (numerator >> 16) >= denominator:
        return 0xFFFF
    return numerator // denominator


def timing_step(left, best, right):
    """Peak offset in 1/16 kept sample, -8..8, by parabolic interpolation."""
    difference = right - left
    curvature = 2 * best - left - right
    if curvature <= 0:
        steps = 8 if difference != 0 else 0
    else:
        steps = min(8, divide(16 * abs(difference) + curvature, 2 * curvature))
    return -steps if difference < 0 else steps


def decide(n, peak, left, best, right, reference, half_sum, phase_sum, magnitude_sum, length):
    step = timing_step(left, best, right)
    position = 8 + step
    carry = position >> 4
    fraction = position & 15
    n0 = peak + START_FROM_PEAK + carry
    n_start = 2 * ((n0 - 1) // 2)
    offset = n0 - n_start

    # Mean phase of the second half less that of the first, over 8 samples
    frequency = signed((half_sum + 2) >> 2, 16)

    # Phase at n_start from the window mean at peak + 81.5
    slope = 2 * (n_start - peak) - (WINDOW_FIRST + WINDOW_LAST)
    correction = (frequency * slope + 1) >> 1
    phase = wrap((reference << 4) + phase_sum + correction, 16)

    gain = divide(GAIN_NUMERATOR + (magnitude_sum >> 1), magnitude_sum)
    return Decision(n, n_start, (n_start // 2) % 96, offset, fraction,
                    wrap(frequency, 16), phase, gain, length)


# ----------------------------------------------------------------------------
# One channel
# ----------------------------------------------------------------------------
def correlate(history, code):
    total = 0
    for k, soft in enumerate(history):
        total += soft if (code >> k) & 1 else -soft
    return total


def process(disc, code, threshold):
    """disc: Disc records of one enabled channel from reset. Returns Header
    and Decision events in order, each with the kept sample n at which it
    is made."""
    events = []
    history = [[] for _ in range(4)]
    state = SEARCH
    fill = 0
    age = 0
    previous = 0
    best = left = right = 0
    peak_offset = 0
    header = 0
    length = 0
    reference = half_sum = phase_sum = magnitude_sum = 0
    peak = 0

    for n, record in enumerate(disc):
        refill = False
        word = history[n % 4]
        word.append(record.soft)
        del word[:-HISTORY_SYMBOLS]
        correlation = correlate(word, code)
        valid = fill == FILL_LIMIT

        if state == SEARCH:
            if valid and correlation >= threshold:
                state = PEAK
                age = 0
                best = correlation
                left = previous
                peak_offset = 0
        elif state == PEAK:
            age += 1
            if age <= PEAK_SPAN and correlation > best:
                left = previous
                best = correlation
                peak_offset = age
            elif age == peak_offset + 1:
                right = correlation
            if age == PEAK_SPAN + 1:
                state = HEADER
                peak = n - PEAK_SPAN - 1 + peak_offset
                age = PEAK_SPAN + 1 - peak_offset
        elif state in (HEADER, GUARD):
            age += 1
        elif state in (WAIT, BUSY):
            age -= 1

        if state == HEADER and age % 4 == 0:
            header = (header >> 1) | ((record.soft >= 0) << 15)
            if age == HEADER_LAST:
                length = header & 0x3FF
                flags = header >> 10
                events.append(Header(n, length, flags, int(length == 0)))
                state = SEARCH if length == 0 else GUARD
        elif state == GUARD:
            if age == WINDOW_REFERENCE:
                reference = record.angle
                half_sum = phase_sum = magnitude_sum = 0
            elif WINDOW_FIRST <= age <= WINDOW_LAST:
                # Angle against the reference sample, valid while the carrier
                # turns by less than half a cycle over the window
                cumulative = signed(record.angle - reference, 12)
                phase_sum = wrap(phase_sum + cumulative, 16)
                if age <= WINDOW_MIDDLE:
                    half_sum = wrap(half_sum - cumulative, 18)
                else:
                    half_sum = wrap(half_sum + cumulative, 18)
                magnitude_sum = magnitude_sum + record.magnitude
            elif age == DECISION_AGE:
                events.append(decide(n, peak, left, best, right, reference, half_sum,
                                     phase_sum, magnitude_sum, length))
                state = WAIT
                age = 4 * length + BUSY_AFTER_DECISION
        elif state in (WAIT, BUSY) and age == 0:
            state = SEARCH
            refill = True
        elif state == WAIT:
            state = BUSY

        # Fresh window after a packet
        previous = correlation
        fill = 0 if refill else min(fill + 1, FILL_LIMIT)
    return events
