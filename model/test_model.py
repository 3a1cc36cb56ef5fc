# Ratline-MIMO model tests

import itertools
import math
import os
import sys
import traceback

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import ratline_model as model

K = model.package_k()

LOSS_TONES = 400
LOSS_SNRS = [24.0, 26.0, 28.0, 30.0, 32.0, 34.0, 35.0, 36.0, 38.0, 40.0]
LOSS_BOUNDS_DB = {0.05: 1.0, 0.01: 1.5}
ROUNDING_BOUND_DB = 0.5
FLOOR_SNR = 40.0
FLOOR_BOUND_BER = 0.005


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def settings_for(nss, modulations, scale=1023, tones=4):
    return model.Settings(gen_cases.config_word(nss, modulations), scale, tones // 4 - 1)


def integer_columns(channel):
    return [[(int(channel[a, c].real), int(channel[a, c].imag)) for a in range(4)] for c in range(4)]


def integer_samples(vector):
    return [(int(value.real), int(value.imag)) for value in vector]


def gray_bits(symbol, levels):
    width = levels.bit_length() - 1
    level = (symbol + levels - 1) // 2
    gray = level ^ (level >> 1)
    return [(gray >> (width - 1 - n)) & 1 for n in range(width)]


def symbol_bits(symbol, levels):
    return gray_bits(int(symbol.real), levels) + gray_bits(int(symbol.imag), levels)


def float_qr(channel, perm):
    """Householder QR of the permuted channel with a real, non-negative diagonal."""
    q, r = numpy.linalg.qr(channel[:, perm])
    phase = numpy.diag(r) / numpy.maximum(numpy.abs(numpy.diag(r)), 1e-30)
    return q * phase, numpy.conj(phase)[:, None] * r


def rounded_words(r, z, perm, settings):
    """R word and vector word contents of a floating QR, rounded as the datapath rounds them."""
    scaled = [[(0, 0)] * 4 for _ in range(4)]
    exact = [[(0.0, 0.0)] * 4 for _ in range(4)]
    exponents = model.position_exponents(perm, settings)
    for j in range(4):
        amplitude = model.AMPLITUDE[settings.modulation(perm[j])] if j < settings.nss else 0
        for i in range(j + 1):
            value = r[i, j] * 4 * (amplitude << exponents[j]) / 32768
            exact[i][j] = (value.real, value.imag if i != j else 0.0)
            scaled[i][j] = (math.floor(value.real + 0.5), math.floor(value.imag + 0.5) if i != j else 0)
    detector = z / 2
    rotated = [(math.floor(value.real + 0.5), math.floor(value.imag + 0.5)) for value in detector]
    return scaled, rotated, exact, [(value.real, value.imag) for value in detector]


def snr_at(target, snrs, rates):
    """SNR where a falling BER curve crosses target, interpolated in log BER."""
    for index in range(len(snrs) - 1):
        high, low = rates[index], rates[index + 1]
        if high >= target > low:
            if low <= 0:
                return snrs[index + 1]
            fraction = (math.log(high) - math.log(target)) / (math.log(high) - math.log(low))
            return snrs[index] + fraction * (snrs[index + 1] - snrs[index])
    return float("inf")


# Unit tests

def test_comp():
    for value in range(-70000, 70001, 7):
        check(model.comp(value) == (311 * value + 256) >> 9, "comp(%d)" % value)
    for value in (-65536, -1, 0, 1, 1000, 65535):
        check(abs(model.comp(value) - value / 1.6464) <= 1 + abs(value) * 2e-4, "comp gain at %d" % value)
    check(model.comp(-1) == -1 and model.comp(1) == 1 and model.comp(0) == 0, "comp rounding near zero")
    print("  comp matches 311/512 with rounding over the 18-bit range")


def test_column_order():
    codes = set()
    for perm in itertools.permutations(range(4)):
        code = model.lehmer_encode(list(perm))
        codes.add(code)
        check(model.lehmer_decode(code) == list(perm), "Lehmer round trip of %s" % (perm,))
    check(codes == set(range(24)), "Lehmer codes cover 0 to 23")
    check(model.lehmer_encode([0, 1, 2, 3]) == 0 and model.lehmer_encode([3, 2, 1, 0]) == 23, "Lehmer ends")
    check(model.lehmer_encode([1, 0, 3, 2]) == 6 * 1 + 2 * 0 + 1, "Lehmer of 1032")
    check(model.column_order([5, 3, 3, 1], 4) == [3, 1, 2, 0], "equal norms keep the lower index first")
    check(model.column_order([9, 3, 1, 0], 2) == [1, 0, 2, 3], "absent columns last in index order")
    check(model.column_order([7, 7, 7, 7], 4) == [0, 1, 2, 3], "all norms equal")
    check(model.column_norm([(-2048, 2047), (3, -4), (0, 0), (-1, 1)]) == 4104, "L1 norm")
    print("  24 Lehmer codes round trip, ties and absent columns sort as specified")


def test_angle_word():
    rng = numpy.random.default_rng(11)
    for _ in range(500):
        phases = [(int(rng.integers(2)), [int(bit) for bit in rng.integers(0, 2, 7)]) for _ in range(10)]
        givens = [[int(bit) for bit in rng.integers(0, 2, 7)] for _ in range(6)]
        code = int(rng.integers(24))
        word = model.AngleWord(phases, givens, code).pack()
        back = model.AngleWord.unpack(word)
        check(back.phases == phases and back.givens == givens and back.code == code, "angle word round trip")
        check((word >> 122) & 1 == 0, "spare bit 122 is zero")
        check(word >> 123 == code, "Lehmer code in bits 127 to 123")
        check(word & 1 == phases[0][0] and (word >> 1) & 1 == phases[0][1][0], "phase 0 at bit 0")
        check((word >> 72) & 0xFF == phases[9][0] | sum(bit << (n + 1) for n, bit in enumerate(phases[9][1])),
              "phase 9 at bits 79 to 72")
        check((word >> 80) & 0x7F == sum(bit << n for n, bit in enumerate(givens[0])), "Givens 0 at bit 80")
        check((word >> 115) & 0x7F == sum(bit << n for n, bit in enumerate(givens[5])),
              "Givens 5 at bits 121 to 115")

    # Check a hand-worked tone: phase fields 0 to 3, Givens (2, 3) and (0, 1) at column 0, Lehmer code
    columns = [[(0, 100), (0, 100), (0, 100), (0, 0)], [(200, 0)] * 4, [(0, 300)] * 4,
               [(500, 500), (100, 0), (0, 0), (0, 0)]]
    word, _, internal, perm = model.qr(columns, settings_for(4, [0, 0, 0, 0]))
    check(perm == [0, 1, 3, 2] and word >> 123 == 1, "order and Lehmer code of the worked tone")
    check([(word >> (8 * n)) & 0xFF for n in range(4)] == [0xA2, 0xA2, 0xA2, 0xFE], "worked phase fields")
    check((word >> 80) & 0x7F == 0x51 and (word >> 87) & 0x7F == 0x03, "worked Givens fields")
    print("  500 random angle words round trip with the specified bit positions, worked tone matches")


def test_qr():
    rng = numpy.random.default_rng(17)
    errors = []
    for nss in (1, 2, 3, 4):
        modulations = [int(code) for code in rng.integers(0, 4, 4)]
        settings = settings_for(nss, modulations)
        for _ in range(50):
            channel = gen_cases.random_channel(rng, 1, nss)[0]
            angle_word, r_word, internal, perm = model.qr(integer_columns(channel), settings)
            check(angle_word >> 123 == model.lehmer_encode(perm), "Lehmer code in the angle word")
            _, r = float_qr(channel, perm)
            cordic = numpy.array([[complex(*internal[i][j]) for j in range(4)] for i in range(4)]) / 4
            check(all(internal[i][j] == [0, 0] for j in range(4) for i in range(j + 1, 4)), "lower part zero")
            check(all(internal[i][i][1] == 0 and internal[i][i][0] >= 0 for i in range(4)), "real diagonal")
            error = numpy.abs(numpy.triu(cordic - r)).max() / numpy.abs(r).max()
            errors.append(error)
            check(error < 0.1, "CORDIC R off by %.3f of the largest entry" % error)

            # Rotate the channel columns like vectors: they must reproduce R up to the unresolved angles
            tolerance = 2 + 0.1 * numpy.abs(r).max() / 2
            for j in range(4):
                rotated, _ = model.rotate_vector(integer_columns(channel)[perm[j]], angle_word)
                for i in range(4):
                    target = complex(*internal[i][j]) / 8 if i <= j else 0
                    check(abs(complex(*rotated[i]) - target) <= tolerance, "rotated column %d row %d" % (j, i))

            scaled = model.unpack_r_word(r_word)
            check(model.pack_r_word(scaled) == r_word, "R word round trip")
            for j in range(nss, 4):
                check(all(scaled[i][j] == (0, 0) for i in range(j + 1)), "absent columns scaled to zero")
            check(r_word & 0xFFF == scaled[0][0][0] and (r_word >> 36) & 0xFFF == scaled[3][3][0], "diagonal bits")
            check(model.signed(r_word >> 48, 12) == scaled[0][1][0] and model.signed(r_word >> 60, 12) == scaled[0][1][1],
                  "entry (0, 1) at bits 71 to 48")
            check(model.signed(r_word >> 180, 12) == scaled[2][3][1], "imaginary part of (2, 3) at bits 191 to 180")

            vector = [(int(a), int(b)) for a, b in rng.integers(-2048, 2048, (4, 2))]
            rotated, decoded = model.rotate_vector(vector, angle_word)
            word = model.pack_vector_word(rotated, decoded, 37)
            check(model.unpack_vector_word(word) == (rotated, perm, 37), "vector word round trip")
            check((word >> 112) & 3 == perm[0] and (word >> 118) & 3 == perm[3], "perm bits")
    median = float(numpy.median(errors))
    print("  200 tones: CORDIC R error against floating QR %.2f%% median, %.2f%% worst, words round trip"
          % (100 * median, 100 * max(errors)))
    check(median < 0.015, "median CORDIC R error %.3f" % median)


def test_children():
    rng = numpy.random.default_rng(12)
    cases = 0
    for levels in (2, 4, 8, 16):
        alphabet = list(range(-(levels - 1), levels, 2))
        for _ in range(3000):
            r = int(rng.choice([0, 1, 2, 3, int(rng.integers(0, 4096)) << int(rng.integers(0, 4))]))
            if rng.random() < 0.3:
                b = r * int(rng.choice(alphabet)) + int(rng.integers(-2, 3)) * (r // 2)
            else:
                b = int(rng.integers(-(1 << 19), 1 << 19)) >> int(rng.integers(0, 18))
            kids = model.children(b, r, levels)
            symbols = [symbol for symbol, _ in kids]
            distances = [distance for _, distance in kids]
            check(sorted(symbols) == alphabet, "children cover every symbol once (M=%d b=%d r=%d)" % (levels, b, r))
            check(all(distances[n] <= distances[n + 1] for n in range(levels - 1)),
                  "distances non-decreasing (M=%d b=%d r=%d)" % (levels, b, r))
            check(all(distance == abs(b - r * symbol) for symbol, distance in kids),
                  "run distances exact (M=%d b=%d r=%d)" % (levels, b, r))
            for n in range(1, levels - 1):
                if distances[n] == distances[n + 1] and r > 0:
                    outer = abs(symbols[n]) > abs(symbols[0]) and symbols[n] * symbols[0] > 0
                    check(outer, "outer child first on equal distances (M=%d b=%d r=%d)" % (levels, b, r))
            cases += 1
    check(model.children(5, 3, 1) == [(0, 0)], "absent position has one child")
    check(model.children(0, 10, 4) == [(1, 10), (-1, 10), (3, 30), (-3, 30)], "b = 0 starts positive")
    check(model.children(10, 10, 4) == [(1, 0), (3, 20), (-1, 20), (-3, 40)], "outer before inner on a tie")
    check(model.children(20, 10, 4) == [(3, 10), (1, 10), (-1, 30), (-3, 50)], "nearest child first")
    check(model.children(-25, 4, 8) == [(-7, 3), (-5, 5), (-3, 13), (-1, 21), (1, 29), (3, 37), (5, 45),
                                        (7, 53)], "negative b beyond the last threshold")
    print("  %d child lists: ordered, complete, exact, outer first on ties" % cases)


def test_search_exhaustive():
    """With K at least the number of paths, survivor 0 is the exhaustive minimum."""
    rng = numpy.random.default_rng(13)
    tested = 0
    for nss, modulations, k, tones in ((2, [1, 0, 0, 0], 64, 40), (3, [0, 0, 0, 0], 64, 40),
                                       (2, [0, 1, 0, 0], 64, 40), (1, [3, 0, 0, 0], 256, 8)):
        settings = settings_for(nss, modulations)
        for _ in range(tones):
            tested += 1
            channel = gen_cases.random_channel(rng, 1, nss)[0]
            columns = integer_columns(channel)
            angle_word, r_word, _, perm = model.qr(columns, settings)
            vector = gen_cases.complex_quantize((rng.normal(size=4) + 1j * rng.normal(size=4)) * 400)
            rotated, perm = model.rotate_vector(integer_samples(vector), angle_word)
            scaled = model.unpack_r_word(r_word)
            survivors = model.search(scaled, rotated, perm, settings, k)
            g = model.real_matrix(scaled, model.position_exponents(perm, settings))
            z = model.fine_vector(rotated)
            layers = [2 * p + 1 + half for p in range(nss) for half in (0, 1)]
            alphabets = [range(-(model.LEVELS[settings.modulation(perm[(layer - 1) // 2])] - 1),
                               model.LEVELS[settings.modulation(perm[(layer - 1) // 2])], 2) for layer in layers]
            best = None
            for choice in itertools.product(*alphabets):
                v = [0] * 9
                for layer, symbol in zip(layers, choice):
                    v[layer] = symbol
                metric = 0
                for i in layers:
                    metric += min(abs(z[i] - sum(g[i][j] * v[j] for j in range(i, 9))), model.METRIC_CLAMP)
                best = metric if best is None else min(best, metric)
            check(survivors[0].metric == best, "survivor 0 metric %d, exhaustive %d" % (survivors[0].metric, best))
            metrics = [path.metric for path in survivors if path is not None]
            check(metrics == sorted(metrics), "survivors in metric order")
    print("  %d tones: survivor 0 equals the exhaustive L1 minimum, survivors sorted" % tested)


def test_selection():
    matrix = [[0] * 9 for _ in range(9)]
    matrix[1][1] = 10
    parents = [model.Path(5, {}, [0, 10] + [0] * 7), model.Path(5, {}, [0, -10] + [0] * 7)]
    survivors = model.search_layer(parents, 1, matrix, 4, 4)
    found = [(path.metric, path.symbols[1]) for path in survivors]
    check(found == [(5, 1), (5, -1), (25, 3), (25, -1)], "lowest slot wins on equal metrics, got %s" % found)
    check(survivors[1].symbols is not parents[0].symbols, "survivor owns its symbols")

    parents = [None, model.Path(7, {}, [0, 3] + [0] * 7), None]
    survivors = model.search_layer(parents, 1, matrix, 2, 3)
    found = [None if path is None else (path.metric, path.symbols[1]) for path in survivors]
    check(found == [(14, 1), (20, -1), None], "empty slots skipped and spent slots give empty survivors")

    survivors = model.search_layer([model.Path(9, {}, [0] * 9), None], 1, matrix, 1, 2)
    check([None if path is None else path.metric for path in survivors] == [9, None], "absent layer")
    survivors = model.search_layer([model.Path(100, {}, [0, 100000] + [0] * 7)], 1, matrix, 2, 1)
    check(survivors[0].metric == 100 + model.METRIC_CLAMP, "distance clamped to 32767")
    print("  slot ties, empty slots, absent layers and the distance clamp select as specified")


def test_llr_unit():
    settings = settings_for(2, [1, 0, 0, 0], scale=100)
    perm = [1, 0, 2, 3]
    base = {5: 0, 6: 0, 7: 0, 8: 0}
    paths = [model.Path(10, base | {1: 1, 2: -1, 3: -3, 4: 1}, None),
             model.Path(50, base | {1: -1, 2: -1, 3: -3, 4: 1}, None),
             None,
             model.Path(90, base | {1: 1, 2: 1, 3: 1, 4: 3}, None)]
    word, _ = model.llr_word(paths, perm, settings)
    expected = [2, 2, -31, -2, 0, 0, 0, 0, -1, 2] + [0] * 22
    check(model.unpack_llr_word(word) == expected, "LLR word %s" % model.unpack_llr_word(word))

    settings.scale = 4095
    paths = [model.Path(10, base | {1: 1, 2: -1, 3: -3, 4: 1}, None),
             model.Path(262136, base | {1: -1, 2: 1, 3: 3, 4: -1}, None)]
    word, _ = model.llr_word(paths, perm, settings)
    check(model.unpack_llr_word(word)[:10] == [31, 31, -31, -31, 0, 0, 0, 0, -31, 31], "magnitude capped at 31")

    # Keep bit 11 of SCALE: (40 * 2048 + 2048) >>> 12 is 20
    settings = settings_for(2, [1, 0, 0, 0], scale=2048)
    paths = [model.Path(0, base | {1: 1, 2: -1, 3: -3, 4: 1}, None),
             model.Path(40, base | {1: -1, 2: -1, 3: -3, 4: 1}, None)]
    check(model.unpack_llr_word(model.llr_word(paths, perm, settings)[0])[8] == -20, "SCALE bit 11 weighs 2048")
    check(model.llr_word([None, None], perm, settings)[0] == 0, "empty list gives a zero word")
    print("  first differing path, rounding, cap, sign and placement as specified")


def test_input_stage():
    rng = numpy.random.default_rng(14)
    ppdu = gen_cases.Ppdu(rng, 2, [1, 1, 0, 0], 8, 2, 20.0)
    stimulus = ppdu.writes()
    stimulus += [gen_cases.vector_beat(rng), gen_cases.column_beat(rng)]
    beats = ppdu.beats(rng)
    stimulus += beats[:-5] + [("beat", beats[-5][1], 0, 1)]
    stimulus += [("write", model.ADDRESS_CONFIG, 0x3F), ("write", model.ADDRESS_LLR_SCALE, 0x7F)]
    stimulus += ppdu.column_beats(rng)[:9] + ppdu.beats(rng)[:38] + ppdu.column_beats(rng)[:1]
    result = model.run(stimulus, K)
    check(result.ppdu_count == 4, "four first columns accepted")
    check(result.errors == 2 + 4 + 2, "dropped beats plus filled vectors, got %d" % result.errors)
    check(len(result.expected) == 8 + 8 + 8, "cut symbols filled to full length")
    check([user for _, user, _ in result.expected].count(1) == 2, "tuser on the first word of each PPDU")
    check([last for _, _, last in result.expected] == [0] * 7 + [1] + [0] * 7 + [1] + [0] * 7 + [1],
          "tlast on the last word of each symbol")
    settings = [ppdu.settings for ppdu in result.ppdus]
    check(settings[0].scale == ppdu.scale and settings[1].scale == 0x7F and settings[1].nss == 4,
          "settings copied at the first column")
    check(len(result.ppdus[1].vectors) == 0 and len(result.ppdus[1].columns) == 9, "cut preamble has no data")
    check(model.Registers().settings().tones == 996, "TONES reset value gives 996 tones")
    check(model.Registers().llr_scale == 0x100, "LLR_SCALE reset value")
    registers = model.Registers()
    registers.write(0x004, 0xFFFFFFFF)
    registers.write(0x00B, 0xABCDE)
    registers.write(0x010, 0)
    check(registers.config == 0x3FF and registers.llr_scale == 0xCDE, "reserved bits and address bits 1 to 0")
    word = registers.settings().word()
    check(word >> 10 == 0xCDE and word & 0x3FF == 0x3FF, "SCALE in settings word bits 21 to 10")
    check(model.Settings.from_word(word).scale == 0xCDE, "settings word round trip")
    print("  drops, zero fill, flags, settings copy and register fields as specified")


# Floating-point checks

def error_rates(tones, snrs, seed=15):
    """BER against SNR for 256-QAM with four streams: datapath, rounded floating QR, floating QR."""
    rng = numpy.random.default_rng(seed)
    settings = settings_for(4, [3, 3, 3, 3])
    channel = gen_cases.random_channel(rng, tones, 4)
    levels, values = gen_cases.random_symbols(rng, tones, [3, 3, 3, 3], 4)
    unit_noise = (rng.normal(size=(tones, 4)) + 1j * rng.normal(size=(tones, 4))) / math.sqrt(2)
    prepared = []
    for tone in range(tones):
        angle_word, r_word, _, perm = model.qr(integer_columns(channel[tone]), settings)
        q, r = float_qr(channel[tone], perm)
        prepared.append((angle_word, model.unpack_r_word(r_word), perm, q, r))

    rates = {"datapath": [], "rounded": [], "floating": []}
    print("  SNR dB   datapath   rounded QR  floating QR")
    for snr in snrs:
        errors = {name: 0 for name in rates}
        noise = unit_noise * math.sqrt(gen_cases.noise_power(snr))
        for tone in range(tones):
            angle_word, scaled, perm, q, r = prepared[tone]
            vector = gen_cases.complex_quantize(channel[tone] @ values[tone] + noise[tone])
            rotated, _ = model.rotate_vector(integer_samples(vector), angle_word)
            rounded, rounded_z, exact, exact_z = rounded_words(r, q.conj().T @ vector, perm, settings)
            for name, words in (("datapath", (scaled, rotated)), ("rounded", (rounded, rounded_z)),
                                ("floating", (exact, exact_z))):
                best = model.search(words[0], words[1], perm, settings, K)[0]
                for p in range(4):
                    stream = perm[p]
                    found = gray_bits(best.symbols[2 * p + 1], 16) + gray_bits(best.symbols[2 * p + 2], 16)
                    sent = symbol_bits(levels[tone, stream], 16)
                    errors[name] += sum(a != b for a, b in zip(found, sent))
        for name in rates:
            rates[name].append(errors[name] / (32.0 * tones))
        print("  %6.1f   %.5f    %.5f      %.5f" % (snr, rates["datapath"][-1], rates["rounded"][-1],
                                                   rates["floating"][-1]), flush=True)
    return rates


def test_fixed_point_loss():
    snrs = LOSS_SNRS
    rates = error_rates(LOSS_TONES, snrs)
    losses = []
    for target, bound in LOSS_BOUNDS_DB.items():
        datapath, rounded, floating = (snr_at(target, snrs, rates[name]) for name in ("datapath", "rounded", "floating"))
        print("  at BER %.3f: datapath %.2f dB, rounded QR %.2f dB, floating QR %.2f dB"
              % (target, datapath, rounded, floating))
        losses.append((target, bound, datapath, rounded, floating))
        if math.isfinite(datapath) and math.isfinite(rounded):
            print("    seven micro-rotations per angle lose %.2f dB (bound %.1f dB)" % (datapath - rounded, bound))
        if math.isfinite(rounded):
            print("    R word and vector word rounding loses %.2f dB (bound %.1f dB)"
                  % (rounded - floating, ROUNDING_BOUND_DB))
    floor = rates["datapath"][snrs.index(FLOOR_SNR)]
    print("  datapath BER at %.0f dB: %.5f (bound %.4f)" % (FLOOR_SNR, floor, FLOOR_BOUND_BER))

    # Check the floor first, because a floor also hides the lower BER targets
    check(floor < FLOOR_BOUND_BER, "datapath BER %.5f at %.0f dB: the rounding floor is back" % (floor, FLOOR_SNR))
    for target, bound, datapath, rounded, floating in losses:
        check(math.isfinite(rounded), "rounded QR never reaches BER %.3f" % target)
        check(math.isfinite(datapath), "datapath never reaches BER %.3f" % target)
        check(datapath - rounded < bound, "CORDIC loss %.2f dB at BER %.3f" % (datapath - rounded, target))
        check(rounded - floating < ROUNDING_BOUND_DB, "rounding loss %.2f dB at BER %.3f" % (rounded - floating, target))


def mrc_errors(channel, vector, levels, count):
    """Hard decisions of ideal maximum-ratio combining for one stream."""
    norm = math.sqrt(2 * (count * count - 1) / 3)
    estimate = numpy.vdot(channel, vector) / numpy.vdot(channel, channel).real * norm
    alphabet = numpy.arange(-(count - 1), count, 2)
    real = alphabet[numpy.argmin(numpy.abs(alphabet - estimate.real))]
    imag = alphabet[numpy.argmin(numpy.abs(alphabet - estimate.imag))]
    return sum(a != b for a, b in zip(symbol_bits(complex(real, imag), count), symbol_bits(levels, count)))


def single_stream_errors(rng, channels, snr):
    settings = settings_for(1, [1, 0, 0, 0])
    tones = channels.shape[0]
    model_errors = mrc = single = 0
    for tone in range(tones):
        channel = channels[tone]
        angle_word, r_word, _, perm = model.qr(integer_columns(channel), settings)
        scaled = model.unpack_r_word(r_word)
        for _ in range(4):
            levels, values = gen_cases.random_symbols(rng, 1, [1, 0, 0, 0], 1)
            noise = (rng.normal(size=4) + 1j * rng.normal(size=4)) * math.sqrt(gen_cases.noise_power(snr) / 2)
            vector = gen_cases.complex_quantize(channel @ values[0] + noise)
            rotated, _ = model.rotate_vector(integer_samples(vector), angle_word)
            best = model.search(scaled, rotated, perm, settings, K)[0]
            found = gray_bits(best.symbols[1], 4) + gray_bits(best.symbols[2], 4)
            model_errors += sum(a != b for a, b in zip(found, symbol_bits(levels[0, 0], 4)))
            mrc += mrc_errors(channel[:, 0], vector, levels[0, 0], 4)
            if channel[0, 0] != 0:
                antenna0 = numpy.zeros(4, dtype=complex)
                antenna0[0] = channel[0, 0]
                single += mrc_errors(antenna0, vector * (numpy.arange(4) == 0), levels[0, 0], 4)
    bits = 16.0 * tones
    return model_errors / bits, mrc / bits, single / bits


def test_single_stream_mrc():
    rng = numpy.random.default_rng(16)
    tones = 300
    snr = 4.0

    # Rayleigh columns
    channels = gen_cases.random_channel(rng, tones, 1)
    found, mrc, single = single_stream_errors(rng, channels, snr)
    print("  Rayleigh: model BER %.4f, MRC %.4f, antenna 0 alone %.4f" % (found, mrc, single))
    check(found <= 1.15 * mrc + 0.003, "single stream BER %.4f against MRC %.4f" % (found, mrc))
    check(single > 2 * mrc, "the test separates combining from a single antenna")

    # Columns orthogonal to antenna 0 and to the plain antenna sum
    raw = (rng.normal(size=(tones, 4)) + 1j * rng.normal(size=(tones, 4)))
    basis = numpy.array([[1, 0, 0, 0], [1, 1, 1, 1]], dtype=complex).T
    projector = numpy.eye(4) - basis @ numpy.linalg.pinv(basis)
    columns = raw @ projector.T
    columns *= math.sqrt(gen_cases.SIGNAL_POWER * 2) / numpy.linalg.norm(columns, axis=1, keepdims=True)
    columns = gen_cases.complex_quantize(columns)
    channels = numpy.zeros((tones, 4, 4), dtype=complex)
    channels[:, :, 0] = columns
    channels[:, :, 1:] = gen_cases.random_channel(rng, tones, 1)[:, :, 1:]
    found, mrc, _ = single_stream_errors(rng, channels, snr)
    print("  orthogonal to fixed combinations: model BER %.4f, MRC %.4f" % (found, mrc))
    check(found <= 1.15 * mrc + 0.003, "orthogonal column BER %.4f against MRC %.4f" % (found, mrc))


def test_llr_scale():
    """QPSK, one stream, small received values: LLRs follow max-log with the scale from the noise."""
    snr = 6.0
    settings = settings_for(1, [0, 0, 0, 0])
    channel = numpy.zeros((1, 4, 4), dtype=complex)
    channel[0, :, 0] = [600 + 200j, -350 + 500j, 150 - 620j, -480 - 300j]
    scale = gen_cases.llr_scale(channel, 1, [0, 0, 0, 0], snr)
    settings.scale = scale
    angle_word, r_word, _, perm = model.qr(integer_columns(channel[0]), settings)
    scaled = model.unpack_r_word(r_word)
    norm = numpy.linalg.norm(channel[0, :, 0])
    noise = gen_cases.noise_power(snr)
    print("  SCALE %d for %.1f dB, diagonal %d" % (scale, snr, scaled[0][0][0]))
    for target in (-6.0, -3.0, -1.5, 1.0, 2.5, 5.0):
        # Place the combined in-phase value where max-log gives the target in LLR units
        combined = -target * gen_cases.NATS_PER_LLR * noise / (4 * norm / math.sqrt(2))
        vector = gen_cases.complex_quantize(channel[0, :, 0] / norm * complex(combined, 300))
        rotated, _ = model.rotate_vector(integer_samples(vector), angle_word)
        survivors = model.search(scaled, rotated, perm, settings, K)
        word, _ = model.llr_word(survivors, perm, settings)
        llr = model.unpack_llr_word(word)[0]
        exact = -4 * norm / math.sqrt(2) * numpy.vdot(channel[0, :, 0] / norm, vector).real / noise
        exact /= gen_cases.NATS_PER_LLR
        print("    in-phase value %6.1f: LLR %3d, max-log %6.2f" % (combined, llr, exact))
        check(abs(llr) < 31, "LLR saturated")
        check(abs(llr - exact) <= 1.0, "LLR %d against max-log %.2f" % (llr, exact))


def test_cases_current():
    folder = gen_cases.CASES_DIRECTORY
    names = sorted(name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)))
    check(names, "no cases in " + folder)
    for name in names:
        k = model.read_hex(os.path.join(folder, name, "meta.hex"))[2]
        mismatches = model.check_case(os.path.join(folder, name), k)
        check(not mismatches, "%s differs from the model in %s" % (name, ", ".join(mismatches)))
        print("  %s matches the model" % name)


TESTS = [
    test_comp,
    test_column_order,
    test_angle_word,
    test_qr,
    test_children,
    test_search_exhaustive,
    test_selection,
    test_llr_unit,
    test_input_stage,
    test_fixed_point_loss,
    test_single_stream_mrc,
    test_llr_scale,
    test_cases_current,
]


def main():
    passed = failed = 0
    for test in TESTS:
        print("%s ..." % test.__name__, flush=True)
        try:
            test()
        except Exception:
            traceback.print_exc(file=sys.stdout)
            print("%s FAILED" % test.__name__)
            failed += 1
        else:
            print("%s passed" % test.__name__)
            passed += 1
        sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
