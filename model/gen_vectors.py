"""Write the testbench's DAC vectors into tests/cases/ (make vectors)."""

import argparse
import os
import re
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import barberry as model  # noqa: E402
import drm_tables as dt  # noqa: E402
import ifft  # noqa: E402
import upconv  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FORMAT_VERSION = 1
IMAGE_MARGIN_DB = 60
LEAD_SAMPLES = 16
NO_LATE = 0xFFFFFFFF
FRAME_32 = model.FRAME_SYMBOLS * model.SYMBOL_SAMPLES * 32
SYMBOL_32 = model.SYMBOL_SAMPLES * 32

RUNS = {
    "workload": {
        "tx_mode": model.encode_tx_mode(1, 5, 2, 1, 0),
        "bb_period": 1800,
        "nco_hz": 26.1e6,
        "pulses": [(0, 3)],
        "window": 64000,
        "windows": 8,
    },
    "stress": {
        "tx_mode": model.encode_tx_mode(0, 5, 2, 1, 0),
        "bb_period": 32,
        "nco_hz": 10.0e6,
        "pulses": [(0, 3), (FRAME_32, 1), (2 * FRAME_32, 1), (3 * FRAME_32, 3), (4 * FRAME_32, 1)],
        "window": SYMBOL_32,
        "windows": 45 + 20,
    },
    "frames": {
        "tx_mode": model.encode_tx_mode(1, 5, 1, 0, 1),
        "bb_period": 32,
        "nco_hz": 1.5e6,
        "pulses": [(0, 3), (FRAME_32, 1), (2 * FRAME_32, 1), (3 * FRAME_32, 2)],
        "late": (model.CHANNELS["msc"], 2),
        "window": SYMBOL_32,
        "windows": 45 + 3,
    },
    "resets": {
        "tx_mode": 0x66,
        "bb_period": 32,
        "nco_hz": 0.15e6,
        "pulses": [(0, 1), (FRAME_32, 1), (2 * FRAME_32, 3), (3 * FRAME_32, 1)],
        "window": SYMBOL_32,
        "windows": 18,
    },
    "sync": {
        "tx_mode": model.encode_tx_mode(1, 3, 2, 1, 0),
        "bb_period": 32,
        "nco_hz": 20.0e6,
        "pulses": [(0, 3), (FRAME_32, 2), (2 * FRAME_32 + 1, 1), (3 * FRAME_32, 1)],
        "window": SYMBOL_32,
        "windows": 59,
    },
}

# one short case per mode and occupancy; together they reach every table entry
# that a TX_MODE value can select (see the verification chapter)
CONFIGS = [
    # name, mode B, OCC, MSC_QAM, SDC_QAM, PROT, BB_PERIOD, symbols
    ("config_a0", 0, 0, 2, 1, 3, 32, 5),
    ("config_a1", 0, 1, 2, 0, 2, 32, 5),
    ("config_a2", 0, 2, 2, 0, 3, 32, 14),
    ("config_a3", 0, 3, 3, 0, 0, 32, 5),
    ("config_a4", 0, 4, 0, 0, 0, 32, 12),
    ("config_a5", 0, 6, 1, 0, 3, 32, 5),
    ("config_b0", 1, 0, 1, 0, 0, 32, 3),
    ("config_b1", 1, 1, 2, 1, 1, 32, 3),
    ("config_b2", 1, 2, 0, 1, 0, 32, 3),
    ("config_b3", 1, 3, 2, 1, 2, 32, 3),
    ("config_b4", 1, 4, 2, 0, 3, 32, 6),
    ("config_b5", 1, 7, 0, 0, 1, 64, 2),
]

for index, (name, mode_b, occ, msc_qam, sdc_qam, prot, bb, symbols) in enumerate(CONFIGS):
    # a frame pulse on time where the checked symbols run into the next frame
    frame = model.FRAME_SYMBOLS * model.SYMBOL_SAMPLES * bb
    pulses = [(0, 3)]
    if model.first_cycle(bb) + symbols * model.SYMBOL_SAMPLES * bb > frame:
        pulses.append((frame, 1))
    RUNS[name] = {
        "tx_mode": model.encode_tx_mode(mode_b, occ, msc_qam, sdc_qam, prot),
        "bb_period": bb,
        "nco_hz": 1.0e6 + 2.0e6 * index,
        "pulses": pulses,
        "window": model.SYMBOL_SAMPLES * bb,
        "windows": symbols,
    }


def check_tables():
    """N_MUX and N_L against the MSC cells that the frame tables place in a super frame."""
    for mode in dt.ROBUSTNESS_MODES:
        for occ in dt.OCCUPANCIES:
            cells = dt.msc_cells_per_super_frame(mode, occ)
            expected = 3 * dt.n_mux(mode, occ) + dt.n_l(mode, occ)
            if cells != expected:
                raise SystemExit("mode %s occupancy %d: %d MSC cells, 3 N_MUX + N_L = %d"
                                 % (mode, occ, cells, expected))


def check_rtl():
    """The model's CIC order and generated tables against the RTL that the bench runs."""
    with open(os.path.join(ROOT, "rtl", "upconv.sv")) as f:
        found = re.search(r"parameter\s+int\s+CIC_ORDER\s*=\s*(\d+)", f.read())
    if not found or int(found.group(1)) != upconv.CIC_ORDER:
        raise SystemExit("rtl/upconv.sv CIC_ORDER is %s, model/upconv.py has %d"
                         % (found.group(1) if found else "missing", upconv.CIC_ORDER))
    with tempfile.TemporaryDirectory() as folder:
        sine = os.path.join(folder, "upconv_sine.sv")
        upconv.write_sine_rom(sine)
        generated = {"upconv_sine.sv": open(sine).read(), "ifft_twiddle_rom.sv": ifft.rom_module()}
    for name, text in generated.items():
        with open(os.path.join(ROOT, "rtl", name)) as f:
            if f.read() != text:
                raise SystemExit("rtl/%s differs from the table that the model generates" % name)


def image_margin(samples, nco_hz, band):
    """In-band density over the highest density 30 to 400 kHz from the carrier, in dB.

    The first segment holds the switch-on step and is left out."""
    segment = 1 << 16
    count = len(samples) // segment
    window = np.hanning(segment)
    power = np.zeros(segment // 2 + 1)
    for k in range(1, count):
        chunk = samples[k * segment:(k + 1) * segment].astype(float) * window
        power += np.abs(np.fft.rfft(chunk)) ** 2
    offset = np.fft.rfftfreq(segment, 1 / 86.4e6) - nco_hz
    inside = (offset > band[0]) & (offset < band[1])
    images = (np.abs(offset) > 30e3) & (np.abs(offset) < 400e3)
    return 10 * np.log10(power[inside].mean() / power[images].max())


def generate(name, run):
    bb = run["bb_period"]
    nco = model.nco_word(run["nco_hz"])
    late = run.get("late")
    cfg = model.decode_tx_mode(run["tx_mode"])
    bits = model.block_bits(cfg)
    timer = model.Timer(bb, run["pulses"])
    first = timer.starts[0][0] + model.first_cycle(bb)
    end = first + run["window"] * run["windows"]
    offset_binary = run.get("offset_binary", False)
    dac = model.dac_samples(run["tx_mode"], bb, nco, run["pulses"], end, late, offset_binary)

    samples = 512
    lead = dac[:first - LEAD_SAMPLES]
    if (lead != (-32768 if offset_binary else 0)).any():
        raise SystemExit("%s: DAC not idle before cycle %d" % (name, first))
    crcs = [model.crc32_samples(dac[first + j * run["window"]:first + (j + 1) * run["window"]])
            for j in range(run["windows"])]
    window = dac[first - LEAD_SAMPLES:first - LEAD_SAMPLES + samples]

    late_word = NO_LATE if late is None else (late[0] << 30) | late[1]
    c = model.sync_to_upconv(bb)
    header = [FORMAT_VERSION, run["tx_mode"], bb, nco, bits["msc"], bits["sdc"], bits["fac"],
              len(run["pulses"]), run["window"], run["windows"], samples, first, late_word,
              c, model.upconv.latency(), 0]
    words = list(header)
    for start, length in run["pulses"]:
        words += [start, length]
    words += crcs
    words += [int(v) & 0xFFFF for v in window]
    return words, dac[first:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()

    check_tables()
    check_rtl()
    os.makedirs(args.out, exist_ok=True)
    failed = False
    for name in args.runs:
        run = RUNS[name]
        words, signal = generate(name, run)
        path = os.path.join(args.out, name + ".hex")
        with open(path, "w") as f:
            f.write("// generated by model/gen_vectors.py, do not edit\n")
            for w in words:
                f.write("%08x\n" % (w & 0xFFFFFFFF))
        note = ""
        if name == "workload":
            margin = image_margin(signal, run["nco_hz"], (-4.6e3, 14.6e3))
            note = ", images %.1f dB below the carriers" % margin
            if margin < IMAGE_MARGIN_DB:
                failed = True
        print("%s: %d words, first sample at cycle %d%s" % (path, len(words), words[11], note))
    if failed:
        raise SystemExit("images less than %d dB below the carriers" % IMAGE_MARGIN_DB)


if __name__ == "__main__":
    main()
