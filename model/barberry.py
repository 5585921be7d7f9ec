"""Bit-exact model of barberry_exc: stream blocks and registers in, DAC samples out.

The data path is modelled per slot and per symbol with the unit models, and
only the frame timer, half-band filter and upconverter run cycle by cycle.
Cycle 0 begins at the core_clk edge at which frame_sync is first sampled high,
and the sample of cycle t is the value on dac_data during cycle t.
"""

import math
import os
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import cell_ilv  # noqa: E402
import drm_tables as dt  # noqa: E402
import frame_bld  # noqa: E402
import hb_interp  # noqa: E402
import ifft  # noqa: E402
import mlc_enc  # noqa: E402
import upconv  # noqa: E402

SYMBOL_SAMPLES = 1280
FRAME_SYMBOLS = 15
FRAMES = 3

# cycles from the first high frame_sync sample to the timer's first strobes
TIMER_START = 2

# cycles from bb_strobe to ul_valid
UNLOAD_DELAY = 4

# cycles after sym_strobe before the frame builder's first write
LOAD_SETUP = 4

CHANNELS = {"msc": 0, "sdc": 1, "fac": 2}


def decode_tx_mode(value):
    msc_qam = (value >> 4) & 3
    if msc_qam == 3:
        msc_qam = 2
    prot = (value >> 7) & 3
    if msc_qam != 2 and prot > 1:
        prot = 1
    return {
        "mode_b": value & 1,
        "occ": min((value >> 1) & 7, 5),
        "msc_qam": msc_qam,
        "sdc_qam": (value >> 6) & 1,
        "prot": prot,
    }


def encode_tx_mode(mode_b, occ, msc_qam, sdc_qam, prot):
    return mode_b | (occ << 1) | (msc_qam << 4) | (sdc_qam << 6) | (prot << 7)


def block_payload(chan, index, bits):
    """Stream bytes of block `index` of channel `chan`, MSB first, padded with zeros."""
    state = (0xACE1 ^ (chan << 12) ^ (index << 4)) & 0xFFFF
    if state == 0:
        state = 1
    out = bytearray()
    nbytes = (bits + 7) // 8
    for _ in range(nbytes):
        byte = 0
        for _ in range(8):
            bit = state & 1
            state >>= 1
            if bit:
                state ^= 0xB400
            byte = (byte << 1) | bit
        out.append(byte)
    spare = nbytes * 8 - bits
    if spare:
        out[-1] &= (0xFF << spare) & 0xFF
    return bytes(out)


def qam_field(cfg, name):
    return cfg["sdc_qam"] if name == "sdc" else cfg["msc_qam"]


def block_bits(cfg):
    return {name: mlc_enc.block_bits(chan, cfg["mode_b"], cfg["occ"], qam_field(cfg, name), cfg["prot"])
            for name, chan in CHANNELS.items()}


class Timer:
    """Frame starts of the frame timer from the frame_sync pulses (first high cycle, length)."""

    def __init__(self, bb_period, pulses):
        self.frame_cycles = FRAME_SYMBOLS * SYMBOL_SAMPLES * bb_period
        frame = self.frame_cycles
        self.starts = []
        self.status = []
        running = False
        ref = 0
        ref_frame = 0
        for start, length in pulses:
            super_frame = length >= 2
            if not running:
                if super_frame:
                    running = True
                    ref, ref_frame = start, 0
                    self.starts.append((start, 0, "start"))
                continue
            offset = start - ref
            if offset > 0 and offset % frame == 0:
                due = (ref_frame + offset // frame) % FRAMES
                if super_frame == (due == 0):
                    continue
                # on time but of the other kind: the frame is renamed, the timing stays
                index = 0 if super_frame else 1
                self.status.append((start, "sf_mismatch"))
                self.starts.append((start, index, "rename"))
            else:
                # off schedule: the index of the frame whose start is nearest
                k, position = divmod(offset - 1, frame)
                index = (ref_frame + k + (1 if position >= frame // 2 else 0)) % FRAMES
                if super_frame:
                    index = 0
                elif index == 0:
                    index = 1
                self.status.append((start, "sync_lost"))
                self.starts.append((start, index, "realign"))
            ref, ref_frame = start, index

    def periods(self, end):
        """Symbol periods (cycle, frame, symbol, restart) that start before `end`."""
        period = self.frame_cycles // FRAME_SYMBOLS
        restarts = [(c, f) for c, f, kind in self.starts if kind != "rename"]
        renames = {c: f for c, f, kind in self.starts if kind == "rename"}
        out = []
        for i, (start, frame) in enumerate(restarts):
            stop = min(restarts[i + 1][0] if i + 1 < len(restarts) else end, end)
            t = start
            while t < stop:
                frame = renames.get(t, frame)
                for s in range(FRAME_SYMBOLS):
                    c = t + s * period
                    if c >= stop:
                        break
                    out.append((c, frame, s, c == start))
                t += self.frame_cycles
                frame = (frame + 1) % FRAMES
        return out


class DataPath:
    """Blocks, slots and labels from the encoder to the IFFT output."""

    def __init__(self, cfg, late=None):
        self.cfg = cfg
        self.bits = block_bits(cfg)
        self.late = late
        self.next_block = {"msc": 0, "sdc": 0, "fac": 0}
        self.fac = [0] * dt.FAC_CELLS
        self.sdc = [0] * dt.n_sdc(cfg["mode_b"], cfg["occ"])
        self.history = []
        self.msc = None

    def take_block(self, name):
        index = self.next_block[name]
        self.next_block[name] += 1
        if self.late == (CHANNELS[name], index):
            return None
        return block_payload(CHANNELS[name], index, self.bits[name])

    def labels(self, name, cells):
        c = self.cfg
        block = self.take_block(name)
        if block is None:
            return [0] * cells
        return mlc_enc.encode_block(CHANNELS[name], c["mode_b"], c["occ"], qam_field(c, name), c["prot"], block)

    def open_fac(self):
        self.fac = self.labels("fac", dt.FAC_CELLS)

    def open_sdc(self):
        c = self.cfg
        self.sdc = self.labels("sdc", dt.n_sdc(c["mode_b"], c["occ"]))

    def open_msc(self):
        c = self.cfg
        n = dt.n_mux(c["mode_b"], c["occ"])
        self.history = (self.history + [self.labels("msc", n)])[-cell_ilv.DEPTH:]
        self.msc = cell_ilv.interleave(self.history, n)[-1]

    def symbol(self, frame, s, new_frame):
        c = self.cfg
        if new_frame:
            self.open_fac()
            if frame == 0:
                self.open_sdc()

        def msc_label(mux_frame, position):
            if position == 0:
                self.open_msc()
            return self.msc[position]

        bins, _ = frame_bld.build_symbol(c["mode_b"], c["occ"], c["msc_qam"], c["sdc_qam"], frame, s,
                                         lambda i: self.fac[i], lambda i: self.sdc[i], msc_label)
        return ifft.ifft_symbol(bins, bool(c["mode_b"]))


def baseband(cfg, timer, end, late=None):
    """Per symbol period: (cycle of its start, 1280 samples or None for zeros, restart)."""
    path = DataPath(cfg, late)
    periods = timer.periods(end)
    full = timer.frame_cycles // FRAME_SYMBOLS
    loads = []
    for i, (cycle, frame, s, restart) in enumerate(periods):
        length = periods[i + 1][0] - cycle if i + 1 < len(periods) else full
        same = restart and i > 0 and periods[i - 1][1] == frame
        new_frame = s == 0 and not same
        if length <= LOAD_SETUP:
            # cut before its first write: only frame_start has acted
            if new_frame:
                path.open_fac()
                if frame == 0:
                    path.open_sdc()
            loads.append(None)
            continue
        if length < full - LOAD_SETUP and i + 1 < len(periods):
            raise NotImplementedError("a realignment in the middle of a load is not modelled")
        loads.append(path.symbol(frame, s, new_frame))
    out = []
    last_restart = 0
    for i, (cycle, frame, s, restart) in enumerate(periods):
        if restart:
            last_restart = i
        source = i - 2
        samples = loads[source] if source >= last_restart else None
        out.append((cycle, samples, restart))
    return out


def timer_signals(timer, bb_period, end):
    """Per-cycle bb_strobe, hb_strobe, realign and tx_active of the frame timer."""
    bb = np.zeros(end, dtype=bool)
    hb = np.zeros(end, dtype=bool)
    realign = np.zeros(end, dtype=bool)
    active = np.zeros(end, dtype=bool)
    restarts = [start + TIMER_START for start, _, kind in timer.starts
                if kind != "rename" and start + TIMER_START < end]
    for i, r in enumerate(restarts):
        stop = restarts[i + 1] if i + 1 < len(restarts) else end
        realign[r] = True
        active[r:] = True
        bb[r:stop:bb_period] = True
        hb[r:stop:bb_period // 2] = True
    return bb, hb, realign, active


def unload_signals(periods, bb_period, end):
    """Per-cycle ul_valid, ul_re and ul_im of the IFFT unload side."""
    valid = np.zeros(end, dtype=bool)
    re = np.zeros(end, dtype=np.int64)
    im = np.zeros(end, dtype=np.int64)
    for i, (cycle, samples, _) in enumerate(periods):
        stop = periods[i + 1][0] + TIMER_START if i + 1 < len(periods) else end
        times = cycle + TIMER_START + UNLOAD_DELAY + bb_period * np.arange(SYMBOL_SAMPLES)
        keep = times < min(stop, end)
        valid[times[keep]] = True
        if samples is not None:
            values = np.array(samples, dtype=np.int64)
            re[times[keep]] = values[keep, 0]
            im[times[keep]] = values[keep, 1]
    return valid, re, im


def dac_samples(tx_mode, bb_period, nco_freq, pulses, end, late=None, offset_binary=False):
    """DAC words of cycles 0 to end-1 as a numpy array of signed integers.

    offset_binary is CTRL bit 1 (OFFSET_BINARY), which inverts bit 15 of every word."""
    cfg = decode_tx_mode(tx_mode)
    timer = Timer(bb_period, pulses)
    periods = baseband(cfg, timer, end, late)
    bb, hb, realign, active = timer_signals(timer, bb_period, end)
    ul_valid, ul_re, ul_im = unload_signals(periods, bb_period, end)
    hb_valid, hb_re, hb_im = hb_interp.run(bb, hb, ul_valid, ul_re, ul_im, realign, active)
    period = np.full(end, bb_period, dtype=np.int64)
    freq = np.full(end, nco_freq, dtype=np.uint64)
    words = upconv.run(hb_valid, hb_re, hb_im, realign, active, period, freq, offset_binary=offset_binary)
    if offset_binary:
        # the timer was idle before cycle 0, so its word is the idle code as well
        words[0] = -32768
    return words


def sync_to_upconv(bb_period):
    """C: cycles from the first high frame_sync sample to the hb_valid that first carries
    symbol 0, less 2 x 1280 x BB_PERIOD. The half-band output that first uses a sample is
    registered at the next bb_strobe, so C holds one baseband period."""
    return TIMER_START + bb_period + 1


def first_cycle(bb_period):
    """Cycle of the first DAC word that carries symbol 0 after a start at cycle 0."""
    return 2 * SYMBOL_SAMPLES * bb_period + sync_to_upconv(bb_period) + upconv.latency()


def crc32_samples(samples):
    data = np.asarray(samples, dtype=np.int64).astype("<i2").tobytes()
    return zlib.crc32(data) & 0xFFFFFFFF


def nco_word(freq_hz):
    return int(math.floor(freq_hz * 2 ** 32 / 86.4e6 + 0.5))
