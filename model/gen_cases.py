#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py   generates the testbench vector cases in tests/cases
# ------------------------------------------------------------------

import argparse
import pathlib
import sys
from types import SimpleNamespace

import numpy as np

sys.dont_write_bytecode = True
import css_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"
POINTS = 512
FULL_SCALE = 2048.0
SWITCH_STROBE_BLOCK = 5


class CaseError(Exception):
    pass


# ------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------

def _scale(wave, level_dbfs):
    """Scale to a complex rms of level_dbfs against a full-scale tone, round to 12 bits."""
    wave = wave * FULL_SCALE * 10.0 ** (level_dbfs / 20.0) / np.sqrt(np.mean(np.abs(wave) ** 2))
    clipped = np.count_nonzero((np.abs(wave.real) > 2047.5) | (np.abs(wave.imag) > 2047.5))
    if clipped:
        raise CaseError("input clips in %d samples" % clipped)
    return np.rint(wave.real) + 1j * np.rint(wave.imag)


def uniform_noise(seed, blocks, peak):
    """White noise with I and Q uniform in [-peak, peak], crest-limited by construction."""
    rng = np.random.default_rng(seed)
    shape = (blocks, POINTS)
    return rng.integers(-peak, peak + 1, shape) + 1j * rng.integers(-peak, peak + 1, shape)


def white_noise(seed, blocks, level_dbfs):
    rng = np.random.default_rng(seed)
    wave = rng.normal(size=blocks * POINTS) + 1j * rng.normal(size=blocks * POINTS)
    return _scale(wave, level_dbfs).reshape(blocks, POINTS)


# Carriers of the sub-band: centre bin, symbol rate in bins, roll-off, level in dB
CARRIERS = (
    (40, 60, 0.20, 0.0),
    (122, 70, 0.25, -2.0),
    (205, 40, 0.35, 1.5),
    (268, 64, 0.20, -1.0),
    (352, 72, 0.25, 0.5),
    (433, 28, 0.35, -4.0),
    (498, 66, 0.20, 2.0),
    (585, 74, 0.20, -0.5),
    (668, 56, 0.25, 1.0),
    (742, 44, 0.35, -3.0),
    (820, 72, 0.20, 0.0),
    (905, 60, 0.25, -1.5),
    (975, 50, 0.30, 1.0),
)
TONES = ((331.37, -18.0), (707.5, -22.0))


def subband(seed, blocks, level_dbfs):
    """Band-limited QPSK-like carriers, two tones and a low noise floor."""
    rng = np.random.default_rng(seed)
    length = blocks * POINTS
    frequency = np.fft.fftfreq(length) * 1024.0
    spectrum = np.zeros(length, dtype=complex)

    for centre, rate, rolloff, level in CARRIERS:
        distance = np.abs((frequency - centre + 512.0) % 1024.0 - 512.0)
        inner = rate * (1.0 - rolloff) / 2.0
        outer = rate * (1.0 + rolloff) / 2.0
        shape = np.where(distance <= inner, 1.0, 0.0)
        edge = (distance > inner) & (distance < outer)
        shape[edge] = 0.5 * (1.0 + np.cos(np.pi * (distance[edge] - inner) / (outer - inner)))
        noise = rng.normal(size=length) + 1j * rng.normal(size=length)
        spectrum += np.sqrt(shape) * noise * 10.0 ** (level / 20.0) / np.sqrt(rate)

    wave = np.fft.ifft(spectrum)
    carrier_rms = np.sqrt(np.mean(np.abs(wave) ** 2))
    time = np.arange(length)
    for bin_position, level in TONES:
        phase = rng.uniform(0.0, 2.0 * np.pi)
        wave += carrier_rms * 10.0 ** (level / 20.0) * np.exp(1j * (2.0 * np.pi * bin_position * time / 1024.0 + phase))
    floor = rng.normal(size=length) + 1j * rng.normal(size=length)
    wave += carrier_rms * 10.0 ** (-45.0 / 20.0) * floor / np.sqrt(2.0)
    return _scale(wave, level_dbfs).reshape(blocks, POINTS)


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def packed_table(seed, slots, disabled=()):
    """Ascending slots of 8 to 28 bins, the last one spanning bin 0."""
    rng = np.random.default_rng(seed)
    widths = rng.integers(8, 29, slots)
    widths[1] = 8
    widths[slots // 2] = 28
    gaps = rng.integers(0, 17, slots)
    gaps[3] = 0
    offsets = rng.integers(0, 1024, slots)
    trims = rng.integers(64, 201, slots)
    trims[0] = 64
    trims[slots // 3] = 200
    trims[slots - 5] = 128

    span = int(np.sum(widths[:-1]) + np.sum(gaps[:-1]))
    base = 1024 - span - int(widths[-1]) // 2
    end_of_last = base + span + int(widths[-1]) - 1 - 1024
    if base <= 0 or not 0 <= end_of_last < base:
        raise CaseError("slot layout does not fit")

    table = model.SlotTable()
    start = base
    entry = 0
    for slot in range(slots):
        while entry in disabled:
            table.set(entry, int(rng.integers(0, 1024)), int(rng.integers(0, 1024)),
                      int(rng.integers(0, 1024)), int(rng.integers(1, 256)), False)
            entry += 1
        table.set(entry, start, (start + int(widths[slot]) - 1) % 1024, int(offsets[slot]), int(trims[slot]))
        start += int(widths[slot]) + int(gaps[slot])
        entry += 1
    return table


def workload_table():
    return packed_table(101, 32)


def switch_table():
    return packed_table(202, 28, disabled=(5, 12, 19, 26))


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def case_workload():
    return SimpleNamespace(
        name="workload",
        description="32 enabled slots of 8 to 28 bins on a sub-band of 13 carriers and 2 tones",
        samples=subband(1, 10, -10.0),
        tables={0: (0, workload_table())},
        notes={"input_level": "-10 dBFS"})


def case_r1_tone():
    return SimpleNamespace(
        name="r1_tone",
        description="one slot at bins 100 to 163, offset 200, tone at source bin 331.37",
        samples=model.tone(331.37, 1024, 10, phase=0.1),
        tables={0: (0, model.SlotTable([(100, 163, 200, 128)]))},
        notes={"tone_bin": "331.37", "tone_amplitude": "1024", "moved_bin": "131.37"})


def case_r2_gaps():
    table = model.SlotTable([(32 * j, 32 * j + 23, 0, 128) for j in range(32)])
    return SimpleNamespace(
        name="r2_gaps",
        description="32 slots of 24 bins with 8-bin gaps on full-band noise, every gap bin zero",
        samples=white_noise(3, 6, -12.0),
        tables={0: (0, table)},
        notes={"input_level": "-12 dBFS", "gap_bins": "32 j + 24 to 32 j + 31"})


def case_r2_wrap():
    samples = np.full((8, POINTS), 800 - 600j)
    return SimpleNamespace(
        name="r2_wrap",
        description="one slot from bin 990 to bin 33, tone at bin 0 (constant 800 - 600j)",
        samples=samples,
        tables={0: (0, model.SlotTable([(990, 33, 0, 128)]))},
        notes={"tone_bin": "0", "tone_amplitude": "1000"})


def case_r8_oddslots():
    rng = np.random.default_rng(8)
    table = model.SlotTable()
    for j in range(32):
        start = 32 * j + 2 * (j % 8) + 1
        table.set(j, start, start, int(rng.integers(0, 1024)), int(rng.integers(64, 256)))
    return SimpleNamespace(
        name="r8_oddslots",
        description="32 one-bin slots at odd starts on full-band noise",
        samples=uniform_noise(4, 6, 1900),
        tables={0: (0, table)},
        notes={"input": "uniform noise, I and Q in -1900 to 1900 (-2.4 dBFS)",
               "starts": "32 j + 2 (j mod 8) + 1"})


def case_zero():
    return SimpleNamespace(
        name="zero",
        description="zero input with the workload table, zero output",
        samples=np.zeros((6, POINTS), dtype=complex),
        tables={0: (0, workload_table())},
        notes={})


def case_impulse():
    samples = np.zeros((6, POINTS), dtype=complex)
    samples[1, 100] = 1500 - 700j
    return SimpleNamespace(
        name="impulse",
        description="one slot over every bin, impulse 1500 - 700j at sample 100 of block 1",
        samples=samples,
        tables={0: (0, model.SlotTable([(0, 1023, 0, 128)]))},
        notes={"impulse_block": "1", "impulse_sample": "100",
               "impulse_cycle": "S0 + 1024 + 2 * 100 + 1 (first cycle of the pair)",
               "peak_block": "1", "peak_sample": "356",
               "peak_cycle": "S0 + 3645 + 1024 + 2 * 356 = S0 + 5381",
               "latency": "4156 (5381 - 1225)"})


def case_switch():
    switch_at = model.switch_block(SWITCH_STROBE_BLOCK)
    return SimpleNamespace(
        name="switch",
        description="table0 from the first strobe, table1 armed before the strobe at M = 5",
        samples=subband(5, 10, -10.0),
        tables={0: (0, workload_table()), switch_at: (1, switch_table())},
        notes={"input_level": "-10 dBFS",
               "table0_commit": "armed before the first strobe, used from output block 0",
               "switch_strobe_block": str(SWITCH_STROBE_BLOCK),
               "switch_strobe_cycle": "S0 + %d" % (1024 * SWITCH_STROBE_BLOCK),
               "switch_rule": "output block max(0, M - 2)",
               "switch_block": str(switch_at),
               "switch_first_sample_cycle": "S0 + %d" % (1024 * SWITCH_STROBE_BLOCK + 1597)})


# Amplitude before clipping and phase in cycles of the saturation tone, per block
SATURATE_BIN = 974
SATURATE_TONE = ((2334, 0.362), (2843, 0.945), (2577, 0.621), (2968, 0.274), (2942, 0.827), (2635, 0.228))

# Slot centre, width, trim and source offset from the tone bin. The pairs lie
# 512, 256, 128 and 64 bins apart, so that the copies meet in the first four
# IFFT stages as well as in the later ones.
SATURATE_SLOTS = (
    (127, 10, 224, -1),
    (444, 11, 255, -1),
    (486, 10, 160, 0),
    (550, 12, 224, -1),
    (639, 9, 255, 0),
    (700, 12, 224, 0),
    (808, 13, 192, 1),
    (936, 13, 160, 0),
)


def case_saturate():
    time = np.arange(POINTS)
    samples = np.zeros((len(SATURATE_TONE), POINTS), dtype=complex)
    for block, (amplitude, phase) in enumerate(SATURATE_TONE):
        wave = amplitude * np.exp(2j * np.pi * (SATURATE_BIN * time / 1024.0 + phase))
        samples[block] = np.clip(np.rint(wave.real), -2048, 2047) + 1j * np.clip(np.rint(wave.imag), -2048, 2047)

    table = model.SlotTable()
    for entry, (centre, width, trim, shift) in enumerate(SATURATE_SLOTS):
        start = centre - width // 2
        table.set(entry, start, start + width - 1, (SATURATE_BIN + shift - centre) % 1024, trim)
    return SimpleNamespace(
        name="saturate",
        description="clipped full-scale tone at source bin %d copied into 8 slots with trims 160 to 255"
                    % SATURATE_BIN,
        samples=samples,
        tables={0: (0, table)},
        saturates=True,
        notes={"tone_bin": str(SATURATE_BIN),
               "tone_amplitude": "%d to %d before clipping to 12 bits, new phase every block"
                                 % (min(a for a, _ in SATURATE_TONE), max(a for a, _ in SATURATE_TONE)),
               "slot_pairs": "512, 256, 128 and 64 bins apart"})


def case_short():
    samples = subband(1, 10, -10.0)[:6]
    samples[2, 77] = 0
    samples[3, 300] = 0
    return SimpleNamespace(
        name="short",
        description="workload table and signal with no sample in pair 77 of block 2 and pair 300 of block 3",
        samples=samples,
        tables={0: (0, workload_table())},
        notes={"input_level": "-10 dBFS", "missing_pairs": "block 2 pair 77, block 3 pair 300",
               "input_hex": "holds 000000 for the missing pairs; the testbench drives no in_valid there"})


# Revision 3. One slot passes every bin at trim 129 (gain 1.0078), its
# taper at bins 508 to 515, so that a slow envelope comes out 256 samples
# later at 129/128 of its level. Output blocks 0 to 5 hold a raised-cosine
# peak at samples 300 to 340, and blocks 1 to 6 a plateau at samples 30 to
# 89. The peak levels were searched with the model, block by block,
# so that each peak reaches exactly the value that its row names.
CLIP_BLOCKS = 7
CLIP_TRIM = 129
CLIP_DELAY = 256
CLIP_PEAK_START = 300
CLIP_PEAK_WIDTH = 40
CLIP_PLATEAU_START = 30
CLIP_PLATEAU_LENGTH = 60
CLIP_RAMP = 16

# Peak level, wanted (o + 4) >> 3 at the extreme of I and of Q, or None
# where that part stays far from the limits
CLIP_PEAKS = (
    (2031 - 2032.75j, 2047, -2048),
    (-2032 + 2029.25j, -2048, 2047),
    (2033.25 + 1000j, 2048, None),
    (-2035.25 - 1000j, -2049, None),
    (-1000 + 2030.5j, None, 2048),
    (1000 - 2034.5j, None, -2049),
)
CLIP_PLATEAUS = (2047, -2048j, -2048, 2047j, 2047 + 2047j, -2048 + 2047j)


def clip_envelope():
    """Peaks and plateaus in output time, 256 samples ahead of the input."""
    length = (CLIP_BLOCKS + 1) * POINTS
    wave = np.zeros(length, dtype=complex)
    ramp = 0.5 - 0.5 * np.cos(np.pi * (np.arange(CLIP_RAMP) + 0.5) / CLIP_RAMP)
    for block, level in enumerate(CLIP_PLATEAUS, start=1):
        first = block * POINTS + CLIP_PLATEAU_START
        last = first + CLIP_PLATEAU_LENGTH
        wave[first - CLIP_RAMP:first] += level * ramp
        wave[first:last] += level
        wave[last:last + CLIP_RAMP] += level * ramp[::-1]
    shape = np.sin(np.pi * np.arange(CLIP_PEAK_WIDTH + 1) / CLIP_PEAK_WIDTH) ** 2
    for block, (level, _, _) in enumerate(CLIP_PEAKS):
        first = block * POINTS + CLIP_PEAK_START
        wave[first:first + CLIP_PEAK_WIDTH + 1] += level * shape
    return wave


def case_clip():
    wave = clip_envelope()[CLIP_DELAY:CLIP_DELAY + CLIP_BLOCKS * POINTS]
    samples = np.clip(np.rint(wave.real), -2048, 2047) + 1j * np.clip(np.rint(wave.imag), -2048, 2047)
    return SimpleNamespace(
        name="clip",
        description="plateaus and peaks at the 12-bit output limits through one slot over every bin at trim %d"
                    % CLIP_TRIM,
        samples=samples.reshape(CLIP_BLOCKS, POINTS),
        tables={0: (0, model.SlotTable([(512, 511, 0, CLIP_TRIM)]))},
        saturates=True,
        revision=3,
        notes={"revision": "3",
               "clip_hex": "one line per output sample, bit 1 saturated in I, bit 0 saturated in Q",
               "peaks": "output samples %d to %d of blocks 0 to %d"
                        % (CLIP_PEAK_START, CLIP_PEAK_START + CLIP_PEAK_WIDTH, len(CLIP_PEAKS) - 1),
               "plateaus": "output samples %d to %d of blocks 1 to %d, with ramps of %d samples"
                           % (CLIP_PLATEAU_START, CLIP_PLATEAU_START + CLIP_PLATEAU_LENGTH - 1,
                              len(CLIP_PLATEAUS), CLIP_RAMP)})


# Revision 4. Every case runs through an inverted half. D is START + END
# + OFFSET of a slot, and an inverted slot moves source bin s to D - s.
def case_invert_tone():
    table = model.SlotTable([(100, 163, 200, 128)], invert=True)
    return SimpleNamespace(
        name="invert_tone",
        description="r1 tone at source bin 331.37 through the r1 slot of an inverted half (D = 463)",
        samples=model.tone(331.37, 1024, 10, phase=0.1),
        tables={0: (0, table)},
        revision=4,
        notes={"revision": "4", "tone_bin": "331.37", "tone_amplitude": "1024",
               "moved_bin": "131.63 (D - 331.37)"})


# The widest slot of a packed table is raised to TRIM 255. In the odd
# blocks a clipped tone lands on its bin k0 or k0 - 1 with Q at the
# negative rail, so that Q' saturates to -32768 at r = 3 and r = 2.
WIDE_BLOCKS = 10
WIDE_SLOT = 16
WIDE_TRIM = 255
WIDE_INTO_SLOT = 6
WIDE_TONE_AMPLITUDE = 2700
WIDE_BURSTS = {1: 0, 3: 1, 5: 0, 7: 1, 9: 0}


def case_invert_wide():
    table = packed_table(404, 32)
    table.invert = True
    table.trim[WIDE_SLOT] = WIDE_TRIM
    mirror = int(table.start[WIDE_SLOT] + table.end[WIDE_SLOT] + table.offset[WIDE_SLOT])
    target = int(table.start[WIDE_SLOT]) + WIDE_INTO_SLOT

    samples = subband(7, WIDE_BLOCKS, -12.0)
    time = np.arange(POINTS)
    for block, step in WIDE_BURSTS.items():
        source = (mirror - target + step) % 1024
        mix = samples[block] + WIDE_TONE_AMPLITUDE * np.exp(2j * np.pi * (source * time / 1024.0 - 0.25))
        samples[block] = np.clip(np.rint(mix.real), -2048, 2047) + 1j * np.clip(np.rint(mix.imag), -2048, 2047)
    return SimpleNamespace(
        name="invert_wide",
        description="sub-band through 32 inverted slots, clipped tone bursts that saturate Q' of one bin",
        samples=samples,
        tables={0: (0, table)},
        saturates=True,
        revision=4,
        notes={"revision": "4", "input_level": "-12 dBFS, with the bursts clipped to 12 bits",
               "bursts": "blocks %s, amplitude %d, Q at the negative rail"
                         % (" ".join(str(block) for block in WIDE_BURSTS), WIDE_TONE_AMPLITUDE),
               "saturated_bins": "entry %d at TRIM %d, output bins %d and %d"
                                 % (WIDE_SLOT, WIDE_TRIM, target, target - 1)})


# Both halves hold the same slots and only INVERT differs. The inverted
# half is committed for the strobe at M = 4, so output block 2 is the
# first that it shapes.
INVERT_STROBE_BLOCK = 4
COMMIT_SLOTS = ((40, 95, 150, 128), (200, 263, 701, 160), (500, 531, 21, 100), (990, 40, 512, 128))


def case_invert_commit():
    switch_at = model.switch_block(INVERT_STROBE_BLOCK)
    return SimpleNamespace(
        name="invert_commit",
        description="the same four slots in both halves, INVERT set in the half committed at M = %d"
                    % INVERT_STROBE_BLOCK,
        samples=subband(9, 6, -10.0),
        tables={0: (0, model.SlotTable(COMMIT_SLOTS)),
                switch_at: (1, model.SlotTable(COMMIT_SLOTS, invert=True))},
        revision=4,
        notes={"revision": "4", "input_level": "-10 dBFS",
               "switch_strobe_block": str(INVERT_STROBE_BLOCK),
               "switch_block": str(switch_at),
               "mirrors": " ".join(str(start + end + offset) for start, end, offset, _ in COMMIT_SLOTS)})


CASE_BUILDERS = (case_workload, case_r1_tone, case_r2_gaps, case_r2_wrap, case_r8_oddslots,
                 case_zero, case_impulse, case_switch, case_short, case_saturate, case_clip,
                 case_invert_tone, case_invert_wide, case_invert_commit)


# ------------------------------------------------------------------
# Case checks
# ------------------------------------------------------------------

def check_case(case, result):
    """Properties each case is built to show; raises CaseError."""
    findings = {}
    if result.saturation and not getattr(case, "saturates", False):
        raise CaseError("saturates: %s" % result.saturation)

    if case.name == "saturate":
        wanted = ["weight", "mulwc", "ifft_last", "output"] + ["ifft%d" % stage for stage in range(9)]
        missing = [tag for tag in wanted if not result.saturation.get(tag)]
        if missing:
            raise CaseError("no saturation in %s" % " ".join(missing))
        forward = [tag for tag in result.saturation if tag.startswith("fft") or tag == "mulw"]
        if forward:
            raise CaseError("the FFT saturates in %s" % " ".join(forward))

    if case.name == "r2_gaps":
        gaps = np.array([32 * j + 24 + g for j in range(32) for g in range(8)])
        if np.any(result.weighted[:, gaps]):
            raise CaseError("a gap bin is not zero at the IFFT input")
        slots = np.setdiff1d(np.arange(1024), gaps)
        if np.count_nonzero(result.weighted[:, slots]) < 0.95 * result.weighted[:, slots].size:
            raise CaseError("slot bins are mostly zero")
        findings["gap_bins_zero"] = "all %d gap bins in every block" % gaps.size

    if case.name == "r2_wrap":
        table = result.tables[0]
        gain = model.slot_map(table).gain
        edge = np.r_[1020:1024, 0:4]
        if np.any(gain[edge] != 128 * 256):
            raise CaseError("bins 1020 to 3 are not at full gain")
        steady = result.out[2:]
        level = 20.0 * np.log10(np.abs(np.mean(steady)) / abs(case.samples[0, 0]))
        ripple = np.max(np.abs(steady - case.samples[0, 0]))
        if abs(level) > 0.1:
            raise CaseError("tone level %.3f dB" % level)
        findings["tone_level"] = "%.4f dB (blocks 2 to 7 against the input)" % level
        findings["tone_worst_deviation"] = "%.1f LSB" % ripple

    if case.name == "impulse":
        peak = np.unravel_index(np.argmax(np.abs(result.out)), result.out.shape)
        if (int(peak[0]), int(peak[1])) != (1, 356):
            raise CaseError("peak at block %d sample %d" % peak)
        findings["peak_value"] = "%d %+dj" % (result.out[peak].real, result.out[peak].imag)

    if case.name == "zero" and np.any(result.out):
        raise CaseError("output not zero")

    if case.name == "r1_tone":
        ratio = model.moved_tone_db(result.out, 131.37)[0]
        findings["moved_tone"] = "%.1f dB against the ideal shifted tone (blocks 2 to 9)" % ratio

    if case.name == "clip":
        findings.update(check_clip(result))

    if case.name == "invert_tone":
        ratio = model.moved_tone_db(result.out, 463 - 331.37)[0]
        straight = model.moved_tone_db(result.out, 331.37 - 200)[0]
        if ratio < 55.0:
            raise CaseError("mirrored tone at %.1f dB" % ratio)
        findings["moved_tone"] = "%.1f dB against the ideal tone at bin 131.63 (blocks 2 to 9)" % ratio
        findings["unmirrored_tone"] = "%.1f dB against a tone at bin 131.37" % straight

    if case.name == "invert_wide":
        findings.update(check_invert_wide(result))

    if case.name == "invert_commit":
        findings.update(check_invert_commit(case, result))

    if case.name == "switch":
        alone = model.simulate(case.samples, case.tables[0][1])
        changed = [block for block in range(len(case.samples))
                   if np.any(alone.out[block] != result.out[block])]
        if not changed or changed[0] != model.switch_block(SWITCH_STROBE_BLOCK):
            raise CaseError("output departs from table0 at block %s" % changed[:1])

    return findings


def formula_output(result):
    """Output with the conjugate followed by the plain rotation select in
    place of the inverted column."""
    bin_re = result.bins.real.astype(np.int64)
    bin_im = result.bins.imag.astype(np.int64)
    weighted = np.zeros_like(result.weighted)
    for block, table in enumerate(result.tables):
        terms = model.remap_terms(table, [block])
        w_re, w_im = model.weigh(bin_re[block:block + 1], bin_im[block:block + 1], terms)
        if table.invert:
            w_im = model.neg(w_im)
        out_re, out_im = model.rotate_select(w_re, w_im, terms.rotation)
        out_re[:, ~terms.inside] = 0
        out_im[:, ~terms.inside] = 0
        weighted[block] = out_re[0] + 1j * out_im[0]
    y_re, y_im = model.ifft_time(weighted.real.astype(np.int64), weighted.imag.astype(np.int64))
    out_re, out_im = model.overlap_add(y_re, y_im)
    return out_re + 1j * out_im


def check_invert_wide(result):
    """Q' = -32768 at r = 2 and 3 in the inverted slot, and an output that
    tells the table from the conjugate followed by (-j)^r."""
    forward = [tag for tag in result.saturation if tag.startswith("fft") or tag == "mulw"]
    if forward:
        raise CaseError("the FFT saturates in %s" % " ".join(forward))
    bin_re = result.bins.real.astype(np.int64)
    bin_im = result.bins.imag.astype(np.int64)
    events = {}
    for block, table in enumerate(result.tables):
        terms = model.remap_terms(table, [block])
        _, w_im = model.weigh(bin_re[block:block + 1], bin_im[block:block + 1], terms)
        low = (w_im[0] == -32768) & terms.inside
        for r in range(4):
            count = int(np.count_nonzero(low & (terms.rotation[0] == r)))
            if count:
                events.setdefault(r, []).append(block)
    if 2 not in events or 3 not in events:
        raise CaseError("Q' = -32768 only at r = %s" % sorted(events))
    differ = int(np.count_nonzero(formula_output(result) != result.out))
    if differ == 0:
        raise CaseError("the conjugate followed by (-j)^r gives the same output")
    findings = {"q_at_negative_rail": ", ".join("r = %d in block %s" % (r, " ".join(map(str, blocks)))
                                                for r, blocks in sorted(events.items())),
                "against_conj_then_rotation": "%d output samples differ" % differ}
    return findings


def check_invert_commit(case, result):
    """Blocks ahead of the switch equal the plain half alone, blocks after
    the switched one the inverted half alone."""
    switch_at = model.switch_block(INVERT_STROBE_BLOCK)
    plain = model.simulate(case.samples, case.tables[0][1], revision=4).out
    inverted = model.simulate(case.samples, case.tables[switch_at][1], revision=4).out
    blocks = len(case.samples)
    before = all(np.array_equal(plain[block], result.out[block]) for block in range(switch_at))
    after = all(np.array_equal(inverted[block], result.out[block]) for block in range(switch_at + 1, blocks))
    if not before or not after or np.array_equal(plain[switch_at], result.out[switch_at]):
        raise CaseError("output does not change halves at block %d" % switch_at)
    if any(np.array_equal(plain[block], inverted[block]) for block in range(blocks)):
        raise CaseError("an output block is the same in both halves")
    return {"plain_blocks": "0 to %d equal to the plain half alone" % (switch_at - 1),
            "inverted_blocks": "%d to %d equal to the inverted half alone" % (switch_at + 1, blocks - 1)}


def _extreme(values, wanted):
    return values.max() if wanted > 0 else values.min()


def check_clip(result):
    """Exact limits of the peaks, and clip runs only on the plateaus."""
    if set(result.saturation) != {"output"}:
        raise CaseError("saturates ahead of the output: %s" % result.saturation)
    sum_i, sum_q = model.rounded_outputs(result.y.real.astype(np.int64), result.y.imag.astype(np.int64))
    clip = result.clip_i | result.clip_q
    findings = {}

    for block, (_, wanted_i, wanted_q) in enumerate(CLIP_PEAKS):
        half = slice(POINTS // 2, POINTS)
        for part, values, wanted in (("I", sum_i[block, half], wanted_i), ("Q", sum_q[block, half], wanted_q)):
            if wanted is None:
                if values.max() > 2047 or values.min() < -2048:
                    raise CaseError("block %d saturates in %s" % (block, part))
                continue
            if _extreme(values, wanted) != wanted or values.max() > max(wanted, 2047) \
                    or values.min() < min(wanted, -2048):
                raise CaseError("block %d reaches %d in %s, wanted %d"
                                % (block, _extreme(values, wanted), part, wanted))
        text = ", ".join("%s %d" % (part, wanted) for part, wanted in (("I", wanted_i), ("Q", wanted_q))
                         if wanted is not None)
        count = int(np.count_nonzero(clip[block, half]))
        findings["peak_block%d" % block] = "%s, %d samples saturated" % (text, count)

    # the testbench needs five different phases of the first and of the last
    # saturated sample against reg_clk, whose period holds five output samples
    firsts = []
    lasts = []
    for block in range(1, len(CLIP_PLATEAUS) + 1):
        run = np.flatnonzero(clip[block, :POINTS // 2])
        if run.size == 0:
            raise CaseError("plateau of block %d does not saturate" % block)
        firsts.append(block * POINTS + int(run[0]))
        lasts.append(block * POINTS + int(run[-1]))
        findings["plateau_block%d" % block] = "saturated from sample %d to %d" % (run[0], run[-1])
    if len({first % 5 for first in firsts[:5]}) != 5 or len({last % 5 for last in lasts[:5]}) != 5:
        raise CaseError("first or last saturated samples of blocks 1 to 5 share a phase")
    return findings


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

def case_files(case):
    """File name to text, for one case."""
    first_blocks = sorted(case.tables)
    schedule = {block: table for block, (_, table) in case.tables.items()}
    revision = getattr(case, "revision", model.BASE_REVISION)
    result = model.simulate(case.samples, schedule, revision=revision)
    findings = check_case(case, result)
    blocks = len(case.samples)
    mark = "// generated by %s\n" % GENERATOR

    files = {}
    files["input.hex"] = "\n".join(model.sample_words(case.samples)) + "\n" + mark
    files["expect.hex"] = "\n".join(model.sample_words(result.out)) + "\n" + mark
    if revision >= model.CLIP_REVISION:
        files["clip.hex"] = "\n".join(model.clip_words(result.clip_i, result.clip_q)) + "\n" + mark
    for block in first_blocks:
        number, table = case.tables[block]
        files["table%d.hex" % number] = "\n".join("%08x" % word for word in table.registers()) + "\n" + mark
        if revision >= model.INVERT_REVISION:
            files["mode%d.hex" % number] = "%08x\n" % table.mode_word() + mark

    meta = [
        ("case", case.name),
        ("generated_by", GENERATOR),
        ("description", case.description),
        ("blocks", str(blocks)),
        ("input_lines", str(blocks * POINTS)),
        ("expect_lines", str(blocks * POINTS)),
        ("tables", " ".join("table%d.hex" % case.tables[block][0] for block in first_blocks)),
    ]
    for block in first_blocks:
        meta.append(("table%d_from_output_block" % case.tables[block][0], str(block)))
    meta.append(("enabled_slots", " ".join(str(int(case.tables[block][1].enable.sum())) for block in first_blocks)))
    if revision >= model.INVERT_REVISION:
        meta.append(("invert", " ".join(str(case.tables[block][1].mode_word()) for block in first_blocks)))
    meta += sorted(case.notes.items())
    meta += sorted(findings.items())
    peak = np.max(np.abs(np.concatenate([result.out.real.ravel(), result.out.imag.ravel()])))
    meta.append(("output_peak", "%d" % peak))
    meta.append(("output_rms", "%.1f" % np.sqrt(np.mean(np.abs(result.out) ** 2))))
    if result.saturation:
        meta.append(("saturations", " ".join("%s %d" % item for item in sorted(result.saturation.items()))))
    else:
        meta.append(("saturations", "0"))
    width = max(len(key) for key, _ in meta)
    files["meta.txt"] = "".join("%-*s = %s\n" % (width, key, value) for key, value in meta)
    return files, findings


def main():
    parser = argparse.ArgumentParser(description="write the testbench vector cases")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("--only", nargs="*", help="case names")
    options = parser.parse_args()

    failures = 0
    for builder in CASE_BUILDERS:
        name = builder.__name__[len("case_"):]
        if options.only and name not in options.only:
            continue
        try:
            case = builder()
            files, findings = case_files(case)
        except CaseError as error:
            print("FAIL %s: %s" % (name, error))
            failures += 1
            continue

        folder = options.out / case.name
        if options.check:
            stale = [name for name, text in files.items()
                     if not (folder / name).exists() or (folder / name).read_text() != text]
            print("%-4s %-12s %s" % ("FAIL" if stale else "ok", case.name, " ".join(stale)))
            failures += bool(stale)
            continue

        folder.mkdir(parents=True, exist_ok=True)
        for old in list(folder.glob("table*.hex")) + list(folder.glob("mode*.hex")):
            if old.name not in files:
                old.unlink()
        for name, text in files.items():
            (folder / name).write_text(text)
        size = sum(len(text) for text in files.values())
        print("%-12s %2d blocks %6d bytes  %s" % (case.name, len(case.samples), size,
                                                  "  ".join("%s %s" % item for item in findings.items())))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
