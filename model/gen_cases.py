# Ratline-MIMO test case generator

import argparse
import itertools
import os
import shutil
import sys
import time

import numpy

import ratline_model as model

CASES_DIRECTORY = os.path.join(model.ROOT, "tests", "cases")

# Per-antenna received signal power in input LSB^2 (in-phase rms about 410, 5 sigma below clipping)
SIGNAL_POWER = 2 * 410.0 ** 2
ABSENT_GAIN = 0.3
NATS_PER_LLR = 0.5

# SCALE of the tie case, well above the rule, so that a path a few fine units off moves an LLR
TIE_SCALE = 600
TIE_TONES = 16

# SCALE of the unsaturated case, so that the last paths of the list show in the LLRs
UNSATURATED_SCALE = 8

# Entry magnitude of the strong case: a column norm of 3800 LSB, about 2350 fine units of diagonal at 64-QAM
STRONG_AMPLITUDE = 1900

# SCALE of the strong case, far below the rule, so that a metric error moves unsaturated LLRs
STRONG_SCALE = 16

# SCALE of the late case, well above the rule as in ranks, and the L2 norm of its
# columns 0 and 1 in LSB: 16-QAM turns 205 LSB into a diagonal of about 260 fine units
LATE_SCALE = 600
LATE_NORM = 205


def config_word(nss, modulations):
    mod = 0
    for stream, code in enumerate(modulations):
        mod |= code << (2 * stream)
    return (nss - 1) | (mod << 2)


def tones_word(tones):
    return tones // 4 - 1


def quantize(values):
    return numpy.clip(numpy.round(values), -2047, 2047).astype(int)


def complex_quantize(values):
    return quantize(values.real) + 1j * quantize(values.imag)


def random_channel(rng, tones, nss):
    """Rayleigh columns in input LSBs, absent columns weaker."""
    power = SIGNAL_POWER / nss
    channel = (rng.normal(size=(tones, 4, 4)) + 1j * rng.normal(size=(tones, 4, 4))) * numpy.sqrt(power / 2)
    channel[:, :, nss:] *= ABSENT_GAIN
    return complex_quantize(channel)


def random_symbols(rng, tones, modulations, nss):
    """Odd-integer levels per stream and their unit-power values."""
    levels = numpy.zeros((tones, 4), dtype=complex)
    values = numpy.zeros((tones, 4), dtype=complex)
    for stream in range(nss):
        count = model.LEVELS[modulations[stream]]
        alphabet = numpy.arange(-(count - 1), count, 2)
        symbol = rng.choice(alphabet, tones) + 1j * rng.choice(alphabet, tones)
        levels[:, stream] = symbol
        values[:, stream] = symbol / numpy.sqrt(2 * (count * count - 1) / 3)
    return levels, values


def noise_power(snr_db):
    return SIGNAL_POWER * 10 ** (-snr_db / 10)


def received(rng, channel, values, snr_db):
    noise = (rng.normal(size=values.shape) + 1j * rng.normal(size=values.shape)) * numpy.sqrt(noise_power(snr_db) / 2)
    return complex_quantize(numpy.einsum("tac,tc->ta", channel, values) + noise)


def beat_word(rng, samples, junk):
    word = model.pack_samples([(int(value.real), int(value.imag)) for value in samples])
    if junk:
        word |= int(rng.integers(0, 1 << 32)) << 96
    return word


def fine_noise_variance(snr_db):
    """Noise variance per real part in fine units of 1/4 input LSB."""
    return noise_power(snr_db) / 2 * 4 ** 2


def median_diagonal(channel, nss, modulations):
    """Median active diagonal of G over the tones, in fine units."""
    settings = model.Settings(config_word(nss, modulations), 0, 0)
    diagonals = []
    for tone in range(channel.shape[0]):
        columns = [[(int(channel[tone, a, c].real), int(channel[tone, a, c].imag)) for a in range(4)]
                   for c in range(4)]
        _, r_word, _, perm = model.qr(columns, settings)
        scaled = model.unpack_r_word(r_word)
        exponents = model.position_exponents(perm, settings)
        diagonals.extend(scaled[p][p][0] << (model.FINE_SHIFT - exponents[p]) for p in range(nss))
    return float(numpy.median(diagonals))


def llr_scale(channel, nss, modulations, snr_db):
    """SCALE = 8192 r / sigma^2 in fine units, with r the median active diagonal."""
    reference = median_diagonal(channel, nss, modulations)
    scale = max(1, round(4096 * reference / (NATS_PER_LLR * fine_noise_variance(snr_db))))

    # Refuse a case whose rule would need the clamp, so that its LLRs stay max-log
    if scale > model.SCALE_MASK:
        raise ValueError("SCALE %d for %.1f dB exceeds 12 bits" % (scale, snr_db))
    return int(scale)


class Ppdu:
    """One PPDU's content: channel, symbols and received vectors."""

    def __init__(self, rng, nss, modulations, tones, symbols, snr_db, channel=None, junk=True):
        self.nss = nss
        self.modulations = modulations
        self.tones = tones
        self.snr_db = snr_db
        self.junk = junk
        self.channel = random_channel(rng, tones, nss) if channel is None else channel
        self.levels = []
        self.vectors = []
        for _ in range(symbols):
            levels, values = random_symbols(rng, tones, modulations, nss)
            self.levels.append(levels)
            self.vectors.append(received(rng, self.channel, values, snr_db))
        self.scale = llr_scale(self.channel, nss, modulations, snr_db)

    def writes(self):
        return [("write", model.ADDRESS_CONFIG, config_word(self.nss, self.modulations)),
                ("write", model.ADDRESS_LLR_SCALE, self.scale),
                ("write", model.ADDRESS_TONES, tones_word(self.tones))]

    def column_beats(self, rng):
        beats = []
        for tone in range(self.tones):
            for column in range(4):
                user = 3 if tone == 0 and column == 0 else 1
                beats.append(("beat", beat_word(rng, self.channel[tone, :, column], self.junk), user, 0))
        return beats

    def vector_beats(self, rng, symbol):
        return [("beat", beat_word(rng, self.vectors[symbol][tone], self.junk), 0, 0)
                for tone in range(self.tones)]

    def beats(self, rng):
        beats = self.column_beats(rng)
        for symbol in range(len(self.vectors)):
            beats += self.vector_beats(rng, symbol)
        return mark_last(beats)


def mark_last(beats):
    kind, data, user, _ = beats[-1]
    return beats[:-1] + [(kind, data, user, 1)]


def column_beat(rng, user=1, last=0):
    samples = complex_quantize((rng.normal(size=4) + 1j * rng.normal(size=4)) * 300)
    return ("beat", beat_word(rng, samples, True), user, last)


def vector_beat(rng, user=0, last=0):
    samples = complex_quantize((rng.normal(size=4) + 1j * rng.normal(size=4)) * 400)
    return ("beat", beat_word(rng, samples, True), user, last)


def symbol_bits(symbol, levels):
    width = levels.bit_length() - 1
    bits = []
    for part in (int(symbol.real), int(symbol.imag)):
        level = (part + levels - 1) // 2
        gray = level ^ (level >> 1)
        bits.extend((gray >> (width - 1 - n)) & 1 for n in range(width))
    return bits


def hard_error_rate(sent, result):
    """Bit error rate of the first paths against the symbols sent, or None if the words do not line up."""
    expected = []
    for ppdu in sent:
        for levels in ppdu.levels:
            for tone in range(ppdu.tones):
                expected.append({stream: symbol_bits(levels[tone, stream], model.LEVELS[ppdu.modulations[stream]])
                                 for stream in range(ppdu.nss)})
    if not expected or len(expected) != len(result.hard):
        return None
    errors = bits = 0
    for sent_bits, found in zip(expected, result.hard):
        for stream, reference in sent_bits.items():
            errors += sum(a != b for a, b in zip(reference, found[stream]))
            bits += len(reference)
    return errors / bits


# Cases

def case_workload(rng):
    ppdu = Ppdu(rng, 4, [3, 3, 3, 3], 996, 4, 30.0, junk=False)
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def extreme_tone(rng, ppdu, tone, columns):
    """Equal full-scale columns and full-scale vectors, which reach the R word and metric clamps."""
    ppdu.channel[tone, :, :columns] = -2048 - 2048j
    for vectors in ppdu.vectors:
        vectors[tone] = rng.choice([-2048, 2047], 4) + 1j * rng.choice([-2048, 2047], 4)


def case_qam256(rng):
    ppdu = Ppdu(rng, 4, [3, 3, 3, 3], 32, 2, 24.0)
    extreme_tone(rng, ppdu, 31, 4)
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def case_qpsk2(rng):
    channel = complex_quantize(random_channel(rng, 32, 2) * 1.6)
    ppdu = Ppdu(rng, 2, [0, 0, 2, 1], 32, 2, 9.0, channel=channel)
    extreme_tone(rng, ppdu, 31, 2)

    # Tone 30: a full-scale column and its quarter-turned copy, whose off-diagonal
    # entry comes out at -2049 and is clamped to -2048
    ppdu.channel[30, :, 0] = [-2048 - 2048j, -2048 + 2047j, -2048 - 2048j, -2048 - 2048j]
    ppdu.channel[30, :, 1] = [2047 - 2048j, -2047 - 2048j, 2047 - 2048j, 2047 - 2048j]
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def case_qpsk1(rng):
    ppdu = Ppdu(rng, 1, [0, 2, 3, 1], 16, 2, 12.0)
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def equal_norm_column(column, shift):
    """Same L1 norm: antennas rotated by shift and each entry turned by 90 degrees."""
    return numpy.roll(column, shift) * 1j


def ordered_tone(rng, order, groups):
    """Columns whose norms sort as order; columns in one group get equal norms."""
    gains = [0.55, 0.75, 1.0, 1.3]
    while True:
        tone = numpy.zeros((4, 4), dtype=complex)
        base = (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) * numpy.sqrt(SIGNAL_POWER / 8)
        for position, column in enumerate(order):
            tone[:, column] = base[:, column] * gains[position]
        tone = complex_quantize(tone)
        for group in groups:
            leader = group[0]
            for index, column in enumerate(group[1:]):
                tone[:, column] = equal_norm_column(tone[:, leader], index + 1)
        columns = [[(int(tone[a, c].real), int(tone[a, c].imag)) for a in range(4)] for c in range(4)]
        norms = [model.column_norm(column) for column in columns]
        if model.column_order(norms, 4) == list(order):
            if all(len({norms[c] for c in group}) == 1 for group in groups):
                return tone


def case_mixed(rng):
    channel = numpy.zeros((32, 4, 4), dtype=complex)
    for tone, order in enumerate(itertools.permutations(range(4))):
        channel[tone] = ordered_tone(rng, order, [])

    # Tie patterns: equal norms keep the lower column first
    ties = [
        ([0, 1, 2, 3], [[0, 1, 2, 3]]),
        ([2, 3, 0, 1], [[2, 3], [0, 1]]),
        ([3, 1, 2, 0], [[1, 2]]),
        ([1, 0, 3, 2], [[0, 3]]),
        ([1, 3, 0, 2], [[1, 3], [0, 2]]),
        ([2, 0, 1, 3], [[0, 1, 3]]),
        ([3, 0, 1, 2], [[0, 1, 2]]),
        ([2, 0, 3, 1], [[0, 3]]),
    ]
    for index, (order, groups) in enumerate(ties):
        channel[24 + index] = ordered_tone(rng, order, groups)
    ppdu = Ppdu(rng, 4, [0, 1, 2, 3], 32, 2, 30.0, channel=channel)
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def case_nss1(rng):
    ppdu = Ppdu(rng, 1, [1, 3, 0, 2], 16, 2, 14.0)
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def case_nss3(rng):
    ppdu = Ppdu(rng, 3, [2, 2, 2, 1], 16, 2, 22.0)
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def case_back2back(rng):
    first = Ppdu(rng, 4, [2, 2, 2, 2], 32, 2, 29.0)
    second = Ppdu(rng, 2, [1, 1, 3, 0], 32, 2, 16.0)
    stimulus = first.writes() + first.beats(rng)
    stimulus += second.writes()[:2]
    return stimulus + second.beats(rng), [first, second]


def case_errors(rng):
    nss, modulations, tones = 4, [1, 1, 1, 1], 16
    ppdus = [Ppdu(rng, nss, modulations, tones, 2, snr) for snr in (16.0, 16.0, 13.0, 13.0, 13.0)]
    stimulus = ppdus[0].writes()

    # Drop junk ahead of the first PPDU
    stimulus += [vector_beat(rng), vector_beat(rng, last=1), column_beat(rng), column_beat(rng),
                 vector_beat(rng, user=2), vector_beat(rng)]

    # Cut the last symbol by tlast after stray beats in preamble and data
    columns = ppdus[0].column_beats(rng)
    kind, data, user, _ = columns[21]
    columns[21] = (kind, data, user, 1)
    stimulus += columns[:10] + [vector_beat(rng)] + columns[10:30] + [vector_beat(rng, user=2)]
    stimulus += columns[30:]
    vectors = ppdus[0].vector_beats(rng, 0)
    stimulus += vectors[:7] + [vector_beat(rng, user=2), column_beat(rng)] + vectors[7:]
    stimulus += mark_last(ppdus[0].vector_beats(rng, 1)[:9])
    stimulus += [("idle", 20)]

    # Close in mid-symbol by the next first column, with a scale change on the way
    stimulus += ppdus[1].column_beats(rng) + ppdus[1].vector_beats(rng, 0)
    stimulus += [("write", model.ADDRESS_LLR_SCALE, ppdus[2].scale)]
    stimulus += ppdus[1].vector_beats(rng, 1)[:5]

    # Close on a symbol boundary, which fills nothing
    stimulus += ppdus[2].column_beats(rng) + ppdus[2].vector_beats(rng, 0)

    # Cut a preamble short, then run a normal PPDU
    stimulus += ppdus[3].column_beats(rng)[:26]
    stimulus += ppdus[4].beats(rng)
    return stimulus, []


def case_restart(rng):
    ppdu = Ppdu(rng, 4, [1, 1, 1, 1], 16, 2, 17.0)
    stimulus = ppdu.writes()

    # Drop the tail of a PPDU that began before the reset
    stimulus += [column_beat(rng) for _ in range(11)]
    stimulus += [vector_beat(rng) for _ in range(16)]
    stimulus += [vector_beat(rng) for _ in range(6)]
    stimulus = stimulus[:-1] + [vector_beat(rng, last=1)]
    return stimulus + ppdu.beats(rng), [ppdu]


def repeated_column_channel(rng, tones, leak):
    """Column 3 nearly repeats column 2 at 1.15 times its gain, so position 3 has a small diagonal and a large coupling."""
    channel = (rng.normal(size=(tones, 4, 4)) + 1j * rng.normal(size=(tones, 4, 4))) * numpy.sqrt(SIGNAL_POWER / 8)
    channel[:, :, 2] *= 1.3
    turn = numpy.exp(1j * rng.uniform(0, 2 * numpy.pi, (tones, 1)))
    channel[:, :, 3] = 1.15 * turn * channel[:, :, 2] + leak * channel[:, :, 3]
    peak = numpy.maximum(1.0, numpy.abs(channel).max(axis=(1, 2), keepdims=True) / 1400)
    return complex_quantize(channel / peak)


def case_ranks(rng):
    ppdu = Ppdu(rng, 4, [3, 3, 3, 3], 256, 2, 20.0, channel=repeated_column_channel(rng, 256, 0.02))

    # Raise SCALE well above the rule, so that a metric a few fine units off moves an LLR
    ppdu.scale = 600
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def case_ranks_long(rng):
    """The ranks channel over four symbols, 1024 vectors at SCALE 600.

    A slot's third and later children, and a slot that wins twice just before
    a layer ends, come up a few times in each lane. Seed 121 was chosen among
    twelve tried because its vectors also show the second in an LLR of lane 2."""
    ppdu = Ppdu(rng, 4, [3, 3, 3, 3], 256, 4, 20.0, channel=repeated_column_channel(rng, 256, 0.02))
    ppdu.scale = 600
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def tone_search_setup(columns, settings):
    """Angle word, G, level count per layer and column order of one tone."""
    angle_word, r_word, _, perm = model.qr(columns, settings)
    matrix = model.real_matrix(model.unpack_r_word(r_word), model.position_exponents(perm, settings))
    levels = [1] * 9
    for p in range(settings.nss):
        levels[2 * p + 1] = levels[2 * p + 2] = model.LEVELS[settings.modulation(perm[p])]
    return angle_word, matrix, levels, perm


def ranked_search(matrix, z, levels, k, lower_tie=None):
    """Survivors of every layer, each with its rank among its parent's children.

    With lower_tie = (layer, threshold), a parent at that layer that is the third
    or later child of its own parent, and whose magnitude sits exactly on
    2 * threshold * r, takes the level below the threshold first. That is the
    other reading of the tie, under which the first two children swap.
    """
    slots = [(model.Path(0, {}, z), 0)] + [None] * (k - 1)
    layers = {}
    for layer in range(8, 0, -1):
        r = matrix[layer][layer]
        candidates = []
        for entry in slots:
            if entry is None:
                candidates.append([])
                continue
            parent, rank = entry
            kids = model.children(parent.residual[layer], r, levels[layer])
            if lower_tie and lower_tie[0] == layer and rank >= 2 and lower_tie[1] < levels[layer] // 2 \
                    and abs(parent.residual[layer]) == 2 * lower_tie[1] * r:
                kids = [kids[1], kids[0]] + kids[2:]
            candidates.append([(parent.metric + min(distance, model.METRIC_CLAMP), symbol, index)
                               for index, (symbol, distance) in enumerate(kids)])
        heads = [0] * k
        survivors = []
        for _ in range(k):
            winner = None
            best = 0
            for slot, kids in enumerate(candidates):
                if heads[slot] < len(kids) and (winner is None or kids[heads[slot]][0] < best):
                    winner = slot
                    best = kids[heads[slot]][0]
            if winner is None:
                survivors.append(None)
                continue
            metric, symbol, index = candidates[winner][heads[winner]]
            heads[winner] += 1
            parent = slots[winner][0]
            residual = list(parent.residual)
            for i in range(1, layer):
                residual[i] -= matrix[i][layer] * symbol
            symbols = dict(parent.symbols)
            symbols[layer] = symbol
            survivors.append((model.Path(metric, symbols, residual), index))
        layers[layer] = survivors
        slots = survivors
    return layers


def search_word(layers, perm, settings):
    return model.llr_word([entry[0] if entry else None for entry in layers[1]], perm, settings)[0]


def samples_of(vector):
    return [(int(value.real), int(value.imag)) for value in vector]


def rotated_of(vector, angle_word):
    return model.rotate_vector(samples_of(vector), angle_word)[0]


def shift_rotated(rng, channel, perm, angle_word, vector, steps, position):
    """Received vector whose rotated in-phase part at position moves by steps, with the
    positions above it unchanged, or None. Moves along the position's column of a
    floating-point QR, and varies the rounding in the directions of the lower positions."""
    base = rotated_of(vector, angle_word)
    basis, _ = numpy.linalg.qr(channel[:, perm])
    direction = basis[:, position]
    probe = rotated_of(complex_quantize(vector + 40 * direction), angle_word)
    response = complex(probe[position][0] - base[position][0], probe[position][1] - base[position][1]) / 40
    if response == 0:
        return None
    coefficient = steps / response
    for attempt in range(300):
        moved = vector + coefficient * direction
        if attempt:
            moved = moved + sum((rng.normal() + 1j * rng.normal()) * 1.5 * basis[:, p] for p in range(position))
        if attempt > 150:
            moved = moved + 0.3 * (rng.normal(size=4) + 1j * rng.normal(size=4))
        candidate = complex_quantize(moved)
        rotated = rotated_of(candidate, angle_word)
        if rotated[position] == (base[position][0] + steps, base[position][1]) \
                and rotated[position + 1:] == base[position + 1:]:
            return candidate
    return None


def tie_vector(rng, channel, values, settings, threshold, snr_db, k):
    """A received vector in which a later child at layer 6 has its layer-5 magnitude
    exactly on the threshold 2 * threshold * r, placed where the order of the two
    children at the tie changes the LLR word, or None."""
    columns = [[(int(channel[a, c].real), int(channel[a, c].imag)) for a in range(4)] for c in range(4)]
    angle_word, matrix, levels, perm = tone_search_setup(columns, settings)
    r = matrix[5][5]
    vector = received(rng, channel[None], values[None], snr_db)[0]
    z = model.fine_vector(rotated_of(vector, angle_word))
    for entry in ranked_search(matrix, z, levels, k)[6]:
        if entry is None or entry[1] < 2:
            continue
        for target in (2 * threshold * r, -2 * threshold * r):
            offset = target - entry[0].residual[5]
            if offset % 8 or abs(offset) > 1600:
                continue

            # z[5] is the rotated in-phase part of position 2 in steps of 8
            moved = shift_rotated(rng, channel, perm, angle_word, vector, offset // 8, 2)
            if moved is None:
                continue
            z = model.fine_vector(rotated_of(moved, angle_word))
            spec = search_word(ranked_search(matrix, z, levels, k), perm, settings)
            other = search_word(ranked_search(matrix, z, levels, k, (5, threshold)), perm, settings)
            if spec != other:
                return moved
    return None


def dependent_channel(rng, leak):
    """Column 2 nearly a mix of columns 0 and 1, so that its diagonal at position 2 is small."""
    channel = (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) * numpy.sqrt(SIGNAL_POWER / 8)
    channel[:, 0] *= 0.8
    channel[:, 1] *= 0.9
    channel[:, 3] *= 1.4
    turns = numpy.exp(1j * rng.uniform(0, 2 * numpy.pi, 2))
    channel[:, 2] = 0.7 * (turns[0] * channel[:, 0] + turns[1] * channel[:, 1]) + leak * channel[:, 2]
    return complex_quantize(channel)


def case_ties(rng):
    """Later children at layer 6 that slice layer 5 exactly on a threshold.

    The lane slices the look-ahead of a third or later child in its engine, and
    that of a first or second child in its builder, so these ties reach the
    engine's threshold compares."""
    k = model.package_k()
    nss, modulations, tones, snr_db = 4, [3, 3, 3, 3], TIE_TONES, 20.0
    settings = model.Settings(config_word(nss, modulations), TIE_SCALE, tones_word(tones))
    channel = numpy.zeros((tones, 4, 4), dtype=complex)
    vectors = numpy.zeros((tones, 4), dtype=complex)
    for tone in range(tones):
        # Threshold 5 in the first half, each of 1 to 7 in turn in the second
        threshold = 5 if tone < tones // 2 else 1 + tone % 7
        for _ in range(20000):
            candidate = dependent_channel(rng, 0.2)
            _, values = random_symbols(rng, 1, modulations, nss)
            vector = tie_vector(rng, candidate, values[0], settings, threshold, snr_db, k)
            if vector is not None:
                channel[tone] = candidate
                vectors[tone] = vector
                break
        else:
            raise RuntimeError("no tie at threshold %d found for tone %d" % (threshold, tone))
    ppdu = Ppdu(rng, nss, modulations, tones, 1, snr_db, channel=channel)
    ppdu.vectors = [vectors]
    ppdu.scale = TIE_SCALE
    return ppdu.writes() + ppdu.beats(rng), []


def case_short(rng):
    """PPDUs of 4 to 16 tones back to back, whose first vectors reach the rotator before their tones' QR."""
    stimulus = []
    sent = []
    for tones in [4, 8, 4, 12, 4, 16, 8, 4, 12, 4]:
        nss = int(rng.integers(1, 5))
        modulations = [int(code) for code in rng.integers(0, 4, 4)]
        ppdu = Ppdu(rng, nss, modulations, tones, int(rng.integers(1, 3)), 22.0)
        stimulus += ppdu.writes() + ppdu.beats(rng)
        sent.append(ppdu)
    return stimulus, sent


def unequal_channel(rng, tones, nss, ratio):
    """Column 1 stronger than column 0 by ratio."""
    channel = random_channel(rng, tones, nss).astype(complex)
    channel[:, :, 0] *= 0.5
    if nss > 1:
        channel[:, :, 1] *= 0.5 * ratio
    return complex_quantize(channel)


def case_unsaturated(rng):
    """Noisy QPSK and 16-QAM at a SCALE so low that almost no LLR reaches 31."""
    first = Ppdu(rng, 2, [0, 0, 0, 0], 32, 2, 10.0, channel=unequal_channel(rng, 32, 2, 2.0))
    second = Ppdu(rng, 1, [1, 1, 1, 1], 32, 2, 14.0, channel=unequal_channel(rng, 32, 1, 1.0))
    stimulus = []
    for ppdu in (first, second):
        ppdu.scale = UNSATURATED_SCALE
        stimulus += ppdu.writes() + ppdu.beats(rng)
    return stimulus, [first, second]


def equal_gain_channel(rng, tones, nss, amplitude):
    """Active entries of one magnitude and random phase, absent columns far weaker."""
    phases = rng.uniform(0, 2 * numpy.pi, (tones, 4, 4))
    channel = amplitude * numpy.exp(1j * phases)
    channel[:, :, nss:] *= 0.1
    return complex_quantize(channel)


def case_strong(rng):
    """64-QAM on a channel near full scale, whose diagonal is above 2048 fine units.

    The odd multiple 7r of such a diagonal depends on its bit 11, and an outer
    level (symbol 7) takes 7r at every slicing. SCALE is kept low, so that a
    metric error shows in the LLRs."""
    ppdu = Ppdu(rng, 1, [2, 2, 2, 2], 32, 2, 20.0, channel=equal_gain_channel(rng, 32, 1, STRONG_AMPLITUDE))
    ppdu.scale = STRONG_SCALE
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def orthogonal_pair(rng, norm):
    """Two orthogonal columns of one L2 norm, so that the diagonal of the second equals the norm."""
    first = rng.normal(size=4) + 1j * rng.normal(size=4)
    second = rng.normal(size=4) + 1j * rng.normal(size=4)
    second -= first * (numpy.vdot(first, second) / numpy.vdot(first, first))
    return first * norm / numpy.linalg.norm(first), second * norm / numpy.linalg.norm(second)


def late_channel(rng, tones):
    """Columns 2 and 3 as in ranks, and columns 0 and 1 orthogonal at LATE_NORM."""
    channel = repeated_column_channel(rng, tones, 0.01).astype(complex)
    for tone in range(tones):
        channel[tone, :, 0], channel[tone, :, 1] = orthogonal_pair(rng, LATE_NORM)
    return complex_quantize(channel)


def case_late(rng):
    """Nearly equal metrics at layers 8 and 7, so that the last slot often wins the first cycle of layer 6.

    That survivor's look-ahead comes late, and its children at layer 5 are sliced
    at layer 4 by the builder's repair unit. Position 1 carries 16-QAM with a
    diagonal of about 260 fine units, so that level 1 and its odd multiple 3r (bit 9
    set) are common there."""
    ppdu = Ppdu(rng, 4, [1, 1, 3, 3], 256, 1, 20.0, channel=late_channel(rng, 256))
    ppdu.scale = LATE_SCALE
    return ppdu.writes() + ppdu.beats(rng), [ppdu]


def case_settings_wait(rng):
    """PPDU B's first column waits behind A's last vectors, with the vector buffer
    full, while C's settings are written; B keeps those held at its handshake."""
    first = Ppdu(rng, 4, [2, 2, 2, 2], 64, 20, 28.0)
    second = Ppdu(rng, 2, [1, 2, 0, 3], 64, 1, 22.0)
    third = Ppdu(rng, 4, [3, 3, 1, 0], 16, 1, 30.0)

    # B's settings go in between A's preamble and its vectors; A and B share TONES
    stimulus = first.writes() + first.column_beats(rng) + second.writes()[:2]
    vectors = []
    for symbol in range(20):
        vectors += first.vector_beats(rng, symbol)
    stimulus += mark_last(vectors)

    # C's writes follow B's first column at once
    beats = second.beats(rng)
    stimulus += beats[:1] + third.writes() + beats[1:]
    return stimulus + third.beats(rng), [first, second, third]


def case_settings_fill(rng):
    """PPDU A of 1024 tones closed by tlast on its fourth vector, so that 1020
    vectors are filled while B's first column waits and C's settings are written."""
    first = Ppdu(rng, 4, [1, 1, 1, 1], 1024, 1, 20.0)
    second = Ppdu(rng, 3, [2, 0, 1, 3], 16, 2, 22.0)
    third = Ppdu(rng, 1, [3, 1, 2, 0], 8, 2, 24.0)
    stimulus = first.writes() + first.column_beats(rng) + second.writes()
    stimulus += mark_last(first.vector_beats(rng, 0)[:4])

    # B's first column comes once the fill has begun, so that it waits for all of it
    stimulus += [("idle", 20)]
    beats = second.beats(rng)
    stimulus += beats[:1] + third.writes() + beats[1:]
    return stimulus + third.beats(rng), []


CASES = [
    ("qam256", case_qam256, 101),
    ("qpsk2", case_qpsk2, 102),
    ("mixed", case_mixed, 103),
    ("nss1", case_nss1, 104),
    ("nss3", case_nss3, 105),
    ("back2back", case_back2back, 106),
    ("errors", case_errors, 107),
    ("restart", case_restart, 108),
    ("workload", case_workload, 109),
    ("ranks", case_ranks, 110),
    ("qpsk1", case_qpsk1, 111),
    ("ties", case_ties, 112),
    ("short", case_short, 113),
    ("unsaturated", case_unsaturated, 114),
    ("strong", case_strong, 115),
    ("late", case_late, 116),
    ("ranks_long", case_ranks_long, 121),
    ("settings_wait", case_settings_wait, 122),
    ("settings_fill", case_settings_fill, 123),
]

README = """Test cases
==========

Generated by model/gen_cases.py; do not edit. Each folder holds one case as
hexadecimal text files for ``$readmemh``. The file formats, the cases and the
command that regenerates them are described in the Ratline-MIMO reference
model guide, sections Case files and Cases.
"""


def main():
    parser = argparse.ArgumentParser(description="Writes the Ratline-MIMO test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--k", type=int, default=None, help="survivors per layer (default: package K)")
    parser.add_argument("--output", default=CASES_DIRECTORY, help="cases folder")
    arguments = parser.parse_args()
    k = arguments.k or model.package_k()
    names = arguments.names or [name for name, _, _ in CASES]
    unknown = set(names) - {name for name, _, _ in CASES}
    if unknown:
        parser.error("unknown case: " + ", ".join(sorted(unknown)))

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
        handle.write(README)
    total = 0
    for name, build, seed in CASES:
        if name not in names:
            continue
        start = time.time()
        rng = numpy.random.default_rng(seed)
        stimulus, sent = build(rng)
        model.STATS.counts.clear()
        result = model.run(stimulus, k)
        directory = os.path.join(arguments.output, name)
        if os.path.isdir(directory):
            shutil.rmtree(directory)
        size = model.write_case(directory, stimulus, result, k)
        total += size
        scales = sorted({ppdu.settings.scale for ppdu in result.ppdus})
        print("%-10s %5d beats  %5d words  %2d PPDUs  %3d errors  SCALE %-12s %7.1f kB  %5.1f s"
              % (name, len(stimulus), len(result.expected), result.ppdu_count, result.errors,
                 ",".join(str(scale) for scale in scales), size / 1000.0, time.time() - start))
        rate = hard_error_rate(sent, result)
        if rate is not None:
            print("           hard-decision BER %.2f%%" % (100 * rate))
        print("           events: " + ", ".join("%s %d" % item for item in sorted(model.STATS.counts.items())))
    print("total %.1f kB" % (total / 1000.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
