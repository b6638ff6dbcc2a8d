# ============================================================================
# sync_stream.py : one-channel packet streams on the sync unit bench
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from demod_model import channel as ch  # noqa: E402
from demod_model import discriminator, sync, top  # noqa: E402

CHANNELS = 16
THRESHOLD = 160
AMPLITUDE = 3000.0
LEAD_SYMBOLS = 16
SAMPLE_GAP = 128
RTL = ["rtl/demod_pkg.sv", "rtl/discriminator.sv", "rtl/correlator.sv", "rtl/divider.sv",
       "rtl/sync.sv", "rtl/sram_sp_64x256.sv", "sim/fakeram7_64x256.sv", "tb/unit/sync_unit_tb.sv"]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def clean_channel(channel, code, length, flags, payload, tail):
    """One packet at 3,000 LSB with no offset, noise or echo, then silence."""
    packet = ch.Packet(start=LEAD_SYMBOLS, length=length, flags=flags, payload=payload)
    return ch.Channel(channel=channel, code=code, packets=[packet],
                      symbols=LEAD_SYMBOLS + packet.symbols() + tail,
                      timing=0, frequency_hz=0.0, phase=0.0, isi={0: 1.0},
                      snr_db=200.0, amplitude=AMPLITUDE, seed=1)


def kept_stream(setup):
    return top.kept_samples(ch.channel_samples(setup))


def model_events(kept, code, threshold=THRESHOLD):
    events = sync.process(discriminator.process(kept), code, threshold)
    headers = [(e.length, e.flags, e.reject) for e in events if isinstance(e, sync.Header)]
    decisions = [e.length for e in events if isinstance(e, sync.Decision)]
    return headers, decisions


# ----------------------------------------------------------------------------
# RTL run
# ----------------------------------------------------------------------------
def write_files(folder, channel, kept, codes, threshold=THRESHOLD):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "kept.mem", "w") as out:
        for n, (i, q) in enumerate(kept):
            word = (SAMPLE_GAP << 44) | (channel << 40) | ((n % 4) << 38) | (((n // 2) % 96) << 31)
            word |= ((i & 0x3FFF) << 14) | (q & 0x3FFF)
            out.write(f"{word:015x}\n")
        out.write("f" * 15 + "\n")
    with open(folder / "codes.mem", "w") as out:
        for code in codes:
            out.write(f"{code:016x}\n")
    with open(folder / "settings.mem", "w") as out:
        out.write(f"{1 << channel:08x}\n{threshold:08x}\n")


def run_rtl(folder):
    """Header events and decision lengths of the RTL, and the bench rules."""
    binary = folder / "obj" / "sync_unit_tb"
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-INITIALDLY",
                    "--top-module", "sync_unit_tb", "-Mdir", str(folder / "obj"), "-o", "sync_unit_tb"] + RTL,
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(binary), f"+data={folder}"], cwd=ROOT, check=True,
                            capture_output=True, text=True, timeout=600)
    (folder / "sim.log").write_text(result.stdout)
    headers = []
    decisions = []
    rules = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "HEADER":
            headers.append(tuple(int(v) for v in fields[2:5]))
        elif fields[0] == "DECISION":
            decisions.append(int(fields[8]))
        elif fields[0] == "RULES":
            rules = fields[1]
    return headers, decisions, rules


def check(name, folder, channel, kept, codes, expected_headers, expected_decisions):
    """Runs the RTL, compares it with the model and the expected events, and
    prints the result line. Returns the exit status."""
    failures = []
    rtl_headers, rtl_decisions, rules = run_rtl(folder)
    model_headers, model_decisions = model_events(kept, codes[channel])
    print(f"rtl   headers {rtl_headers} decision lengths {rtl_decisions}")
    print(f"model headers {model_headers} decision lengths {model_decisions}")
    if (rtl_headers, rtl_decisions) != (expected_headers, expected_decisions):
        failures.append(f"expected headers {expected_headers} and decision lengths {expected_decisions}")
    if (rtl_headers, rtl_decisions) != (model_headers, model_decisions):
        failures.append("RTL and model differ")
    if rules != "PASS":
        failures.append(f"bench timing rules {rules}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{name} " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
    return 0 if not failures else 1
