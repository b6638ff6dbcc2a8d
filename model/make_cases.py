#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the testbench cases under tests/cases
# ============================================================================

import argparse
import pathlib
import sys
import tempfile

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from demod_model import channel as ch  # noqa: E402
from demod_model import discriminator  # noqa: E402
from demod_model import sync  # noqa: E402
from demod_model import top  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHANNELS = 16
TAIL_SYMBOLS = 24

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REG_ID = 0x000
REG_CONTROL = 0x004
REG_SYNC = 0x008
REG_EQUALIZER = 0x00C
REG_TRACKING = 0x010
REG_OVERFLOW = 0x014
REG_PACKETS = 0x018
REG_STATUS = 0x01C
REG_ACCESS_CODE = 0x100
BLOCK_ID = 0xB07E0D03


# ----------------------------------------------------------------------------
# Channel conditions
# ----------------------------------------------------------------------------
def mild_isi(rng):
    echo = rng.uniform(0.05, 0.2) * np.exp(1j * rng.uniform(-np.pi, np.pi))
    pre = rng.uniform(0.0, 0.06) * np.exp(1j * rng.uniform(-np.pi, np.pi))
    return {-32: pre, 0: 1.0, 32: echo}


def strong_isi(rng):
    taps = {-32: 0.1, 0: 1.0, 32: 0.3, 64: 0.1}
    return {delay: value * np.exp(1j * rng.uniform(-np.pi, np.pi)) if delay else value
            for delay, value in taps.items()}


def make_channel(rng, channel, code, packets, timing=None, isi=None, snr_db=36.0):
    end = max(packet.start + packet.symbols() for packet in packets)
    return ch.Channel(
        channel=channel,
        code=code,
        packets=packets,
        symbols=end + TAIL_SYMBOLS,
        timing=int(rng.integers(0, 64)) if timing is None else timing,
        frequency_hz=float(rng.uniform(10e3, 60e3) * rng.choice((-1.0, 1.0))),
        phase=float(rng.uniform(-np.pi, np.pi)),
        isi=mild_isi(rng) if isi is None else isi,
        snr_db=snr_db,
        amplitude=float(rng.uniform(2500.0, 3500.0)),
        seed=int(rng.integers(1, 1 << 30)),
    )


def one_packet(rng, start, length):
    return ch.Packet(start=start, length=length, flags=int(rng.integers(0, 64)),
                     payload=ch.random_payload(rng, length))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_workload(rng, codes):
    channels = [make_channel(rng, c, codes[c], [one_packet(rng, 4 + (c % 4), 640)]) for c in range(CHANNELS)]
    return channels, "nominal", top.Settings()


def case_phases(rng, codes):
    channels = []
    for c in range(CHANNELS):
        timing = 16 * (c % 4) + int(rng.integers(0, 16))
        channels.append(make_channel(rng, c, codes[c], [one_packet(rng, 4 + c // 4, 32)], timing=timing))
    return channels, "nominal", top.Settings()


def case_training(rng, codes):
    # The upper eight channels carry packets but stay disabled.
    channels = [make_channel(rng, c, codes[c], [one_packet(rng, 6, 64)], isi=strong_isi(rng), snr_db=38.0)
                for c in range(CHANNELS)]
    return channels, "nominal", top.Settings(channel_enable=0x00FF, eq_mu_shift=5, eq_epsilon=8, track_shift=3)


def case_length0(rng, codes):
    channels = []
    for c in range(CHANNELS):
        rejected = ch.Packet(start=4, length=0, flags=int(rng.integers(0, 64)), payload=[])
        second = one_packet(rng, 4 + rejected.symbols() + 12, 16)
        channels.append(make_channel(rng, c, codes[c], [rejected, second]))

    # Halfway through the training of the second packet, a link with another
    # code starts on channel 5 at 2.5 times its level. Its equalizer diverges
    # and saturates for the rest of the packet.
    victim = channels[COLLISION_CHANNEL]
    start = victim.packets[1].start + ch.PAYLOAD_START + COLLISION_SYMBOL
    other = make_channel(rng, COLLISION_CHANNEL, ch.random_code(rng), [one_packet(rng, start, 32)],
                         isi={0: 1.0}, snr_db=80.0)
    other.symbols = victim.symbols
    other.amplitude = COLLISION_GAIN * victim.amplitude
    victim.collision = other
    return channels, "nominal", top.Settings(sync_threshold=None)


def case_overflow(rng, codes):
    channels = [make_channel(rng, c, codes[c], [one_packet(rng, 12, 32)]) for c in range(CHANNELS)]
    return channels, "overflow", top.Settings()


def case_burst(rng, codes):
    channels = [make_channel(rng, c, codes[c], [one_packet(rng, 4, 32)]) for c in range(CHANNELS)]
    return channels, "burst", top.Settings()


CASES = {
    "workload": case_workload,
    "phases": case_phases,
    "training": case_training,
    "length0": case_length0,
    "overflow": case_overflow,
    "burst": case_burst,
}

OVERFLOW_BURST = 48
COLLISION_CHANNEL = 5
COLLISION_SYMBOL = -16
COLLISION_GAIN = 2.5
PEAK_SEARCH = 32


# ----------------------------------------------------------------------------
# Sync threshold at the weakest packet
# ----------------------------------------------------------------------------
def weakest_peak(kept, channels):
    """Lowest correlation peak over every packet of the case. As SYNC, it
    detects the weakest packet on its peak sample with no margin, so a peak
    one LSB low loses that packet."""
    peaks = []
    for setup, samples in zip(channels, kept):
        history = [[] for _ in range(4)]
        correlation = []
        for n, record in enumerate(discriminator.process(samples)):
            word = history[n % 4]
            word.append(record.soft)
            del word[:-sync.HISTORY_SYMBOLS]
            correlation.append(sync.correlate(word, setup.code))
        for packet in setup.packets:
            sync_end = 4 * (packet.start + ch.PREAMBLE_SYMBOLS + ch.SYNC_SYMBOLS)
            peaks.append(max(correlation[sync_end - PEAK_SEARCH:sync_end + PEAK_SEARCH]))
    return min(peaks)


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def write_mem(path, width, words, end):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
        handle.write(f"{end:0{digits}x}\n")


def config_words(codes, settings):
    words = []
    for c in range(CHANNELS):
        words.append((REG_ACCESS_CODE + 8 * c, codes[c] & 0xFFFFFFFF))
        words.append((REG_ACCESS_CODE + 8 * c + 4, codes[c] >> 32))
    words.append((REG_SYNC, settings.sync_threshold))
    words.append((REG_EQUALIZER, (settings.eq_epsilon << 8) | settings.eq_mu_shift))
    words.append((REG_TRACKING, settings.track_shift))
    words.append((REG_CONTROL, settings.channel_enable))
    return [(address << 32) | data for address, data in words]


def build_case(name, seed):
    rng = np.random.default_rng(seed)
    codes = [ch.random_code(rng) for _ in range(CHANNELS)]
    channels, schedule, settings = CASES[name](rng, codes)
    samples = [ch.channel_samples(setup) for setup in channels]
    counts = [len(s) for s in samples]

    if schedule == "burst":
        events = ch.burst_schedule(counts)
    elif schedule == "overflow":
        events = ch.compress_start(ch.nominal_schedule(counts), OVERFLOW_BURST)
    else:
        events = ch.nominal_schedule(counts)
    cycles = [cycle for cycle, _, _ in events]
    dropped = top.bus_drops(cycles)

    accepted = [[] for _ in range(CHANNELS)]
    for position, (_, channel, index) in enumerate(events):
        if position not in dropped:
            accepted[channel].append(samples[channel][index])
    kept = [top.kept_samples(np.array(a).reshape(-1, 2)) for a in accepted]
    if settings.sync_threshold is None:
        settings.sync_threshold = weakest_peak(kept, channels)
    packets = [setup.packets for setup in channels]
    records, reports, exact = top.block_reference(kept, codes, settings, packets)
    return dict(codes=codes, channels=channels, settings=settings, samples=samples, events=events,
                dropped=dropped, records=records, reports=reports, exact=exact)


def write_case(name, case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    write_mem(folder / "config.mem", 44, config_words(case["codes"], case["settings"]), (1 << 44) - 1)

    words = []
    previous = None
    for cycle, channel, index in case["events"]:
        gap = 8 if previous is None else cycle - previous
        previous = cycle
        i, q = (int(v) & 0x3FFF for v in case["samples"][channel][index])
        words.append((gap << 32) | (channel << 28) | (i << 14) | q)
    write_mem(folder / "samples.mem", 48, words, (1 << 48) - 1)

    words = [(r.last << 32) | (r.channel << 28) | (r.hard << 24) | r.soft for r in case["records"]]
    write_mem(folder / "records.mem", 36, words, (1 << 36) - 1)
    write_mem(folder / "reports.mem", 32, case["reports"], (1 << 32) - 1)

    words = []
    for setup in case["channels"]:
        if (case["settings"].channel_enable >> setup.channel) & 1:
            for packet in setup.packets:
                words += [(setup.channel << 4) | hard for hard in packet.payload]
    write_mem(folder / "symbols.mem", 12, words, (1 << 12) - 1)

    reads = [
        (REG_ID, BLOCK_ID),
        (REG_OVERFLOW, min(len(case["dropped"]), 0xFFFF)),
        (REG_PACKETS, min(len(case["reports"]), 0xFFFF)),
        (REG_STATUS, 0),
    ]
    write_mem(folder / "reads.mem", 44, [(a << 32) | d for a, d in reads], (1 << 44) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--allow-ideal", action="store_true",
                        help="write transmitted symbols where a unit model is missing")
    parser.add_argument("--check", action="store_true",
                        help="compare with the cases in --out instead of writing them")
    args = parser.parse_args()

    missing = top.missing_units()
    if missing and not args.allow_ideal:
        sys.exit(f"unit models missing: {', '.join(missing)} (use --allow-ideal for provisional cases)")

    out = pathlib.Path(args.out)
    stale = []
    for name in args.cases:
        case = build_case(name, args.seed + list(CASES).index(name))
        if args.check:
            with tempfile.TemporaryDirectory() as scratch:
                write_case(name, case, pathlib.Path(scratch))
                for path in sorted(pathlib.Path(scratch).iterdir()):
                    target = out / name / path.name
                    if not target.exists() or target.read_bytes() != path.read_bytes():
                        stale.append(f"{name}/{path.name}")
        else:
            write_case(name, case, out / name)
        samples = len(case["events"])
        last = case["events"][-1][0]
        print(f"{name:9s} samples {samples:6d}  cycles {last:8d}  spacing {ch.check_spacing(case['events']):3d}"
              f"  dropped {len(case['dropped']):3d}  records {len(case['records']):5d}"
              f"  reports {len(case['reports']):3d}  {'exact' if case['exact'] else 'ideal'}")
    if args.check:
        if stale:
            sys.exit("cases out of date: " + ", ".join(stale))
        return
    with open(out / "README", "w") as handle:
        handle.write("Generated by model/make_cases.py from the reference model; do not edit by hand.\n")


if __name__ == "__main__":
    main()
