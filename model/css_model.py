#!/usr/bin/env python3
# ------------------------------------------------------------------
# css_model.py   bit-exact reference model of the stacker
# ------------------------------------------------------------------

import argparse
import pathlib
import sys
from types import SimpleNamespace

import numpy as np

N_LOG2 = 10
SLOTS = 32
UNITY_TRIM = 128
TAPER = np.array([32, 96, 160, 224], dtype=np.int64)
TAPER_FULL = 256
BR2 = np.array([0, 2, 1, 3], dtype=np.int64)

# Revisions 1 (the base) and 2 share one function. Revision 3 adds
# STATUS.CLIP, so the model then also flags every saturated output sample.
# Revision 4 adds the INVERT bit of each table half.
REVISIONS = (1, 2, 3, 4)
BASE_REVISION = 1
CLIP_REVISION = 3
INVERT_REVISION = 4

# Saturation events per operator tag, summed over every call since the last
# clear. The case generator reads them to prove that a case stays in range.
saturation_counts = {}


def clear_saturation_counts():
    saturation_counts.clear()


# ------------------------------------------------------------------
# Operators
# ------------------------------------------------------------------

def _limit(value, low, high, tag):
    value = np.asarray(value, dtype=np.int64)
    hits = int(np.count_nonzero((value < low) | (value > high)))
    if hits:
        saturation_counts[tag] = saturation_counts.get(tag, 0) + hits
    return np.clip(value, low, high)


def sat16(value, tag="sat16"):
    return _limit(value, -32768, 32767, tag)


def sat12(value, tag="sat12"):
    return _limit(value, -2048, 2047, tag)


def half(value, tag="half"):
    return sat16((np.asarray(value, dtype=np.int64) + 1) >> 1, tag)


def neg(value, tag="neg"):
    return sat16(-np.asarray(value, dtype=np.int64), tag)


def bitrev(value, bits):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


def _round_away(value):
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def twiddle_table(n_log2=N_LOG2):
    """C(m) and S(m) for m = 0 .. N-1, rounded half away from zero.

    For N_LOG2 = 9 entry m equals C(2m) and S(2m) of the 1,024-entry table.
    """
    size = 1 << n_log2
    angle = 2.0 * np.pi * np.arange(size) / size
    return _round_away(16384.0 * np.cos(angle)), _round_away(16384.0 * np.sin(angle))


def twiddle_tie_margin(n_log2=N_LOG2):
    """Smallest distance of 16384 cos and sin from a rounding tie."""
    size = 1 << n_log2
    angle = 2.0 * np.pi * np.arange(size) / size
    raw = np.abs(np.concatenate([16384.0 * np.cos(angle), 16384.0 * np.sin(angle)]))
    return float(np.min(np.abs(raw - np.floor(raw) - 0.5)))


def mulw(re, im, index, table):
    cos = table[0][index]
    sin = table[1][index]
    out_re = sat16((re * cos + im * sin + 8192) >> 14, "mulw")
    out_im = sat16((im * cos - re * sin + 8192) >> 14, "mulw")
    return out_re, out_im


def mulwc(re, im, index, table):
    cos = table[0][index]
    sin = table[1][index]
    out_re = sat16((re * cos - im * sin + 8192) >> 14, "mulwc")
    out_im = sat16((im * cos + re * sin + 8192) >> 14, "mulwc")
    return out_re, out_im


def _butterfly(re, im, distance, combine, tag):
    index = np.arange(re.shape[-1])
    low = index[(index & distance) == 0]
    high = low + distance
    u_re, u_im = re[:, low], im[:, low]
    v_re, v_im = re[:, high], im[:, high]
    re[:, low] = combine(u_re + v_re, tag)
    im[:, low] = combine(u_im + v_im, tag)
    re[:, high] = combine(u_re - v_re, tag)
    im[:, high] = combine(u_im - v_im, tag)


def _as_frames(re, im):
    re = np.array(re, dtype=np.int64, ndmin=2, copy=True)
    im = np.array(im, dtype=np.int64, ndmin=2, copy=True)
    return re, im


# ------------------------------------------------------------------
# Framing
# ------------------------------------------------------------------

def frame(samples, n_log2=N_LOG2):
    """Input blocks (complex, integer parts, shape blocks x N/2) to FFT points."""
    samples = np.array(samples, ndmin=2)
    size = 1 << n_log2
    if samples.shape[1] != size // 2:
        raise ValueError("a block holds %d samples" % (size // 2))
    s_re = np.rint(samples.real).astype(np.int64)
    s_im = np.rint(samples.imag).astype(np.int64)
    if np.any(s_re != samples.real) or np.any(s_im != samples.imag):
        raise ValueError("input samples must be integers")
    if s_re.min() < -2048 or s_re.max() > 2047 or s_im.min() < -2048 or s_im.max() > 2047:
        raise ValueError("input sample outside 12 bits")
    x_re = np.zeros((samples.shape[0], size), dtype=np.int64)
    x_im = np.zeros_like(x_re)
    x_re[:, :size // 2] = 8 * s_re
    x_im[:, :size // 2] = 8 * s_im
    return x_re, x_im


# ------------------------------------------------------------------
# Forward transform
# ------------------------------------------------------------------

def fft_stream(x_re, x_im, n_log2=N_LOG2):
    """DIF radix-2^2 FFT of whole frames; position p holds bin bitrev(p)."""
    re, im = _as_frames(x_re, x_im)
    size = 1 << n_log2
    table = twiddle_table(n_log2)
    index = np.arange(size)

    for stage in range(n_log2):
        distance = size >> (stage + 1)
        _butterfly(re, im, distance, sat16 if stage == 0 else half, "fft%d" % stage)

        # -j inside a stage pair
        if stage % 2 == 0 and stage + 1 < n_log2:
            rotate = index[((index & distance) != 0) & ((index & (distance >> 1)) != 0)]
            re[:, rotate], im[:, rotate] = im[:, rotate], neg(re[:, rotate], "fft%d" % stage)

        # twiddle after a pair
        if stage % 2 == 1 and stage + 1 < n_log2:
            length = 4 * distance
            quarter = (index % length) // distance
            exponent = (index % distance) * BR2[quarter]
            re, im = mulw(re, im, (exponent * size // length) % size, table)

    return re, im


def stream_to_bins(re, im, n_log2=N_LOG2):
    order = bitrev(np.arange(1 << n_log2), n_log2)
    return re[:, order], im[:, order]


def fft_bins(x_re, x_im, n_log2=N_LOG2):
    return stream_to_bins(*fft_stream(x_re, x_im, n_log2), n_log2)


# ------------------------------------------------------------------
# Bin store
# ------------------------------------------------------------------

def pack_word(re, im):
    """Complex word {I[15:0], Q[15:0]}."""
    return ((np.asarray(re, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(im, dtype=np.int64) & 0xFFFF)


def unpack_word(word):
    word = np.asarray(word, dtype=np.int64)
    re = (word >> 16) & 0xFFFF
    im = word & 0xFFFF
    return re - ((re >> 15) << 16), im - ((im >> 15) << 16)


def bin_store(stream_re, stream_im, n_log2=N_LOG2):
    """Bank image of each block: words[block, address, lane] as packed complex words.

    Positions 4u + l of the FFT stream go to address bitrev8(u), lane {l[0], l[1]}.
    """
    blocks = stream_re.shape[0]
    size = 1 << n_log2
    words = np.zeros((blocks, size // 4, 4), dtype=np.int64)
    position = np.arange(size)
    address = bitrev(position >> 2, n_log2 - 2)
    lane = ((position & 1) << 1) | ((position >> 1) & 1)
    words[:, address, lane] = pack_word(stream_re, stream_im)
    return words


def store_read(words, n_log2=N_LOG2):
    """Bins in natural order, each read at address k[7:0], lane k[9:8]."""
    bins = np.arange(1 << n_log2)
    return unpack_word(words[:, bins & ((1 << (n_log2 - 2)) - 1), bins >> (n_log2 - 2)])


# ------------------------------------------------------------------
# Slot table
# ------------------------------------------------------------------

class SlotTable:
    """One half of the slot table: START, END, OFFSET, TRIM, ENABLE per entry,
    and the half's INVERT bit (revision 4)."""

    def __init__(self, slots=(), invert=False):
        self.start = np.zeros(SLOTS, dtype=np.int64)
        self.end = np.zeros(SLOTS, dtype=np.int64)
        self.offset = np.zeros(SLOTS, dtype=np.int64)
        self.trim = np.zeros(SLOTS, dtype=np.int64)
        self.enable = np.zeros(SLOTS, dtype=bool)
        self.invert = bool(invert)
        for entry, slot in enumerate(slots):
            self.set(entry, *slot)

    def set(self, entry, start, end, offset, trim=UNITY_TRIM, enable=True):
        for value, top in ((start, 1023), (end, 1023), (offset, 1023), (trim, 255)):
            if not 0 <= value <= top:
                raise ValueError("slot field out of range in entry %d" % entry)
        self.start[entry] = start
        self.end[entry] = end
        self.offset[entry] = offset
        self.trim[entry] = trim
        self.enable[entry] = bool(enable)

    def registers(self):
        """SLOT_START and SLOT_WORD values, entry by entry (64 words)."""
        words = []
        for entry in range(SLOTS):
            words.append(int(self.start[entry]))
            words.append((int(self.enable[entry]) << 31) | (int(self.trim[entry]) << 20)
                         | (int(self.offset[entry]) << 10) | int(self.end[entry]))
        return words

    def mode_word(self):
        """SLOT_MODE value of the half."""
        return int(self.invert)

    @classmethod
    def from_registers(cls, words, mode=0):
        table = cls(invert=mode & 1)
        for entry in range(SLOTS):
            word = words[2 * entry + 1]
            table.set(entry, words[2 * entry] & 0x3FF, word & 0x3FF, (word >> 10) & 0x3FF,
                      (word >> 20) & 0xFF, (word >> 31) & 1)
        return table


def slot_map(table, n_log2=N_LOG2):
    """Slot search and end-of-slot test for every output bin k."""
    size = 1 << n_log2
    bins = np.arange(size)
    result = SimpleNamespace(slot=np.full(size, -1), inside=np.zeros(size, dtype=bool),
                             offset=np.zeros(size, dtype=np.int64),
                             mirror=np.zeros(size, dtype=np.int64),
                             distance=np.zeros(size, dtype=np.int64),
                             gain=np.zeros(size, dtype=np.int64))
    if not table.enable.any():
        return result

    # highest enabled entry with START <= k, else the highest enabled entry
    candidate = table.enable[None, :] & (table.start[None, :] <= bins[:, None])
    slot = np.where(candidate, np.arange(SLOTS)[None, :], -1).max(axis=1)
    slot[slot < 0] = np.flatnonzero(table.enable).max()

    start = table.start[slot]
    end = table.end[slot]
    into = (bins - start) % size
    inside = into <= (end - start) % size
    distance = np.minimum(into, (end - bins) % size)
    taper = np.where(distance < 4, TAPER[np.minimum(distance, 3)], TAPER_FULL)

    result.slot = slot
    result.inside = inside
    result.offset = table.offset[slot]
    result.mirror = start + end + table.offset[slot]
    result.distance = distance
    result.gain = np.where(inside, table.trim[slot] * taper, 0)
    return result


# ------------------------------------------------------------------
# Remap and weight
# ------------------------------------------------------------------

# Outputs (I, Q) of the rotation select for r = 0 to 3, each taken from
# the weighted I' (0) or Q' (1), negated or not. An inverted half has its
# own column. It is not the conjugate followed by the plain column: with
# Q' = -32768 at r = 2 and 3 it passes Q' itself, not neg(neg(Q')).
ROTATE_SELECT = {
    False: (((0, False), (1, False)),
            ((1, False), (0, True)),
            ((0, True), (1, True)),
            ((1, True), (0, False))),
    True: (((0, False), (1, True)),
           ((1, True), (0, True)),
           ((0, True), (1, False)),
           ((1, False), (0, False))),
}


def remap_terms(table, blocks, n_log2=N_LOG2):
    """Source bin, magnitude, rotation and inside test of every output bin."""
    size = 1 << n_log2
    bins = np.arange(size)
    blocks = np.asarray(blocks, dtype=np.int64).reshape(-1, 1)
    slots = slot_map(table, n_log2)

    # an inverted half reads its slots mirrored and takes the parity of D
    if table.invert:
        source = (slots.mirror - bins) % size
        parity = slots.mirror % 2
    else:
        source = (bins + slots.offset) % size
        parity = slots.offset % 2
    rotation = (bins + 2 * ((parity * blocks) % 2)) % 4
    return SimpleNamespace(source=source, gain=slots.gain, rotation=rotation, inside=slots.inside)


def weigh(bin_re, bin_im, terms):
    """I' and Q' of every output bin, ahead of the rotation."""
    w_re = sat16((bin_re[:, terms.source] * terms.gain + 16384) >> 15, "weight")
    w_im = sat16((bin_im[:, terms.source] * terms.gain + 16384) >> 15, "weight")
    return w_re, w_im


def rotate_select(w_re, w_im, rotation, invert=False):
    weighted = (w_re, w_im)
    out_re = np.zeros_like(w_re)
    out_im = np.zeros_like(w_im)
    for r, ((re_from, re_negate), (im_from, im_negate)) in enumerate(ROTATE_SELECT[bool(invert)]):
        pick = np.broadcast_to(rotation == r, w_re.shape)
        value = weighted[re_from][pick]
        out_re[pick] = neg(value, "rotate") if re_negate else value
        value = weighted[im_from][pick]
        out_im[pick] = neg(value, "rotate") if im_negate else value
    return out_re, out_im


def remap(bin_re, bin_im, table, blocks, n_log2=N_LOG2):
    """Output bins (natural order) of the given output block numbers."""
    terms = remap_terms(table, blocks, n_log2)
    w_re, w_im = weigh(bin_re, bin_im, terms)
    out_re, out_im = rotate_select(w_re, w_im, terms.rotation, table.invert)

    muted = ~terms.inside
    out_re[:, muted] = 0
    out_im[:, muted] = 0
    return out_re, out_im


# ------------------------------------------------------------------
# Inverse transform
# ------------------------------------------------------------------

def ifft_input_order(n_log2=N_LOG2):
    """Bin k(p) at IFFT input position p."""
    position = np.arange(1 << n_log2)
    return 2 * bitrev(position >> 1, n_log2 - 1) + (position & 1)


def _dit_stream(re, im, n_log2):
    """One interleaved stream: M = N/2 points in bit-reversed order to time order."""
    size = 1 << n_log2
    stages = n_log2 - 1
    table = twiddle_table(n_log2)
    index = np.arange(size // 2)

    for stage in range(0, stages - 1, 2):
        distance = 1 << stage
        if stage >= 2:
            length = 4 * distance
            quarter = (index % length) // distance
            exponent = (index % distance) * BR2[quarter]
            re, im = mulwc(re, im, (exponent * size // length) % size, table)

        _butterfly(re, im, distance, sat16, "ifft%d" % stage)

        # +j inside a stage pair
        rotate = index[((index & distance) != 0) & ((index & (2 * distance)) != 0)]
        re[:, rotate], im[:, rotate] = neg(im[:, rotate], "ifft%d" % stage), re[:, rotate]

        _butterfly(re, im, 2 * distance, sat16, "ifft%d" % (stage + 1))

    # lone last stage for an odd stage count
    if stages % 2 == 1:
        distance = 1 << (stages - 1)
        upper = index[(index & distance) != 0]
        exponent = (upper % distance) * size // (2 * distance)
        re[:, upper], im[:, upper] = mulwc(re[:, upper], im[:, upper], exponent, table)
        _butterfly(re, im, distance, sat16, "ifft%d" % (stages - 1))

    return re, im


def ifft_stream_to_time(stream_re, stream_im, n_log2=N_LOG2):
    """IFFT from its input stream (position order) to y[0 .. N-1]."""
    stream_re, stream_im = _as_frames(stream_re, stream_im)
    size = 1 << n_log2
    points = size // 2
    table = twiddle_table(n_log2)
    even_re, even_im = _dit_stream(stream_re[:, 0::2].copy(), stream_im[:, 0::2].copy(), n_log2)
    odd_re, odd_im = _dit_stream(stream_re[:, 1::2].copy(), stream_im[:, 1::2].copy(), n_log2)

    # two-parallel last stage
    odd_re, odd_im = mulwc(odd_re, odd_im, np.arange(points), table)
    y_re = np.concatenate([half(even_re + odd_re, "ifft_last"), half(even_re - odd_re, "ifft_last")], axis=1)
    y_im = np.concatenate([half(even_im + odd_im, "ifft_last"), half(even_im - odd_im, "ifft_last")], axis=1)
    return y_re, y_im


def bins_to_ifft_stream(bin_re, bin_im, n_log2=N_LOG2):
    order = ifft_input_order(n_log2)
    return bin_re[:, order], bin_im[:, order]


def ifft_time(bin_re, bin_im, n_log2=N_LOG2):
    return ifft_stream_to_time(*bins_to_ifft_stream(bin_re, bin_im, n_log2), n_log2)


# ------------------------------------------------------------------
# Overlap-add
# ------------------------------------------------------------------

def rounded_outputs(y_re, y_im):
    """(o + 4) >> 3 of every output sample, before the 12-bit limit."""
    points = y_re.shape[1] // 2
    tail_re = np.zeros_like(y_re[:, :points])
    tail_im = np.zeros_like(tail_re)
    tail_re[1:] = y_re[:-1, points:]
    tail_im[1:] = y_im[:-1, points:]
    return (y_re[:, :points] + tail_re + 4) >> 3, (y_im[:, :points] + tail_im + 4) >> 3


def overlap_add(y_re, y_im):
    """Output samples of every block; the first block takes a zero tail."""
    sum_re, sum_im = rounded_outputs(y_re, y_im)
    return sat12(sum_re, "output"), sat12(sum_im, "output")


def output_clips(y_re, y_im):
    """Whether sat12 limits I and Q of each output sample (STATUS.CLIP)."""
    sum_re, sum_im = rounded_outputs(y_re, y_im)
    return (sum_re > 2047) | (sum_re < -2048), (sum_im > 2047) | (sum_im < -2048)


# ------------------------------------------------------------------
# Whole chain
# ------------------------------------------------------------------

def switch_block(strobe_block):
    """Output block that first uses a table accepted at the strobe S0 + 1024 M."""
    return max(0, strobe_block - 2)


def tables_per_block(tables, blocks):
    """A table, a list with one table per block, or {first block: table}."""
    if isinstance(tables, SlotTable):
        return [tables] * blocks
    if isinstance(tables, dict):
        if 0 not in tables:
            raise ValueError("the schedule needs a table for block 0")
        schedule = []
        for block in range(blocks):
            first = max(key for key in tables if key <= block)
            schedule.append(tables[first])
        return schedule
    tables = list(tables)
    if len(tables) != blocks:
        raise ValueError("one table per block is needed")
    return tables


def simulate(samples, tables, n_log2=N_LOG2, revision=BASE_REVISION):
    """Run input blocks 0, 1, ... through the chain.

    samples holds one row of N/2 complex integer samples per input block, or
    is a dict {block: row} with zero rows for the blocks left out. tables is
    anything that tables_per_block takes. Every intermediate is returned,
    arrays shaped blocks x points (store: blocks x N/4 addresses x 4 lanes).
    From revision 3 on, clip_i and clip_q flag the output samples that sat12
    limited in I and in Q, and are None for earlier revisions.
    """
    if revision not in REVISIONS:
        raise ValueError("unknown revision %s" % revision)
    if isinstance(samples, dict):
        rows = np.zeros((max(samples) + 1, (1 << n_log2) // 2), dtype=complex)
        for block, values in samples.items():
            rows[block] = values
        samples = rows
    samples = np.array(samples, dtype=complex, ndmin=2)
    blocks = samples.shape[0]
    schedule = tables_per_block(tables, blocks)
    if revision < INVERT_REVISION and any(table.invert for table in schedule):
        raise ValueError("INVERT needs revision %d" % INVERT_REVISION)
    counts_before = dict(saturation_counts)

    x_re, x_im = frame(samples, n_log2)
    fft_re, fft_im = fft_stream(x_re, x_im, n_log2)
    store = bin_store(fft_re, fft_im, n_log2)
    bin_re, bin_im = store_read(store, n_log2)

    out_bin_re = np.zeros_like(bin_re)
    out_bin_im = np.zeros_like(bin_im)
    for block in range(blocks):
        block_re, block_im = remap(bin_re[block:block + 1], bin_im[block:block + 1],
                                   schedule[block], [block], n_log2)
        out_bin_re[block] = block_re[0]
        out_bin_im[block] = block_im[0]

    ifft_re, ifft_im = bins_to_ifft_stream(out_bin_re, out_bin_im, n_log2)
    y_re, y_im = ifft_stream_to_time(ifft_re, ifft_im, n_log2)
    out_re, out_im = overlap_add(y_re, y_im)
    clip_i, clip_q = output_clips(y_re, y_im) if revision >= CLIP_REVISION else (None, None)

    saturation = {tag: count - counts_before.get(tag, 0)
                  for tag, count in saturation_counts.items()
                  if count != counts_before.get(tag, 0)}
    return SimpleNamespace(x=x_re + 1j * x_im, fft_stream=fft_re + 1j * fft_im, store=store,
                           bins=bin_re + 1j * bin_im, weighted=out_bin_re + 1j * out_bin_im,
                           ifft_stream=ifft_re + 1j * ifft_im, y=y_re + 1j * y_im,
                           out=out_re + 1j * out_im, clip_i=clip_i, clip_q=clip_q,
                           tables=schedule, saturation=saturation)


# ------------------------------------------------------------------
# Moved tone
# ------------------------------------------------------------------

def tone(frequency, amplitude, blocks, phase=0.0, n_log2=N_LOG2):
    """Complex tone, frequency in bins of N, rounded to 12 bits, blocks x N/2."""
    points = 1 << (n_log2 - 1)
    time = np.arange(blocks * points)
    wave = amplitude * np.exp(2j * np.pi * (frequency * time / (1 << n_log2) + phase))
    wave = np.clip(np.rint(wave.real), -2048, 2047) + 1j * np.clip(np.rint(wave.imag), -2048, 2047)
    return wave.reshape(blocks, points)


def moved_tone_db(out, frequency, first_block=2, n_log2=N_LOG2):
    """Signal to error of the output against a tone at the given frequency.

    The reference is fitted with one complex gain over the output blocks from
    first_block on, so the slot's delay and phase drop out of the figure.
    """
    size = 1 << n_log2
    points = size // 2
    measured = np.asarray(out)[first_block:].reshape(-1)
    time = np.arange(first_block * points, first_block * points + measured.size)
    reference = np.exp(2j * np.pi * frequency * (time - size // 4) / size)
    gain = np.vdot(reference, measured) / np.vdot(reference, reference)
    error = measured - gain * reference
    ratio = np.sum(np.abs(gain * reference) ** 2) / np.sum(np.abs(error) ** 2)
    return 10.0 * np.log10(ratio), gain


# ------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------

def sample_words(values):
    values = np.asarray(values).reshape(-1)
    re = np.rint(values.real).astype(np.int64) & 0xFFF
    im = np.rint(values.imag).astype(np.int64) & 0xFFF
    return ["%06x" % ((i << 12) | q) for i, q in zip(re, im)]


def clip_words(clip_i, clip_q):
    """One hex digit per output sample: bit 1 saturated in I, bit 0 in Q."""
    flags = 2 * np.asarray(clip_i, dtype=np.int64).reshape(-1) + np.asarray(clip_q, dtype=np.int64).reshape(-1)
    return ["%x" % flag for flag in flags]


def read_words(lines):
    return [int(line.split("//")[0], 16) for line in lines if line.split("//")[0].strip()]


def read_sample_words(lines):
    values = []
    for line in lines:
        line = line.split("//")[0].strip()
        if not line:
            continue
        word = int(line, 16)
        re = (word >> 12) & 0xFFF
        im = word & 0xFFF
        values.append(complex(re - 4096 * (re >> 11), im - 4096 * (im >> 11)))
    return np.array(values)


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

# Error limits against numpy in LSB of the result, worst and rms. The IFFT
# is not scaled, so the rounding of its early twiddles grows through the
# later stages to about 2 LSB rms of y (a quarter LSB at the output).
FFT_LIMIT_LSB = (4.0, 1.0)
IFFT_LIMIT_LSB = (16.0, 2.5)


class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print("%-4s %-44s %s" % ("ok" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def _random_complex(rng, shape, limit):
    return rng.integers(-limit, limit + 1, shape) + 1j * rng.integers(-limit, limit + 1, shape)


def _self_test_operators(test):
    test.check("half rounds half up", list(half([-3, -2, -1, 0, 1, 2, 3])) == [-1, -1, 0, 0, 1, 1, 2])
    test.check("neg(-32768) = 32767", int(neg(-32768)) == 32767)
    test.check("sat12 limits", list(sat12([-5000, -2049, 2048, 5000])) == [-2048, -2048, 2047, 2047])

    y_re = np.array([[3, 4, -4, -5, 100, 200, 300, 400], [0, 0, 16000, -17000, 0, 0, 0, 0]])
    out = overlap_add(y_re, -y_re)
    test.check("overlap-add rounding and limit", out[0].tolist() == [[0, 1, 0, -1], [13, 25, 2038, -2048]]
               and out[1].tolist() == [[0, 0, 1, 1], [-12, -25, -2037, 2047]])

    cos, sin = twiddle_table()
    test.check("C(0), S(256), C(512), S(768)",
               (cos[0], sin[256], cos[512], sin[768]) == (16384, 16384, -16384, -16384))
    test.check("C(128) = S(128) = 11585", cos[128] == 11585 and sin[128] == 11585)
    test.check("rounded twiddles", (cos[1], sin[1], sin[3], sin[127], cos[200], cos[300], sin[300])
               == (16384, 101, 302, 11514, 5520, -4370, 15791))
    test.check("C and S odd and even symmetry",
               np.array_equal(cos[1:], cos[:0:-1]) and np.array_equal(sin[1:], -sin[:0:-1]))
    margin = twiddle_tie_margin()
    test.check("no twiddle near a rounding tie", margin > 1e-6, "margin %.3g" % margin)

    rng = np.random.default_rng(11)
    a = _random_complex(rng, (1, 4096), 32767)
    index = rng.integers(0, 1024, 4096)
    same = mulw(a.real.astype(np.int64), a.imag.astype(np.int64), np.zeros(4096, dtype=np.int64), (cos, sin))
    test.check("mulw(a, 0) = a", np.array_equal(same[0], a.real) and np.array_equal(same[1], a.imag))
    a = _random_complex(rng, (1, 4096), 20000)
    product = mulw(a.real.astype(np.int64), a.imag.astype(np.int64), index, (cos, sin))
    exact = a * (cos[index] - 1j * sin[index]) / 16384.0
    worst = np.max(np.abs(np.concatenate([product[0] - exact.real, product[1] - exact.imag])))
    test.check("mulw against complex product", worst <= 0.5 + 1e-9, "worst %.3f LSB" % worst)
    product = mulwc(a.real.astype(np.int64), a.imag.astype(np.int64), index, (cos, sin))
    exact = a * (cos[index] + 1j * sin[index]) / 16384.0
    worst = np.max(np.abs(np.concatenate([product[0] - exact.real, product[1] - exact.imag])))
    test.check("mulwc against complex product", worst <= 0.5 + 1e-9, "worst %.3f LSB" % worst)


def _self_test_transforms(test, n_log2):
    size = 1 << n_log2
    rng = np.random.default_rng(20 + n_log2)
    clear_saturation_counts()

    # forward: X * N/2 against numpy
    samples = np.concatenate([_random_complex(rng, (6, size // 2), 2047),
                              tone(size / 7.3, 2000, 2, n_log2=n_log2),
                              np.full((1, size // 2), 2047 - 2048j)])
    x_re, x_im = frame(samples, n_log2)
    bin_re, bin_im = fft_bins(x_re, x_im, n_log2)
    reference = np.fft.fft(x_re + 1j * x_im, axis=1) / (size // 2)
    error = np.concatenate([(bin_re - reference.real).ravel(), (bin_im - reference.imag).ravel()])
    worst = np.max(np.abs(error))
    rms = np.sqrt(np.mean(error ** 2))
    test.check("FFT N=%d against numpy" % size, worst <= FFT_LIMIT_LSB[0] and rms <= FFT_LIMIT_LSB[1],
               "worst %.2f LSB, rms %.2f LSB" % (worst, rms))
    test.check("FFT N=%d without saturation" % size, not saturation_counts, str(saturation_counts))

    # inverse: y * 2 / N against numpy, bins kept so that no stream overflows
    bins = np.concatenate([_random_complex(rng, (6, size), 400),
                           np.zeros((1, size)) + 0j])
    bins[-1, 3] = 16000 + 9000j
    bins[-1, size - 5] = -7000 + 12000j
    clear_saturation_counts()
    y_re, y_im = ifft_time(np.rint(bins.real).astype(np.int64), np.rint(bins.imag).astype(np.int64), n_log2)
    reference = np.fft.ifft(bins, axis=1) * (size // 2)
    error = np.concatenate([(y_re - reference.real).ravel(), (y_im - reference.imag).ravel()])
    worst = np.max(np.abs(error))
    rms = np.sqrt(np.mean(error ** 2))
    test.check("IFFT N=%d against numpy" % size, worst <= IFFT_LIMIT_LSB[0] and rms <= IFFT_LIMIT_LSB[1],
               "worst %.2f LSB, rms %.2f LSB" % (worst, rms))
    test.check("IFFT N=%d without saturation" % size, not saturation_counts, str(saturation_counts))

    order = ifft_input_order(n_log2)
    test.check("IFFT input order is a permutation", np.array_equal(np.sort(order), np.arange(size)))

    stream_re, stream_im = fft_stream(x_re, x_im, n_log2)
    store = bin_store(stream_re, stream_im, n_log2)
    read_re, read_im = store_read(store, n_log2)
    test.check("bin store address and lane", np.array_equal(read_re, bin_re) and np.array_equal(read_im, bin_im)
               and store[0, bitrev(1, n_log2 - 2), 2] == pack_word(stream_re[0, 5], stream_im[0, 5]))


def _self_test_remap(test):
    table = SlotTable([(100, 163, 200, 200), (990, 33, 0, 128)])
    slots = slot_map(table)
    inside = np.flatnonzero(slots.inside)
    expected = np.concatenate([np.arange(0, 34), np.arange(100, 164), np.arange(990, 1024)])
    test.check("slot spanning bin 0 and end test", np.array_equal(inside, expected))
    test.check("taper at the edges", list(slots.gain[[990, 991, 992, 993, 994, 33, 32, 0, 1020]])
               == [4096, 12288, 20480, 28672, 32768, 4096, 12288, 32768, 32768])
    test.check("trim 200 in slot 1", list(slots.gain[[100, 131, 163]]) == [6400, 51200, 6400])
    test.check("source = k + offset", int(slots.offset[131]) == 200 and int(slots.offset[5]) == 0)

    table = SlotTable([(500, 600, 0, 128), (200, 300, 0, 128), (550, 560, 0, 128)])
    slots = slot_map(table)
    test.check("non-ascending starts follow the search rule",
               list(slots.slot[[100, 250, 400, 520, 555, 580, 1000]]) == [2, 1, 1, 1, 2, 2, 2])
    test.check("bins outside their slot are muted",
               list(slots.inside[[100, 250, 400, 555, 580]]) == [False, True, False, True, False])

    table = SlotTable([(10, 20, 0, 0)])
    test.check("trim 0 mutes", not slot_map(table).gain.any())
    table.enable[:] = False
    test.check("no entry enabled mutes every bin", not slot_map(table).inside.any())

    words = SlotTable([(5, 9, 1023, 255), (1000, 4, 3, 64)]).registers()
    test.check("register words", words[:4] == [5, 0x8FFFFC09, 1000, 0x84000C04])
    test.check("register words round trip", SlotTable.from_registers(words).registers() == words)

    # rotation and block phase on a flat spectrum
    bins = np.full((1, 1024), 1000, dtype=np.int64)
    table = SlotTable([(0, 1023, 3, 128)])
    even = remap(bins, bins * 3 // 10, table, [0])
    odd = remap(bins, bins * 3 // 10, table, [1])
    test.check("(-j)^k rotation", list(even[0][0, 12:16]) == [1000, 300, -1000, -300]
               and list(even[1][0, 12:16]) == [300, -1000, -300, 1000])
    test.check("block phase with odd offset", np.array_equal(odd[0], -even[0]))


def _self_test_chain(test):
    # one slot over every bin: an impulse comes out 256 samples later
    samples = np.zeros((3, 512), dtype=complex)
    samples[1, 100] = 1500 - 700j
    result = simulate(samples, SlotTable([(0, 1023, 0, 128)]))
    peak = np.unravel_index(np.argmax(np.abs(result.out)), result.out.shape)
    test.check("impulse delay of 256 samples", tuple(int(v) for v in peak) == (1, 356),
               "peak at block %d sample %d, value %s" % (peak[0], peak[1], result.out[peak]))
    test.check("block 0 takes a zero tail", not result.out[0].any())

    samples = tone(131.5, 1024, 6)
    result = simulate(samples, SlotTable())
    test.check("muted table gives zero output", not result.out.any())
    result = simulate(np.zeros((4, 512)), SlotTable([(0, 1023, 7, 255)]))
    test.check("zero input gives zero output", not result.out.any())

    # an odd offset needs the block phase to stay continuous
    result = simulate(tone(332.37, 1024, 8, phase=0.3), SlotTable([(100, 163, 201, 128)]))
    ratio = moved_tone_db(result.out, 131.37)[0]
    test.check("moved tone with odd offset", ratio >= 55.0, "%.1f dB" % ratio)


def _self_test_clip(test):
    # 16379 and 16380 are the last sum that needs no limit and the first that
    # does; block 1 takes the tail of block 0
    y_re = np.array([[16379, 16380, -16388, -16389, 16376, 0, 0, 0],
                     [4, 0, 0, 0, 0, 0, 0, 0]])
    y_im = np.array([[0, 0, 0, 0, 0, 16379, -16388, -16389],
                     [0, 0, 0, 0, 0, 0, 0, 0]])
    clip_i, clip_q = output_clips(y_re, y_im)
    test.check("CLIP from (o + 4) >> 3 = 2048 and -2049 on",
               clip_i.tolist() == [[False, True, False, True], [True, False, False, False]]
               and clip_q.tolist() == [[False, False, False, False], [False, False, False, True]])

    samples = np.zeros((3, 512), dtype=complex)
    samples[1, 100] = 2047 - 2048j
    table = SlotTable([(512, 511, 0, 255)])
    result = simulate(samples, table, revision=CLIP_REVISION)
    flagged = result.clip_i | result.clip_q
    at_limit = np.isin(result.out.real, [2047, -2048]) | np.isin(result.out.imag, [2047, -2048])
    test.check("CLIP flags only at the output limits", not np.any(flagged & ~at_limit),
               "%d samples saturated" % np.count_nonzero(flagged))
    test.check("no CLIP flags before revision 3", simulate(samples, table).clip_i is None)


def _self_test_invert(test):
    # INVERT clear: revision 3's output, saturations and flags included
    rng = np.random.default_rng(40)
    samples = _random_complex(rng, (5, 512), 1900)
    table = SlotTable([(3, 40, 517, 255), (60, 300, 7, 200), (301, 301, 1000, 255),
                       (400, 700, 333, 128), (990, 20, 61, 255)])
    plain = simulate(samples, table, revision=CLIP_REVISION)
    clear = simulate(samples, table, revision=INVERT_REVISION)
    test.check("INVERT clear gives revision 3's output",
               np.array_equal(plain.out, clear.out) and np.array_equal(plain.clip_i, clear.clip_i)
               and np.array_equal(plain.clip_q, clear.clip_q) and plain.saturation == clear.saturation,
               "saturations %s" % clear.saturation)

    # plain column against step 6 of the base: swap for odd r, then negate
    values = np.array([-32768, -32767, -1, 0, 1, 32767], dtype=np.int64)
    w_re, w_im = [grid.reshape(1, -1) for grid in np.meshgrid(values, values)]
    w_re, w_im = np.repeat(w_re, 4, axis=0), np.repeat(w_im, 4, axis=0)
    rotation = np.arange(4).reshape(-1, 1)
    select = rotate_select(w_re, w_im, rotation)
    swap = np.broadcast_to(rotation % 2 == 1, w_re.shape)
    base_re = np.where(swap, w_im, w_re)
    base_im = np.where(swap, w_re, w_im)
    base_re = np.where(np.broadcast_to(rotation >= 2, w_re.shape), neg(base_re), base_re)
    base_im = np.where(np.broadcast_to((rotation == 1) | (rotation == 2), w_re.shape), neg(base_im), base_im)
    test.check("plain rotation select is the base's (-j)^r",
               np.array_equal(select[0], base_re) and np.array_equal(select[1], base_im))

    # mirrored source: k = start reads end + offset, k = end reads start + offset
    ramp = np.arange(1024, dtype=np.int64)[None, :]
    table = SlotTable([(100, 163, 200, 128), (990, 9, 50, 128)], invert=True)
    out = remap(ramp * 16, np.zeros_like(ramp), table, [0])
    terms = remap_terms(table, [0])
    test.check("mirrored source bins", list(terms.source[[100, 101, 163, 990, 1023, 0, 9]])
               == [363, 362, 300, 59, 26, 25, 16])
    inner = np.arange(104, 160)
    test.check("mirrored source read", np.array_equal(np.maximum(np.abs(out[0][0, inner]), np.abs(out[1][0, inner])),
                                                      16 * (463 - inner)))

    # rotation of an inverted half on a flat spectrum, D even
    bins = np.full((1, 1024), 1000, dtype=np.int64)
    table = SlotTable([(0, 1023, 3, 128)], invert=True)
    even = remap(bins, bins * 3 // 10, table, [0])
    test.check("inverted rotation select", list(even[0][0, 12:16]) == [1000, -300, -1000, 300]
               and list(even[1][0, 12:16]) == [-300, -1000, 300, 1000])

    # block phase from D: offset 4 is even, D = 1027 is odd
    table = SlotTable([(0, 1023, 4, 128)], invert=True)
    blocks = remap(np.repeat(bins, 2, axis=0), np.repeat(bins * 3 // 10, 2, axis=0), table, [0, 1])
    plain = remap(np.repeat(bins, 2, axis=0), np.repeat(bins * 3 // 10, 2, axis=0),
                  SlotTable([(0, 1023, 4, 128)]), [0, 1])
    test.check("block phase with odd D", np.array_equal(blocks[0][1], -blocks[0][0])
               and np.array_equal(plain[0][1], plain[0][0]))

    # Q' = -32768: the table passes Q' at r = 2 and 3, where the conjugate
    # followed by (-j)^r would give -32767
    clear_saturation_counts()
    low = np.full((1, 1024), -32768, dtype=np.int64)
    table = SlotTable([(0, 1023, 3, 255)], invert=True)
    inverted = remap(bins, low, table, [0])
    test.check("weight saturates Q' to -32768 from taper 160", saturation_counts.get("weight", 0) == 1020)
    plain = remap(bins, low, SlotTable([(0, 1023, 3, 255)]), [0])
    test.check("inverted select at Q' = -32768",
               list(inverted[0][0, 12:16]) == [1992, 32767, -1992, -32768]
               and list(inverted[1][0, 12:16]) == [32767, -1992, -32768, 1992],
               "I %s, Q %s" % (inverted[0][0, 12:16].tolist(), inverted[1][0, 12:16].tolist()))
    test.check("plain select at Q' = -32768",
               list(plain[0][0, 12:16]) == [1992, -32768, -1992, 32767]
               and list(plain[1][0, 12:16]) == [-32768, -1992, 32767, 1992])
    terms = remap_terms(table, [0])
    w_re, w_im = weigh(bins, low, terms)
    formula = rotate_select(w_re, neg(w_im), terms.rotation)
    differ = [int(k) for k in range(12, 16) if formula[0][0, k] != inverted[0][0, k]
              or formula[1][0, k] != inverted[1][0, k]]
    test.check("table differs from conj then (-j)^r at r = 2, 3 only", differ == [14, 15], str(differ))

    # a tone through an inverted slot lands at D - f, with odd and even D
    result = simulate(tone(331.37, 1024, 10, phase=0.1), SlotTable([(100, 163, 200, 128)], invert=True),
                      revision=INVERT_REVISION)
    mirrored = moved_tone_db(result.out, 463 - 331.37)[0]
    straight = moved_tone_db(result.out, 331.37 - 200)[0]
    test.check("inverted tone at its mirrored bin, D odd", mirrored >= 55.0 and straight < 10.0,
               "%.1f dB at 131.63, %.1f dB at 131.37" % (mirrored, straight))
    result = simulate(tone(332.37, 1024, 8, phase=0.3), SlotTable([(100, 163, 201, 128)], invert=True),
                      revision=INVERT_REVISION)
    mirrored = moved_tone_db(result.out, 464 - 332.37)[0]
    test.check("inverted tone at its mirrored bin, D even", mirrored >= 55.0, "%.1f dB" % mirrored)

    words = table.registers()
    test.check("SLOT_MODE word round trip", SlotTable.from_registers(words, table.mode_word()).invert
               and not SlotTable.from_registers(words).invert)
    try:
        simulate(np.zeros((2, 512)), table, revision=CLIP_REVISION)
        refused = False
    except ValueError:
        refused = True
    test.check("no INVERT before revision 4", refused)


def self_test(revision=BASE_REVISION):
    test = SelfTest()
    _self_test_operators(test)
    for n_log2 in (10, 9):
        _self_test_transforms(test, n_log2)
    _self_test_remap(test)
    _self_test_chain(test)
    if revision >= CLIP_REVISION:
        _self_test_clip(test)
    if revision >= INVERT_REVISION:
        _self_test_invert(test)
    print("self-test: %d failure(s)" % test.failures)
    return 1 if test.failures else 0


# ------------------------------------------------------------------
# Case replay
# ------------------------------------------------------------------

def replay_case(folder, revision):
    """Run a case folder's input and tables again and compare its vectors."""
    folder = pathlib.Path(folder)
    meta = {}
    for line in (folder / "meta.txt").read_text().splitlines():
        key, _, value = line.partition("=")
        meta[key.strip()] = value.strip()
    blocks = int(meta["blocks"])
    samples = read_sample_words((folder / "input.hex").read_text().splitlines()).reshape(blocks, -1)
    tables = {}
    for name in meta["tables"].split():
        words = read_words((folder / name).read_text().splitlines())
        mode = folder / name.replace("table", "mode")
        mode = read_words(mode.read_text().splitlines())[0] if mode.exists() else 0
        tables[int(meta[name.replace(".hex", "_from_output_block")])] = SlotTable.from_registers(words, mode)
    result = simulate(samples, tables, revision=revision)

    test = SelfTest()
    expected = read_sample_words((folder / "expect.hex").read_text().splitlines())
    test.check("%s expect.hex" % folder.name, np.array_equal(expected, result.out.reshape(-1)),
               "%d samples" % expected.size)
    clips = folder / "clip.hex"
    if revision >= CLIP_REVISION and clips.exists():
        flags = read_words(clips.read_text().splitlines())
        words = [int(word, 16) for word in clip_words(result.clip_i, result.clip_q)]
        test.check("%s clip.hex" % folder.name, flags == words,
                   "%d of %d samples saturated" % (np.count_nonzero(words), len(words)))
    return 1 if test.failures else 0


def main():
    parser = argparse.ArgumentParser(description="bhangra-css reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--revision", type=int, choices=REVISIONS, default=BASE_REVISION,
                        help="1 for the base (default), 3 adds the saturation flags of STATUS.CLIP, "
                             "4 the INVERT bit of each table half")
    parser.add_argument("--case", help="case folder whose vectors are computed again and compared")
    options = parser.parse_args()
    if options.self_test:
        return self_test(options.revision)
    if options.case:
        return replay_case(options.case, options.revision)
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
