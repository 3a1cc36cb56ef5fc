# Ratline-MIMO reference model

import argparse
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "common", "ratline_pkg.sv")

AMPLITUDE = {0: 2896, 1: 1295, 2: 632, 3: 314}
EXPONENT = {0: 0, 1: 1, 2: 2, 3: 3}
LEVELS = {0: 2, 1: 4, 2: 8, 3: 16}
FINE_SHIFT = 3

ADDRESS_CONFIG = 0x004
ADDRESS_LLR_SCALE = 0x008
ADDRESS_TONES = 0x00C

RESET_CONFIG = 0x3FF
RESET_LLR_SCALE = 0x100
RESET_TONES = 0x0F8

MICRO_ROTATIONS = 7
SCALE_MASK = 0xFFF
METRIC_CLAMP = 32767
INTERNAL_BITS = 18
RESIDUAL_BITS = 20
DISTANCE_BITS = 19


def package_k(path=PACKAGE):
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+K\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError("no K in " + path)
    return int(match.group(1))


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


class Stats:
    """Event counts of interest to coverage, kept across a run."""

    def __init__(self):
        self.counts = {}

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount


STATS = Stats()


# Registers and settings

class Settings:
    def __init__(self, config=RESET_CONFIG, llr_scale=RESET_LLR_SCALE, tones=RESET_TONES):
        self.nss_m1 = config & 0x3
        self.mod = (config >> 2) & 0xFF
        self.scale = llr_scale & SCALE_MASK
        self.tones_m4 = tones & 0xFF

    @property
    def nss(self):
        return self.nss_m1 + 1

    @property
    def tones(self):
        return 4 * (self.tones_m4 + 1)

    def modulation(self, stream):
        return (self.mod >> (2 * stream)) & 0x3

    def word(self):
        return self.nss_m1 | (self.mod << 2) | (self.scale << 10)

    @classmethod
    def from_word(cls, word):
        settings = cls(config=word & 0x3FF, llr_scale=(word >> 10) & SCALE_MASK, tones=0)
        return settings


class Registers:
    def __init__(self):
        self.config = RESET_CONFIG
        self.llr_scale = RESET_LLR_SCALE
        self.tones = RESET_TONES

    def write(self, address, data):
        offset = address & 0xFFC
        if offset == ADDRESS_CONFIG:
            self.config = data & 0x3FF
        elif offset == ADDRESS_LLR_SCALE:
            self.llr_scale = data & SCALE_MASK
        elif offset == ADDRESS_TONES:
            self.tones = data & 0xFF

    def settings(self):
        return Settings(self.config, self.llr_scale, self.tones)


# Sample packing

def unpack_samples(word):
    samples = []
    for antenna in range(4):
        real = signed(word >> (24 * antenna), 12)
        imag = signed(word >> (24 * antenna + 12), 12)
        samples.append((real, imag))
    return samples


def pack_samples(samples):
    word = 0
    for antenna, (real, imag) in enumerate(samples):
        word |= unsigned(real, 12) << (24 * antenna)
        word |= unsigned(imag, 12) << (24 * antenna + 12)
    return word


# Column order

def column_norm(column):
    return sum(abs(real) + abs(imag) for real, imag in column)


def column_order(norms, nss):
    active = sorted(range(nss), key=lambda c: (norms[c], c))
    return active + list(range(nss, 4))


def lehmer_encode(perm):
    digits = [sum(1 for later in perm[p + 1:] if later < perm[p]) for p in range(3)]
    return 6 * digits[0] + 2 * digits[1] + digits[2]


def lehmer_decode(code):
    digits = [code // 6, (code % 6) // 2, code % 2, 0]
    remaining = [0, 1, 2, 3]
    perm = []
    for digit in digits:
        perm.append(remaining.pop(digit))
    return perm


# CORDIC arithmetic

def comp(value):
    return (256 * value + 64 * value - 8 * value - value + 256) >> 9


def micro_rotate(x, y, step, direction):
    if direction:
        return x + (y >> step), y - (x >> step)
    return x - (y >> step), y + (x >> step)


def quarter_turn(x, y, q):
    if q:
        return -y, x
    return y, -x


def check_internal(*values):
    limit = 1 << (INTERNAL_BITS - 1)
    for value in values:
        if not -limit <= value < limit:
            raise OverflowError("internal value %d exceeds %d bits" % (value, INTERNAL_BITS))


def vectoring(x, y):
    directions = []
    for step in range(MICRO_ROTATIONS):
        direction = 1 if y >= 0 else 0
        directions.append(direction)
        x, y = micro_rotate(x, y, step, direction)
        check_internal(x, y)
    return x, directions


def rotation(x, y, directions):
    for step, direction in enumerate(directions):
        x, y = micro_rotate(x, y, step, direction)
        check_internal(x, y)
    return comp(x), comp(y)


# QR schedule: (kind, row, column) for a phase angle, (kind, pivot, row, column) for Givens
PHASE_ANGLES = [(0, 0), (1, 0), (2, 0), (3, 0), (1, 1), (2, 1), (3, 1), (2, 2), (3, 2), (3, 3)]
GIVENS_ANGLES = [(2, 3, 0), (0, 1, 0), (0, 2, 0), (2, 3, 1), (1, 2, 1), (2, 3, 2)]
SCHEDULE = [
    [("phase", 0), ("phase", 1), ("phase", 2), ("phase", 3)],
    [("givens", 0), ("givens", 1)],
    [("givens", 2)],
    [("phase", 4), ("phase", 5), ("phase", 6)],
    [("givens", 3)],
    [("givens", 4)],
    [("phase", 7), ("phase", 8)],
    [("givens", 5)],
    [("phase", 9)],
]


class AngleWord:
    def __init__(self, phases=None, givens=None, code=0):
        self.phases = phases or [(0, [0] * MICRO_ROTATIONS) for _ in PHASE_ANGLES]
        self.givens = givens or [[0] * MICRO_ROTATIONS for _ in GIVENS_ANGLES]
        self.code = code

    def pack(self):
        word = 0
        position = 0
        for q, directions in self.phases:
            for bit in [q] + directions:
                word |= bit << position
                position += 1
        for directions in self.givens:
            for bit in directions:
                word |= bit << position
                position += 1
        assert position == 122
        return word | (self.code << 123)

    @classmethod
    def unpack(cls, word):
        bits = [(word >> position) & 1 for position in range(128)]
        phases = []
        for index in range(len(PHASE_ANGLES)):
            chunk = bits[8 * index:8 * index + 8]
            phases.append((chunk[0], chunk[1:]))
        givens = []
        for index in range(len(GIVENS_ANGLES)):
            low = 80 + 7 * index
            givens.append(bits[low:low + 7])
        return cls(phases, givens, word >> 123)


def qr(columns, settings):
    """Returns the angle word, the R word and the unscaled R of one tone."""
    norms = [column_norm(column) for column in columns]
    perm = column_order(norms, settings.nss)
    matrix = [[[columns[perm[j]][a][0] << 2, columns[perm[j]][a][1] << 2] for j in range(4)]
              for a in range(4)]
    angles = AngleWord(code=lehmer_encode(perm))

    for line in SCHEDULE:
        for kind, index in line:
            if kind == "phase":
                row, column = PHASE_ANGLES[index]
                x, y = matrix[row][column]
                q = 1 if y < 0 else 0
                x, y = quarter_turn(x, y, q)
                x7, directions = vectoring(x, y)
                matrix[row][column] = [comp(x7), 0]
                for other in range(column + 1, 4):
                    a, b = quarter_turn(*matrix[row][other], q)
                    matrix[row][other] = list(rotation(a, b, directions))
                angles.phases[index] = (q, directions)
            else:
                pivot, row, column = GIVENS_ANGLES[index]
                x7, directions = vectoring(matrix[pivot][column][0], matrix[row][column][0])
                matrix[pivot][column] = [comp(x7), 0]
                matrix[row][column] = [0, 0]
                for other in range(column + 1, 4):
                    for part in range(2):
                        top, bottom = rotation(matrix[pivot][other][part], matrix[row][other][part],
                                               directions)
                        matrix[pivot][other][part] = top
                        matrix[row][other][part] = bottom
                angles.givens[index] = directions

    r_word = pack_r_word(scale_r(matrix, perm, settings))
    return angles.pack(), r_word, matrix, perm


def position_exponents(perm, settings):
    return [EXPONENT[settings.modulation(perm[p])] if p < settings.nss else 0 for p in range(4)]


def scale_r(matrix, perm, settings):
    scaled = [[(0, 0)] * 4 for _ in range(4)]
    exponents = position_exponents(perm, settings)
    for j in range(4):
        amplitude = AMPLITUDE[settings.modulation(perm[j])] if j < settings.nss else 0
        factor = amplitude << exponents[j]
        for i in range(j + 1):
            real, imag = ((part * factor + (1 << 14)) >> 15 for part in matrix[i][j])
            if i == j:
                if usat(real, 12) != real:
                    STATS.add("r_diagonal_saturated")
                scaled[i][j] = (usat(real, 12), 0)
            else:
                if sat(real, 12) != real or sat(imag, 12) != imag:
                    STATS.add("r_offdiagonal_saturated")
                scaled[i][j] = (sat(real, 12), sat(imag, 12))
    return scaled


OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def pack_r_word(scaled):
    word = 0
    for p in range(4):
        word |= unsigned(scaled[p][p][0], 12) << (12 * p)
    for index, (i, j) in enumerate(OFF_DIAGONAL):
        real, imag = scaled[i][j]
        word |= unsigned(real, 12) << (48 + 24 * index)
        word |= unsigned(imag, 12) << (60 + 24 * index)
    return word


def unpack_r_word(word):
    scaled = [[(0, 0)] * 4 for _ in range(4)]
    for p in range(4):
        scaled[p][p] = (field(word, 12 * p, 12), 0)
    for index, (i, j) in enumerate(OFF_DIAGONAL):
        scaled[i][j] = (signed(word >> (48 + 24 * index), 12), signed(word >> (60 + 24 * index), 12))
    return scaled


# Rotator

def rotate_vector(samples, angle_word):
    angles = AngleWord.unpack(angle_word)
    vector = [[real << 2, imag << 2] for real, imag in samples]
    for line in SCHEDULE:
        for kind, index in line:
            if kind == "phase":
                row = PHASE_ANGLES[index][0]
                q, directions = angles.phases[index]
                vector[row] = list(rotation(*quarter_turn(*vector[row], q), directions))
            else:
                pivot, row, _ = GIVENS_ANGLES[index]
                for part in range(2):
                    top, bottom = rotation(vector[pivot][part], vector[row][part],
                                           angles.givens[index])
                    vector[pivot][part] = top
                    vector[row][part] = bottom
    result = []
    for real, imag in vector:
        scaled = ((real + 4) >> 3, (imag + 4) >> 3)
        if sat(scaled[0], 14) != scaled[0] or sat(scaled[1], 14) != scaled[1]:
            STATS.add("vector_saturated")
        result.append((sat(scaled[0], 14), sat(scaled[1], 14)))
    return result, lehmer_decode(angles.code)


def pack_vector_word(rotated, perm, address):
    word = 0
    for p, (real, imag) in enumerate(rotated):
        word |= unsigned(real, 14) << (28 * p)
        word |= unsigned(imag, 14) << (28 * p + 14)
    for p, column in enumerate(perm):
        word |= column << (112 + 2 * p)
    return word | (address << 120)


def unpack_vector_word(word):
    rotated = [(signed(word >> (28 * p), 14), signed(word >> (28 * p + 14), 14)) for p in range(4)]
    perm = [field(word, 112 + 2 * p, 2) for p in range(4)]
    return rotated, perm, field(word, 120, 8)


# Lane search

def real_matrix(scaled, exponents):
    """G in fine units. Multiplies rather than shifts, so that float R works too."""
    gains = [1 << (FINE_SHIFT - exponent) for exponent in exponents]
    matrix = [[0] * 9 for _ in range(9)]
    for p in range(4):
        matrix[2 * p + 1][2 * p + 1] = scaled[p][p][0] * gains[p]
        matrix[2 * p + 2][2 * p + 2] = scaled[p][p][0] * gains[p]
        for q in range(p + 1, 4):
            a, b = scaled[p][q]
            matrix[2 * p + 1][2 * q + 1] = a * gains[q]
            matrix[2 * p + 1][2 * q + 2] = -b * gains[q]
            matrix[2 * p + 2][2 * q + 1] = b * gains[q]
            matrix[2 * p + 2][2 * q + 2] = a * gains[q]
    return matrix


def fine_vector(rotated):
    z = [0] * 9
    for p, (real, imag) in enumerate(rotated):
        z[2 * p + 1] = real * (1 << FINE_SHIFT)
        z[2 * p + 2] = imag * (1 << FINE_SHIFT)
    return z


def children(b, r, levels):
    """Schnorr-Euchner children of one path as (symbol, distance) pairs."""
    if levels == 1:
        return [(0, 0)]
    m = abs(b)
    u = sum(1 for k in range(1, levels // 2) if m >= 2 * k * r)
    sign = 1 if b >= 0 else -1
    first = sign * (2 * u + 1)
    e0 = m - (2 * u + 1) * r
    result = [(first, abs(e0))]

    outer = []
    distance = abs(2 * r - e0)
    for magnitude in range(2 * u + 3, levels, 2):
        outer.append((sign * magnitude, distance))
        distance += 2 * r

    inner = []
    distance = e0 + 2 * r
    for step in range(1, u + levels // 2 + 1):
        inner.append((first - 2 * step * sign, distance))
        distance += 2 * r

    i = j = 0
    while i < len(outer) or j < len(inner):
        if j >= len(inner) or (i < len(outer) and outer[i][1] <= inner[j][1]):
            if j < len(inner) and outer[i][1] == inner[j][1]:
                STATS.add("child_distance_tie")
            result.append(outer[i])
            i += 1
        else:
            result.append(inner[j])
            j += 1
    return result


class Path:
    __slots__ = ("metric", "symbols", "residual")

    def __init__(self, metric, symbols, residual):
        self.metric = metric
        self.symbols = symbols
        self.residual = residual


def search_layer(parents, layer, matrix, levels, k):
    r = matrix[layer][layer]
    candidates = []
    for parent in parents:
        if parent is None:
            candidates.append([])
            continue
        kids = children(parent.residual[layer], r, levels)
        for _, distance in kids:
            if distance > METRIC_CLAMP:
                STATS.add("distance_clamped")
            if distance >= 1 << DISTANCE_BITS:
                raise OverflowError("run distance exceeds %d bits" % DISTANCE_BITS)
        candidates.append([(parent.metric + min(distance, METRIC_CLAMP), symbol)
                           for symbol, distance in kids])

    heads = [0] * len(parents)
    survivors = []
    for _ in range(k):
        winner = None
        best = 0
        for slot, kids in enumerate(candidates):
            if heads[slot] >= len(kids):
                continue
            metric = kids[heads[slot]][0]
            if winner is None or metric < best:
                winner = slot
                best = metric
            elif metric == best:
                STATS.add("slot_metric_tie")
        if winner is None:
            survivors.append(None)
            continue
        metric, symbol = candidates[winner][heads[winner]]
        heads[winner] += 1
        parent = parents[winner]
        residual = list(parent.residual)
        for i in range(1, layer):
            residual[i] -= matrix[i][layer] * symbol
            if sat(residual[i], RESIDUAL_BITS) != residual[i]:
                raise OverflowError("partial residual exceeds %d bits" % RESIDUAL_BITS)
        symbols = dict(parent.symbols)
        symbols[layer] = symbol
        survivors.append(Path(metric, symbols, residual))
    return survivors


def search(scaled, rotated, perm, settings, k):
    """Returns the survivors of layer 1 in order, empty ones as None."""
    matrix = real_matrix(scaled, position_exponents(perm, settings))
    z = fine_vector(rotated)
    layer_levels = [1] * 9
    for p in range(settings.nss):
        layer_levels[2 * p + 1] = layer_levels[2 * p + 2] = LEVELS[settings.modulation(perm[p])]

    slots = [Path(0, {}, z)] + [None] * (k - 1)
    for layer in range(8, 0, -1):
        slots = search_layer(slots, layer, matrix, layer_levels[layer], k)
    return slots


def path_bits(path, p, levels):
    width = levels.bit_length() - 1
    bits = []
    for layer in (2 * p + 1, 2 * p + 2):
        level = (path.symbols[layer] + levels - 1) // 2
        gray = level ^ (level >> 1)
        bits.extend((gray >> (width - 1 - n)) & 1 for n in range(width))
    return bits


def llr_word(survivors, perm, settings):
    paths = [path for path in survivors if path is not None]
    if not paths:
        return 0, None
    best = paths[0]
    scaled = [path.metric * settings.scale for path in paths]
    word = 0
    hard = {}
    for p in range(settings.nss):
        stream = perm[p]
        levels = LEVELS[settings.modulation(stream)]
        bits = [path_bits(path, p, levels) for path in paths]
        hard[stream] = bits[0]
        for n, bit in enumerate(bits[0]):
            magnitude = 31
            for index in range(1, len(paths)):
                if bits[index][n] != bit:
                    magnitude = min(31, (scaled[index] - scaled[0] + 2048) >> 12)
                    break
            if magnitude == 31:
                STATS.add("llr_saturated")
            elif magnitude == 0:
                STATS.add("llr_zero")
            value = -magnitude if bit else magnitude
            word |= unsigned(value, 6) << (6 * (8 * stream + n))
    return word, hard


def unpack_llr_word(word):
    return [signed(word >> (6 * i), 6) for i in range(32)]


class Lane:
    """One lane: settings word, R words by address, vector words to LLR words."""

    def __init__(self, k):
        self.k = k
        self.settings = None
        self.memory = {}
        self.address = 0
        self.outputs = []
        self.hard = []

    def r_word(self, data, setting):
        if setting:
            self.settings = Settings.from_word(data)
            self.address = 0
        else:
            self.memory[self.address] = data
            self.address += 1

    def vector(self, data, first, last):
        rotated, perm, address = unpack_vector_word(data)
        scaled = unpack_r_word(self.memory[address])
        survivors = search(scaled, rotated, perm, self.settings, self.k)
        word, hard = llr_word(survivors, perm, self.settings)
        self.outputs.append((word, first, last))
        self.hard.append(hard)
        return word


# Input stage

class Ppdu:
    def __init__(self, settings):
        self.settings = settings
        self.columns = []
        self.vectors = []


class InputStage:
    WAIT, PREAMBLE, DATA = range(3)

    def __init__(self):
        self.registers = Registers()
        self.state = self.WAIT
        self.ppdus = []
        self.errors = 0
        self.ppdu_count = 0
        self.current = None
        self.tone = 0

    def write(self, address, data):
        self.registers.write(address, data)

    def start(self):
        self.current = Ppdu(self.registers.settings())
        self.ppdus.append(self.current)
        self.ppdu_count += 1
        self.state = self.PREAMBLE
        self.tone = 0

    def close(self):
        if self.state == self.DATA and self.tone:
            tones = self.current.settings.tones
            for _ in range(tones - self.tone):
                self.current.vectors.append(0)
                self.errors += 1
        self.state = self.WAIT
        self.current = None

    def beat(self, data, user, last):
        first = user == 3
        if self.state == self.WAIT:
            if first:
                self.start()
                self.current.columns.append(data)
            else:
                self.errors += 1
        elif self.state == self.PREAMBLE:
            if first:
                self.close()
                self.start()
                self.current.columns.append(data)
            elif user == 1:
                self.current.columns.append(data)
                if len(self.current.columns) == 4 * self.current.settings.tones:
                    self.state = self.DATA
                    self.tone = 0
            else:
                self.errors += 1
        else:
            if first:
                self.close()
                self.start()
                self.current.columns.append(data)
            elif user == 0:
                self.current.vectors.append(data)
                self.tone = (self.tone + 1) % self.current.settings.tones
                if last:
                    self.close()
            else:
                self.errors += 1


# Whole datapath

class Result:
    def __init__(self):
        self.r_words = []
        self.angle_words = []
        self.v_words = []
        self.lane_in = [[] for _ in range(4)]
        self.lane_out = [[] for _ in range(4)]
        self.expected = []
        self.hard = []
        self.ppdus = []
        self.ppdu_count = 0
        self.errors = 0
        self.words = 0


def run(stimulus, k):
    """Runs a list of ('beat', data, user, last), ('write', address, data), ('idle', cycles)."""
    stage = InputStage()
    for op in stimulus:
        if op[0] == "beat":
            stage.beat(op[1], op[2], op[3])
        elif op[0] == "write":
            stage.write(op[1], op[2])

    result = Result()
    result.ppdu_count = stage.ppdu_count
    result.errors = stage.errors
    result.ppdus = stage.ppdus
    lanes = [Lane(k) for _ in range(4)]
    for ppdu in stage.ppdus:
        settings = ppdu.settings
        tones = settings.tones
        result.r_words.append((settings.word(), 1))
        for lane in range(4):
            result.lane_in[lane].append((0, 1, settings.word()))
            lanes[lane].r_word(settings.word(), 1)

        # Run the QR on every tone whose four columns were taken
        angle_words = []
        for tone in range(len(ppdu.columns) // 4):
            columns = [unpack_samples(ppdu.columns[4 * tone + c]) for c in range(4)]
            angle_word, r_word, _, _ = qr(columns, settings)
            angle_words.append(angle_word)
            result.angle_words.append(angle_word)
            result.r_words.append((r_word, 0))
            result.lane_in[tone % 4].append((0, 0, r_word))
            lanes[tone % 4].r_word(r_word, 0)

        # Rotate and search every vector
        for index, data in enumerate(ppdu.vectors):
            tone = index % tones
            first = 1 if index == 0 else 0
            last = 1 if tone == tones - 1 else 0
            rotated, perm = rotate_vector(unpack_samples(data), angle_words[tone])
            v_word = pack_vector_word(rotated, perm, tone // 4)
            result.v_words.append((v_word, first, last))
            flags = (first << 1) | (last << 2)
            result.lane_in[tone % 4].append((1, flags, v_word))
            word = lanes[tone % 4].vector(v_word, first, last)
            result.lane_out[tone % 4].append((word, first, last))
            result.expected.append((word, first, last))
            result.hard.append(lanes[tone % 4].hard[-1])
    result.words = len(result.expected)
    return result


# Hex files

def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def encode_stimulus(op):
    if op[0] == "beat":
        _, data, user, last = op
        return (0 << 132) | ((user | (last << 2)) << 128) | data
    if op[0] == "write":
        _, address, data = op
        return (1 << 132) | (address << 32) | data
    return (2 << 132) | op[1]


def decode_stimulus(word):
    op = word >> 132
    flags = (word >> 128) & 0xF
    payload = word & ((1 << 128) - 1)
    if op == 0:
        return ("beat", payload, flags & 3, (flags >> 2) & 1)
    if op == 1:
        return ("write", (payload >> 32) & 0xFFF, payload & 0xFFFFFFFF)
    return ("idle", payload & 0xFFFFFFFF)


def write_case(directory, stimulus, result, k):
    os.makedirs(directory, exist_ok=True)
    files = {}
    files["stimulus.hex"] = hex_lines([encode_stimulus(op) for op in stimulus], 34)
    files["expected.hex"] = hex_lines(
        [(user << 193) | (last << 192) | word for word, user, last in result.expected], 49)
    files["r_words.hex"] = hex_lines([(setting << 192) | word for word, setting in result.r_words], 49)
    files["angle_words.hex"] = hex_lines(result.angle_words, 32)
    files["v_words.hex"] = hex_lines(
        [(first << 129) | (last << 128) | word for word, first, last in result.v_words], 33)
    for lane in range(4):
        files["lane%d_in.hex" % lane] = hex_lines(
            [(op << 196) | (flags << 192) | payload for op, flags, payload in result.lane_in[lane]], 50)
        files["lane%d_out.hex" % lane] = hex_lines(
            [(first << 193) | (last << 192) | word for word, first, last in result.lane_out[lane]], 49)
    meta = [len(stimulus), len(result.expected), k, result.ppdu_count]
    meta += [len(result.lane_in[lane]) for lane in range(4)]
    files["meta.hex"] = hex_lines(meta, 8)
    files["lane_meta.hex"] = hex_lines([len(result.lane_out[lane]) for lane in range(4)], 8)
    files["counters.hex"] = hex_lines([result.ppdu_count, result.words, result.errors], 8)
    for name, text in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)
    return sum(len(text) for text in files.values())


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check_case(directory, k):
    """Recomputes a case from its stimulus and compares every file."""
    stimulus = [decode_stimulus(word) for word in read_hex(os.path.join(directory, "stimulus.hex"))]
    result = run(stimulus, k)
    mismatches = []
    with tempfile.TemporaryDirectory() as temporary:
        write_case(temporary, stimulus, result, k)
        for name in sorted(os.listdir(temporary)):
            with open(os.path.join(temporary, name)) as fresh:
                expected = fresh.read()
            path = os.path.join(directory, name)
            if not os.path.exists(path):
                mismatches.append(name + " missing")
                continue
            with open(path) as stored:
                if stored.read() != expected:
                    mismatches.append(name)
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Ratline-MIMO reference model")
    parser.add_argument("cases", nargs="+", help="case folders to recompute and compare")
    parser.add_argument("--k", type=int, default=None, help="survivors per layer (default: package K)")
    arguments = parser.parse_args()
    k = arguments.k or package_k()
    failed = 0
    for directory in arguments.cases:
        mismatches = check_case(directory, k)
        name = os.path.basename(os.path.normpath(directory))
        if mismatches:
            failed += 1
            print("%s: MISMATCH in %s" % (name, ", ".join(mismatches)))
        else:
            print("%s: all files match the model (K = %d)" % (name, k))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
