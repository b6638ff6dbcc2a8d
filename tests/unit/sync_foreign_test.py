#!/usr/bin/env python3
# ============================================================================
# sync_foreign_test.py : no detection in a packet of another device
# ============================================================================

import sys

import numpy as np

import sync_stream
from sync_stream import ROOT, ch

CHANNEL = 13
LENGTH = 172
TAIL_SYMBOLS = 16

# Seed 258 is the first of the draws 0 to 1,999 whose QAM part correlated
# with the channel's own code to SYNC 160 or more under a soft value
# limited to -8 to 7.
SEED = 258


def main():
    rng = np.random.default_rng(SEED)
    code = ch.random_code(rng)
    other = ch.random_code(rng)
    payload = ch.random_payload(rng, LENGTH)
    flags = int(rng.integers(0, 64))
    setup = sync_stream.clean_channel(CHANNEL, other, LENGTH, flags, payload, TAIL_SYMBOLS)
    kept = sync_stream.kept_stream(setup)
    codes = [code if c == CHANNEL else 0 for c in range(sync_stream.CHANNELS)]
    folder = ROOT / "build" / "unit" / "sync_foreign"
    sync_stream.write_files(folder, CHANNEL, kept, codes)
    return sync_stream.check("SYNC FOREIGN", folder, CHANNEL, kept, codes, [], [])


if __name__ == "__main__":
    sys.exit(main())
