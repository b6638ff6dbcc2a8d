#!/usr/bin/env python3
# ============================================================================
# sync_silence_test.py : no detection in silence after a packet
# ============================================================================

import sys

import numpy as np

import sync_stream
from sync_stream import ROOT, ch

CHANNEL = 8
LENGTH = 40
FLAGS = 38
TAIL_SYMBOLS = 128

# Seed 5822 is the first of the draws 0 to 20,399 whose payload tail, with
# the silence that follows, reached SYNC 160 under a soft value limited to
# -8 to 7 and a fill counter cleared only at reset.
SEED = 5822


def main():
    rng = np.random.default_rng(SEED)
    code = ch.random_code(rng)
    payload = ch.random_payload(rng, LENGTH)
    setup = sync_stream.clean_channel(CHANNEL, code, LENGTH, FLAGS, payload, TAIL_SYMBOLS)
    kept = sync_stream.kept_stream(setup)
    codes = [code if c == CHANNEL else 0 for c in range(sync_stream.CHANNELS)]
    folder = ROOT / "build" / "unit" / "sync_silence"
    sync_stream.write_files(folder, CHANNEL, kept, codes)
    return sync_stream.check("SYNC SILENCE", folder, CHANNEL, kept, codes, [(LENGTH, FLAGS, 0)], [LENGTH])


if __name__ == "__main__":
    sys.exit(main())
