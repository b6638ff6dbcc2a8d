#!/usr/bin/env python3
# ============================================================================
# sync_refill_test.py : no detection before the window is refilled
# ============================================================================

import sys

import numpy as np

import sync_stream
from sync_stream import ROOT, ch

CHANNEL = 4
SEED = 1
LEVEL = 1500.0

# The first packet holds the channel until about symbol 245. A packet with
# the same code at four times the level starts at symbol 186, over the
# payload of the first, so its sync word ends about 13 symbols after the
# channel returns to SEARCH, before the fill counter reaches 255 again. The
# third packet comes after the second has ended and must be found.
FIRST_START = 16
SECOND_START = 186
THIRD_START = 360


def main():
    rng = np.random.default_rng(SEED)
    code = ch.random_code(rng)
    first = ch.Packet(FIRST_START, 100, 21, ch.random_payload(rng, 100))
    third = ch.Packet(THIRD_START, 8, 42, ch.random_payload(rng, 8))
    second = ch.Packet(SECOND_START, 8, 9, ch.random_payload(rng, 8))
    symbols = THIRD_START + third.symbols() + 32
    setup = ch.Channel(channel=CHANNEL, code=code, packets=[first, third], symbols=symbols,
                       amplitude=LEVEL, snr_db=200.0, isi={0: 1.0}, seed=1)
    setup.collision = ch.Channel(channel=CHANNEL, code=code, packets=[second], symbols=symbols,
                                 amplitude=4.0 * LEVEL, snr_db=200.0, isi={0: 1.0}, seed=2)
    kept = sync_stream.kept_stream(setup)
    codes = [code if c == CHANNEL else 0 for c in range(sync_stream.CHANNELS)]
    folder = ROOT / "build" / "unit" / "sync_refill"
    sync_stream.write_files(folder, CHANNEL, kept, codes)
    return sync_stream.check("SYNC REFILL", folder, CHANNEL, kept, codes, [(100, 21, 0), (8, 42, 0)], [100, 8])


if __name__ == "__main__":
    sys.exit(main())
