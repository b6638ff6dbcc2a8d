# ============================================================================
# discriminator.py : CORDIC phase, magnitude and soft frequency
# ============================================================================

import math
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
ITERATIONS = 12
PRESCALE = 2
ANGLE_BITS = 12
SOFT_SHIFT = 6
SOFT_LIMIT = 4
SQUELCH = 1024

# Arctangent of 2^-k in 2^-16 cycle units
ATAN_TABLE = [round(math.atan(2.0 ** -k) * 65536 / (2 * math.pi)) for k in range(ITERATIONS)]

# CORDIC growth, so that magnitude = floor(4 * CORDIC_GAIN * |v| / 2)
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * k)) for k in range(ITERATIONS))


@dataclass
class Disc:
    soft: int
    frequency: int
    angle: int
    magnitude: int


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Vectoring
# ----------------------------------------------------------------------------
def vector(i, q):
    """Angle in 2^-12 cycle units (0..4095) and magnitude (16 bits)."""
    if i < 0:
        x, y, z = (-i) << PRESCALE, (-q) << PRESCALE, 0x8000
    else:
        x, y, z = i << PRESCALE, q << PRESCALE, 0
    for k in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN_TABLE[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN_TABLE[k]
    z &= 0xFFFF
    angle = ((z + 8) >> 4) & 0xFFF
    magnitude = x >> 1
    return angle, magnitude


def soft_value(frequency, magnitude):
    # Noise alone has a uniform phase step, so weak samples carry no vote.
    if magnitude < SQUELCH:
        return 0
    return max(-SOFT_LIMIT, min(SOFT_LIMIT, (frequency + 32) >> SOFT_SHIFT))


# ----------------------------------------------------------------------------
# One channel
# ----------------------------------------------------------------------------
def process(kept):
    """kept: list of (i, q) of one channel from reset. Returns one Disc a
    kept sample. The previous angle starts at 0 after reset."""
    records = []
    previous = 0
    for i, q in kept:
        angle, magnitude = vector(int(i), int(q))
        frequency = signed(angle - previous, ANGLE_BITS)
        previous = angle
        records.append(Disc(soft_value(frequency, magnitude), frequency, angle, magnitude))
    return records
