#!/usr/bin/env python3
"""upconv unit test: the RTL against model/upconv.py on every DAC sample."""

import math
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import upconv  # noqa: E402

BUILD = os.path.join(ROOT, "build", "upconv")
RTL = ["upconv.sv", "upconv_cic.sv", "upconv_nco.sv", "upconv_sine.sv", "upconv_mult.sv", "upconv_prefix_add.sv"]
START = 8


def nco_word(megahertz):
    return int(round(megahertz * 1e6 / 86.4e6 * 2 ** 32)) & 0xFFFFFFFF


class Stimulus:
    def __init__(self, cycles, period, freq, rng):
        self.cycles = cycles
        self.rng = rng
        self.reset = np.zeros(cycles, dtype=np.uint8)
        self.realign = np.zeros(cycles, dtype=np.uint8)
        self.tx_active = np.zeros(cycles, dtype=np.uint8)
        self.hb_valid = np.zeros(cycles, dtype=np.uint8)
        self.hb_re = np.zeros(cycles, dtype=np.int64)
        self.hb_im = np.zeros(cycles, dtype=np.int64)
        self.bb_period = np.full(cycles, period, dtype=np.int64)
        self.nco_freq = np.full(cycles, freq, dtype=np.int64)
        self.offset_binary = np.zeros(cycles, dtype=np.uint8)
        self.tx_active[START:] = 1
        self.realign[START] = 1

    def strobes(self, first, period, last=None):
        last = self.cycles if last is None else last
        for t in range(first, last, period // 2):
            self.hb_valid[t] = 1

    def random_data(self, amplitude=32767):
        n = self.cycles
        self.hb_re[:] = self.rng.integers(-amplitude - 1, amplitude + 1, n)
        self.hb_im[:] = self.rng.integers(-amplitude - 1, amplitude + 1, n)

    def sine_data(self, period, kilohertz, amplitude):
        sample = np.arange(self.cycles) / (period / 2)
        angle = 2 * math.pi * kilohertz * 1e3 / 96e3 * sample
        self.hb_re[:] = np.round(amplitude * np.cos(angle))
        self.hb_im[:] = np.round(amplitude * np.sin(angle))

    def move_strobe(self, at, shift):
        strobes = np.flatnonzero(self.hb_valid)
        t = int(strobes[np.searchsorted(strobes, at)])
        self.hb_valid[t] = 0
        self.hb_valid[t + shift] = 1
        self.hb_re[t + shift] = self.hb_re[t]
        self.hb_im[t + shift] = self.hb_im[t]
        return t + shift

    def write(self, path):
        fields = (self.reset, self.realign, self.tx_active, self.hb_valid, self.hb_re, self.hb_im,
                  self.bb_period, self.nco_freq, self.offset_binary)
        listed = (self.reset | self.realign | self.hb_valid).astype(bool)
        listed[0] = True
        for level in (self.tx_active, self.bb_period, self.nco_freq, self.offset_binary):
            listed[1:] |= level[1:] != level[:-1]
        listed[1:] |= self.reset[:-1].astype(bool)
        with open(path, "w") as handle:
            for t in np.flatnonzero(listed):
                row = [int(f[t]) for f in fields]
                handle.write(f"{t} {row[0]} {row[1]} {row[2]} {row[3]} {row[4] & 0xFFFF:04x} "
                             f"{row[5] & 0xFFFF:04x} {row[6]} {row[7] & 0xFFFFFFFF:08x} {row[8]}\n")

    def model(self, order, start=0):
        s = slice(start, None)
        return upconv.run(self.hb_valid[s], self.hb_re[s], self.hb_im[s], self.realign[s], self.tx_active[s],
                          self.bb_period[s], self.nco_freq[s], order, self.reset[s], self.offset_binary[s])


def build(order):
    directory = os.path.join(BUILD, f"obj_order{order}")
    binary = os.path.join(directory, "sim")
    sources = [os.path.join(ROOT, "tests", "units", "upconv", "tb_upconv.sv")]
    sources += [os.path.join(ROOT, "rtl", name) for name in RTL]
    if os.path.exists(binary) and os.path.getmtime(binary) > max(os.path.getmtime(s) for s in sources):
        return binary
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", "tb_upconv",
               f"-GCIC_ORDER={order}", "-Mdir", directory, "-o", "sim"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def simulate(binary, stimulus, name):
    stim_path = os.path.join(BUILD, f"{name}.stim")
    out_path = os.path.join(BUILD, f"{name}.out")
    stimulus.write(stim_path)
    subprocess.run([binary, f"+stim={stim_path}", f"+out={out_path}", f"+cycles={stimulus.cycles}"],
                   check=True, stdout=subprocess.DEVNULL)
    words = np.loadtxt(out_path, dtype=str)
    values = np.array([int(w, 16) for w in words], dtype=np.int64)
    return np.where(values >= 32768, values - 65536, values)


def compare(name, rtl, model):
    mismatch = np.flatnonzero(rtl != model)
    if len(mismatch):
        t = int(mismatch[0])
        print(f"FAIL {name}: {len(mismatch)} of {len(rtl)} samples differ, first at cycle {t}: "
              f"rtl {rtl[t]} model {model[t]}")
        return False
    return True


def cases(order, rng):
    """(name, stimulus, extra check or None)"""
    rows = []
    any_freq = int(rng.integers(nco_word(0.15), nco_word(26.1)))

    for period, cycles in ((32, 20000), (1800, 100000)):
        s = Stimulus(cycles, period, any_freq, rng)
        s.random_data()
        s.strobes(START + 3, period)
        rows.append((f"p{period} random", s, None))

        s = Stimulus(cycles, period, nco_word(26.1 if period == 32 else 0.15), rng)
        s.sine_data(period, 7.0, 30000)
        s.strobes(START + 1, period)
        rows.append((f"p{period} sine", s, None))

    if order == upconv.CIC_ORDER:
        for period in (64, 128, 256, 512, 1024):
            s = Stimulus(8 * period + 6000, period, any_freq, rng)
            s.random_data()
            s.strobes(START + 5, period)
            rows.append((f"p{period} random", s, None))

        s = Stimulus(20000, 32, nco_word(10.0), rng)
        s.sine_data(32, 3.0, 32767)
        s.hb_im[:] = s.hb_re
        s.strobes(START + 2, 32)
        rows.append(("p32 full scale, saturating", s, saturation_check))

        s = Stimulus(30000, 32, any_freq, rng)
        s.random_data()
        s.strobes(START + 2, 32)
        s.tx_active[9000:9500] = 0
        s.bb_period[9200:] = 64
        s.realign[9500] = 1
        s.hb_valid[9000:] = 0
        s.strobes(9503, 64)
        rows.append(("tx_active low, BB_PERIOD 32 to 64", s, None))

        s = Stimulus(20000, 32, any_freq, rng)
        s.random_data()
        s.strobes(START + 2, 32)
        s.reset[7000:7004] = 1
        s.hb_valid[7000:7004] = 0
        rows.append(("reset mid-signal", s, None))

        # OFFSET_BINARY set before the start, changed in mid-signal, in the
        # idle and realignment zeros and across a reset
        s = Stimulus(20000, 32, any_freq, rng)
        s.random_data()
        s.strobes(START + 2, 32)
        s.offset_binary[:3000] = 1
        s.offset_binary[4001:9200] = 1
        s.offset_binary[9300:] = 1
        s.tx_active[9000:9500] = 0
        s.realign[9500] = 1
        s.hb_valid[9000:] = 0
        s.strobes(9503, 32)
        s.realign[13000] = 1
        s.hb_valid[13000:] = 0
        s.strobes(13003, 32)
        s.reset[16000:16004] = 1
        s.hb_valid[16000:16004] = 0
        reference = Stimulus(20000, 32, any_freq, rng)
        reference.__dict__.update({k: v.copy() for k, v in s.__dict__.items() if isinstance(v, np.ndarray)})
        reference.offset_binary[:] = 0
        rows.append(("offset binary", s, format_check(reference, order)))

    for period, cycles, at in ((32, 20000, 6000), (1800, 100000, 50000)):
        for shift in (-1, 1):
            label = "early" if shift < 0 else "late"
            s = Stimulus(cycles, period, any_freq, rng)
            s.random_data(20000)
            s.strobes(START + 2, period)
            reference = Stimulus(cycles, period, any_freq, rng)
            reference.__dict__.update({k: v.copy() for k, v in s.__dict__.items() if isinstance(v, np.ndarray)})
            s.move_strobe(at, shift)
            rows.append((f"p{period} strobe {label}, no realign", s, residue_check(reference, order)))

            s = Stimulus(cycles, period, any_freq, rng)
            s.random_data(20000)
            s.strobes(START + 2, period)
            moved = s.move_strobe(at, shift)
            again = moved + 5 * period
            s.realign[again] = 1
            s.hb_valid[again:] = 0
            s.strobes(again + 3, period)
            rows.append((f"p{period} strobe {label}, realign", s, recovery_check(again, order)))

    s = Stimulus(4000, 32, 0, rng)
    s.hb_re[:] = -32768
    s.hb_im[:] = 0
    s.strobes(START + 2, 32)
    steps = [1008 + 16 * k + START + 2 for k in range(0, 160, 40)]
    for t in steps:
        s.hb_re[t:] = 32767 if s.hb_re[t - 1] < 0 else -32768
    rows.append(("latency", s, latency_check(steps, order)))
    return rows


def saturation_check(stimulus, rtl):
    top = int(np.sum(rtl == 32767))
    bottom = int(np.sum(rtl == -32768))
    print(f"     saturated samples: {top} at +32767, {bottom} at -32768")
    return top > 0 and bottom > 0


def residue_check(reference, order):
    def check(stimulus, rtl):
        clean = reference.model(order)
        error = np.abs(rtl - clean)
        quarter = len(rtl) // 4
        late = int(error[-quarter:].max())
        print(f"     largest difference to the undisturbed output in the last quarter: {late}")
        return True
    return check


def recovery_check(again, order):
    def check(stimulus, rtl):
        fresh = stimulus.model(order, start=again)
        same = bool(np.array_equal(rtl[again + 1:], fresh[1:]))
        print(f"     after realign at cycle {again}: output {'equals' if same else 'differs from'} a fresh start")
        return same
    return check


def format_check(reference, order):
    """Every word equals the two's complement one with bit 15 inverted where the
    bit was set in the cycle before, zeros included; 0 during reset."""
    def check(stimulus, rtl):
        expected = reference.model(order).copy()
        invert = np.zeros(len(expected), dtype=bool)
        invert[1:] = stimulus.offset_binary[:-1].astype(bool) & ~stimulus.reset[:-1].astype(bool)
        expected[invert] ^= -32768
        wrong = np.flatnonzero(rtl != expected)
        idle = int(np.sum(invert & (rtl == -32768)))
        print(f"     {int(invert.sum())} words in offset binary, {idle} of them mid-scale (0x8000), "
              f"{len(wrong)} differ from two's complement with bit 15 inverted")
        return len(wrong) == 0 and idle > 0
    return check


def latency_check(steps, order):
    def check(stimulus, rtl):
        found = []
        for t in steps:
            level = rtl[t]
            changed = np.flatnonzero(rtl[t:] != level)
            found.append(int(changed[0]) if len(changed) else -1)
        latency = upconv.latency(order)
        print(f"     first visible change after each step: {found} cycles, register latency {latency}")
        return len(set(found)) == 1 and found[0] >= latency and latency <= 12
    return check


def main():
    os.makedirs(BUILD, exist_ok=True)
    rng = np.random.default_rng(20240611)
    passed = failed = 0
    for order in (5, 4, 6):
        binary = build(order)
        for name, stimulus, check in cases(order, rng):
            label = f"order {order} {name}"
            tag = f"o{order}_" + "".join(c if c.isalnum() else "_" for c in name)
            rtl = simulate(binary, stimulus, tag)
            ok = compare(label, rtl, stimulus.model(order))
            if check is not None:
                ok = check(stimulus, rtl) and ok
            print(f"{'pass' if ok else 'FAIL'} {label}")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
