import atexit
import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import besra_model as model
from besra_model import E4M3, E5M2

# Set to make every check compare against a corrupted expected value, so each
# test can be seen to fail.
FLIP = os.environ.get('BESRA_MODEL_FLIP', '') not in ('', '0')


def flipped(expected):
    if isinstance(expected, bool):
        return not expected
    if isinstance(expected, int):
        return expected ^ 1
    if isinstance(expected, Fraction):
        return expected + 1
    if isinstance(expected, str):
        return expected + '?'
    if isinstance(expected, tuple):
        return (flipped(expected[0]),) + expected[1:]
    if isinstance(expected, list):
        return [flipped(expected[0])] + expected[1:] if expected else ['flipped']
    if expected is None:
        return 0
    raise TypeError('cannot flip %r' % (expected,))


class ModelCase(unittest.TestCase):
    def check(self, actual, expected, message=None):
        if FLIP:
            expected = flipped(expected)
        self.assertEqual(actual, expected, message)


# INDEPENDENT REFERENCES

def fp8_value(byte, fmt):
    """Value of an FP8 code from the OCP definition: 'nan', 'inf', '-inf' or a Fraction."""
    sign = -1 if byte & 0x80 else 1
    if fmt == E4M3:
        exponent, mantissa, bias, mantissa_bits = (byte >> 3) & 0xF, byte & 7, 7, 3
        if exponent == 15 and mantissa == 7:
            return 'nan'
    else:
        exponent, mantissa, bias, mantissa_bits = (byte >> 2) & 0x1F, byte & 3, 15, 2
        if exponent == 31:
            if mantissa:
                return 'nan'
            return 'inf' if sign > 0 else '-inf'
    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << mantissa_bits) * Fraction(2) ** (1 - bias)
    else:
        magnitude = (1 + Fraction(mantissa, 1 << mantissa_bits)) * Fraction(2) ** (exponent - bias)
    return sign * magnitude


def fp32_value(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    assert exponent != 0xFF
    if exponent == 0:
        return sign * Fraction(fraction) * Fraction(2) ** -149
    return sign * Fraction(fraction | 1 << 23) * Fraction(2) ** (exponent - 150)


def fp32_nearest(value):
    """FP32 bits nearest to a Fraction, ties to even, searched over the normal range."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    ulp = Fraction(2) ** (exponent - 23)
    low = (magnitude // ulp) * ulp
    step = magnitude - low
    if step > ulp / 2 or (step == ulp / 2 and (low / ulp) % 2 == 1):
        low += ulp
    if low == Fraction(2) ** (exponent + 1):
        exponent += 1
    assert -126 <= exponent <= 127
    significand = int(low / Fraction(2) ** (exponent - 23))
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def block_value(block):
    kind, sign, B, emax = block
    if kind != 'finite':
        return kind
    if emax is None:
        return Fraction(0)
    return B * Fraction(2) ** (emax - 22)


def vector(values):
    values = list(values) + [0] * (32 - len(values))
    return values


ONE_E4M3 = 0x38
ONE_E5M2 = 0x3C


# FP8 VALUES

class TestDecode(ModelCase):
    def decoded_value(self, byte, fmt):
        kind, sign, a, ea = model.decode_fp8(byte, fmt)
        if kind == 'nan':
            return 'nan'
        if kind == 'inf':
            return '-inf' if sign else 'inf'
        return (-1) ** sign * a * Fraction(2) ** (ea - 3)

    def test_known_e4m3(self):
        known = {
            0x7E: Fraction(448), 0xFE: Fraction(-448), 0x38: Fraction(1), 0x78: Fraction(256),
            0x77: Fraction(240), 0x08: Fraction(1, 64), 0x01: Fraction(1, 512),
            0x07: Fraction(7, 512), 0x00: Fraction(0), 0x7F: 'nan', 0xFF: 'nan',
        }
        for byte, value in known.items():
            self.check(self.decoded_value(byte, E4M3), value, 'E4M3 0x%02X' % byte)

    def test_known_e5m2(self):
        known = {
            0x7B: Fraction(57344), 0xFB: Fraction(-57344), 0x3C: Fraction(1), 0x7A: Fraction(49152),
            0x04: Fraction(1, 1 << 14), 0x01: Fraction(1, 1 << 16), 0x03: Fraction(3, 1 << 16),
            0x00: Fraction(0), 0x7C: 'inf', 0xFC: '-inf', 0x7D: 'nan', 0x7E: 'nan', 0xFF: 'nan',
        }
        for byte, value in known.items():
            self.check(self.decoded_value(byte, E5M2), value, 'E5M2 0x%02X' % byte)

    def test_every_code(self):
        mismatches = [(fmt, byte) for fmt in (E4M3, E5M2) for byte in range(256)
                      if self.decoded_value(byte, fmt) != fp8_value(byte, fmt)]
        self.check(mismatches, [])

    def test_zero_class_and_ranges(self):
        self.check(model.decode_fp8(0x80, E4M3)[0], 'zero')
        self.check(model.decode_fp8(0x80, E5M2)[0], 'zero')
        ea_e4m3 = {model.decode_fp8(b, E4M3)[3] for b in range(256)}
        ea_e5m2 = {model.decode_fp8(b, E5M2)[3] for b in range(256) if (b >> 2) & 0x1F != 31}
        self.check((min(ea_e4m3), max(ea_e4m3)), (-6, 8))
        self.check((min(ea_e5m2), max(ea_e5m2)), (-14, 15))


# PRODUCTS

class TestProduct(ModelCase):
    def product_value(self, x, w, fx, fw):
        kind, sign, M, E = model.product(x, w, fx, fw)
        if kind == 'nan':
            return 'nan'
        if kind == 'inf':
            return '-inf' if sign else 'inf'
        return (-1) ** sign * M * Fraction(2) ** (E - 6)

    def reference(self, x, w, fx, fw):
        vx, vw = fp8_value(x, fx), fp8_value(w, fw)
        if 'nan' in (vx, vw):
            return 'nan'
        infinite = [v for v in (vx, vw) if isinstance(v, str)]
        if infinite:
            if vx == 0 or vw == 0:
                return 'nan'
            negative = sum(v == '-inf' or (not isinstance(v, str) and v < 0) for v in (vx, vw)) % 2
            return '-inf' if negative else 'inf'
        return vx * vw

    def test_known_products(self):
        self.check(model.product(0x7E, 0x7E, E4M3, E4M3), ('finite', 0, 196, 16))
        self.check(self.product_value(0x7B, 0xFE, E5M2, E4M3), Fraction(-57344 * 448))
        self.check(self.product_value(0x01, 0x01, E5M2, E5M2), Fraction(1, 1 << 32))

    def test_special_products(self):
        self.check(model.product(0x00, 0x7C, E5M2, E5M2)[0], 'nan')
        self.check(model.product(0xFC, 0x80, E5M2, E4M3)[0], 'nan')
        self.check(model.product(0x7F, 0x38, E4M3, E4M3)[0], 'nan')
        self.check(model.product(0x38, 0xFF, E4M3, E4M3)[0], 'nan')
        self.check(model.product(0x7D, 0x00, E5M2, E5M2)[0], 'nan')
        self.check(model.product(0xFC, 0xB8, E5M2, E4M3)[:2], ('inf', 0))
        self.check(model.product(0x7C, 0x01, E5M2, E5M2)[:2], ('inf', 0))
        self.check(model.product(0x38, 0xFC, E4M3, E5M2)[:2], ('inf', 1))

    def test_every_pair(self):
        mismatches = []
        for fx in (E4M3, E5M2):
            for fw in (E4M3, E5M2):
                for x in range(256):
                    for w in range(256):
                        if self.product_value(x, w, fx, fw) != self.reference(x, w, fx, fw):
                            mismatches.append((fx, fw, x, w))
        self.check(mismatches, [])


# BLOCK SUMS

class TestBlockSum(ModelCase):
    def test_window_edge_23(self):
        # 1.0 and a product of M = 196 exactly 23 binades below emax
        block = model.block_sum(vector([ONE_E5M2, 0x13]), vector([ONE_E5M2, 0x0F]), E5M2, E5M2)
        self.check(model.product(0x13, 0x0F, E5M2, E5M2), ('finite', 0, 196, -23))
        self.check(block, ('finite', 0, (64 << 16) + 1, 0))
        self.check(model.accumulate(0, block), 0x3F800002)

    def test_window_edge_24(self):
        block = model.block_sum(vector([ONE_E5M2, 0x0F]), vector([ONE_E5M2, 0x0F]), E5M2, E5M2)
        self.check(model.product(0x0F, 0x0F, E5M2, E5M2), ('finite', 0, 196, -24))
        self.check(block, ('finite', 0, 64 << 16, 0))
        self.check(model.accumulate(0, block), 0x3F800000)

    def test_truncation_before_sign(self):
        # A negative product is truncated toward zero, not toward minus infinity
        block = model.block_sum(vector([ONE_E5M2, 0x93]), vector([ONE_E5M2, 0x0F]), E5M2, E5M2)
        self.check(block, ('finite', 0, (64 << 16) - 1, 0))
        self.check(model.accumulate(0, block), 0x3F7FFFFC)

    def test_emax_ignores_zero_products(self):
        # 0 x 448 has the largest exponent but M = 0, so it does not set emax
        block = model.block_sum(vector([0x00, ONE_E4M3]), vector([0x7E, ONE_E4M3]), E4M3, E4M3)
        self.check(block, ('finite', 0, 64 << 16, 0))

    def test_all_zero(self):
        block = model.block_sum(vector([0x80, 0x00]), vector([0x7E, 0x80]), E4M3, E4M3)
        self.check(block, ('finite', 0, 0, None))
        self.check(model.accumulate(0, block), 0)

    def test_cancellation(self):
        block = model.block_sum(vector([ONE_E4M3, ONE_E4M3]), vector([ONE_E4M3, 0xB8]), E4M3, E4M3)
        self.check(block, ('finite', 0, 0, 0))
        self.check(model.accumulate(0, block), 0x00000000)
        negative_one = model.block_sum(vector([0xB8]), vector([ONE_E4M3]), E4M3, E4M3)
        self.check(model.accumulate(0x3F800000, negative_one), 0x00000000)
        self.check(model.accumulate(0x80000000, block), 0x00000000)

    def test_largest(self):
        block = model.block_sum([0x7B] * 32, [0x7B] * 32, E5M2, E5M2)
        self.check(block, ('finite', 0, 32 * 196 << 16, 30))
        self.check(fp32_value(model.accumulate(0, block)), Fraction(32 * 57344 * 57344))
        block = model.block_sum([0xFE] * 32, [0x7E] * 32, E4M3, E4M3)
        self.check(fp32_value(model.accumulate(0, block)), Fraction(-32 * 448 * 448))

    def test_subnormals(self):
        block = model.block_sum([0x01] * 32, [0x01] * 32, E5M2, E5M2)
        self.check(block, ('finite', 0, 32 * 4 << 16, -28))
        self.check(fp32_value(model.accumulate(0, block)), Fraction(32, 1 << 32))

    def test_nan_and_infinity(self):
        nan = model.block_sum(vector([0x00, ONE_E5M2]), vector([0x7C, ONE_E5M2]), E5M2, E5M2)
        self.check(nan[0], 'nan')
        self.check(model.accumulate(0, nan), model.FP32_NAN)
        both = model.block_sum(vector([0x7C, 0xFC]), vector([ONE_E5M2, ONE_E5M2]), E5M2, E5M2)
        self.check(both[0], 'nan')
        self.check(model.accumulate(0, both), model.FP32_NAN)
        stream_nan = model.block_sum(vector([0xFF]), vector([ONE_E4M3]), E4M3, E4M3)
        self.check(model.accumulate(0, stream_nan), model.FP32_NAN)
        stationary_nan = model.block_sum(vector([ONE_E4M3]), vector([0x7E]), E4M3, E5M2)
        self.check(model.accumulate(0, stationary_nan), model.FP32_NAN)
        negative = model.block_sum(vector([0xFC, 0xFC, 0x7B]), vector([ONE_E5M2] * 3), E5M2, E5M2)
        self.check(negative[:2], ('inf', 1))
        self.check(model.accumulate(0, negative), model.FP32_NEG_INF)

    def test_random_against_fractions(self):
        rng = random.Random(7)
        mismatches = []
        for trial in range(400):
            fx, fw = rng.randrange(2), rng.randrange(2)
            xs = [rng.randrange(256) for _ in range(32)]
            ws = [rng.randrange(256) for _ in range(32)]
            block = model.block_sum(xs, ws, fx, fw)
            products = [model.product(x, w, fx, fw) for x, w in zip(xs, ws)]
            if block[0] != 'finite':
                continue
            finite = [p for p in products if p[2]]
            if not finite:
                continue
            emax = max(p[3] for p in finite)
            total = Fraction(0)
            for kind, sign, M, E in finite:
                # truncate each magnitude to a multiple of 2^(emax - 22)
                quantum = Fraction(2) ** (emax - 22)
                magnitude = (M * Fraction(2) ** (E - 6) // quantum) * quantum
                total += -magnitude if sign else magnitude
            if block_value(block) != total:
                mismatches.append(trial)
        self.check(mismatches, [])


# ACCUMULATION

class TestAccumulate(ModelCase):
    def test_ties_to_even_from_accumulator(self):
        half_ulp = model.block_sum(vector([0x0C]), vector([0x0C]), E5M2, E5M2)
        self.check(block_value(half_ulp), Fraction(1, 1 << 24))
        self.check(model.accumulate(0x3F800000, half_ulp), 0x3F800000)
        self.check(model.accumulate(0x3F800001, half_ulp), 0x3F800002)
        self.check(model.accumulate(0xBF800001, half_ulp), 0xBF800000)

    def test_ties_to_even_in_block(self):
        ones = [ONE_E5M2] * 4
        one_tail = model.block_sum(vector(ones + [0x13]), vector(ones + [0x0F]), E5M2, E5M2)
        self.check(one_tail[2], (1 << 24) + 1)
        self.check(model.accumulate(0, one_tail), 0x40800000)
        three_tails = model.block_sum(vector(ones + [0x13] * 3), vector(ones + [0x0F] * 3), E5M2, E5M2)
        self.check(three_tails[2], (1 << 24) + 3)
        self.check(model.accumulate(0, three_tails), 0x40800002)
        negative = model.block_sum(vector([0xBC] * 4 + [0x93]), vector(ones + [0x0F]), E5M2, E5M2)
        self.check(negative[2], -(1 << 24) - 1)
        self.check(model.accumulate(0, negative), 0xC0800000)

    def test_nan_rules(self):
        finite = model.block_sum(vector([ONE_E4M3]), vector([ONE_E4M3]), E4M3, E4M3)
        positive = ('inf', 0, 0, None)
        negative = ('inf', 1, 0, None)
        self.check(model.accumulate(0xFFC00001, finite), model.FP32_NAN)
        self.check(model.accumulate(model.FP32_POS_INF, negative), model.FP32_NAN)
        self.check(model.accumulate(model.FP32_NEG_INF, positive), model.FP32_NAN)
        self.check(model.accumulate(model.FP32_POS_INF, positive), model.FP32_POS_INF)
        self.check(model.accumulate(model.FP32_NEG_INF, finite), model.FP32_NEG_INF)
        self.check(model.accumulate(0x3F800000, negative), model.FP32_NEG_INF)

    def test_random_against_fractions(self):
        rng = random.Random(11)
        mismatches = []
        for trial in range(2000):
            exponent = rng.randrange(-60, 42)
            acc = fp32_nearest(rng.choice((1, -1)) * Fraction(rng.getrandbits(24) | 1 << 23) *
                               Fraction(2) ** (exponent - 23)) if rng.random() < 0.9 else 0
            B = rng.randrange(-(1 << 29), 1 << 29) >> rng.randrange(0, 29)
            emax = rng.randrange(-28, 31)
            block = ('finite', 1 if B < 0 else 0, B, emax)
            expected = fp32_nearest(fp32_value(acc) + block_value(block))
            if model.accumulate(acc, block) != expected:
                mismatches.append((hex(acc), B, emax))
        self.check(mismatches, [])


# STORAGE

def filled_core(seed):
    rng = random.Random(seed)
    core = model.Core()
    for addr in range(512):
        core.fill(addr, rng.getrandbits(256))
    return core


class TestStorage(ModelCase):
    def test_every_bank_and_address(self):
        core = filled_core(3)
        mismatches = []
        for bank in range(8):
            for address in range(256):
                block, word, row_group = address >> 4, (address >> 2) & 3, address & 3
                row = 8 * row_group + (bank - word) % 8
                expected = (core.rows[block][row] >> (64 * word)) & model.MASK64
                if core.banks[bank][address] != expected:
                    mismatches.append((bank, address))
        self.check(mismatches, [])

    def test_mapping_is_one_to_one(self):
        places = {(model.bank_of(r, w), model.address_of(b, r, w))
                  for b in range(16) for r in range(32) for w in range(4)}
        self.check(len(places), 8 * 256)

    def test_fill_bank_sets(self):
        banks = [{model.bank_of(r, w) for w in range(4)} for r in range(32)]
        disjoint = sorted({(r2 - r1) % 8 for r1 in range(32) for r2 in range(32)
                           if not banks[r1] & banks[r2]})
        self.check(disjoint, [4])

    def test_row_loads(self):
        core = filled_core(5)
        mismatches = []
        for block in range(16):
            for offset in range(4):
                beats = core.load_beats(block, offset, 0)
                for c, (address, bank_words, tile_words) in enumerate(beats):
                    if address != 16 * block + 4 * c + offset:
                        mismatches.append(('address', block, offset, c))
                    for t in range(8):
                        row = core.rows[block][8 * offset + t]
                        if tile_words[t] != (row >> (64 * c)) & model.MASK64:
                            mismatches.append((block, offset, c, t))
                if not core.check_load(block, offset, 0):
                    mismatches.append(('operand', block, offset))
        self.check(mismatches, [])

    def test_column_loads(self):
        core = filled_core(6)
        mismatches = []
        for block in range(16):
            for offset in range(4):
                beats = core.load_beats(block, offset, 1)
                for c, (address, bank_words, tile_words) in enumerate(beats):
                    if address != 16 * block + 4 * offset + c:
                        mismatches.append(('address', block, offset, c))
                    for t in range(8):
                        for j in range(8):
                            element = (core.rows[block][8 * c + j] >> (8 * (8 * offset + t))) & 0xFF
                            if (tile_words[t] >> (8 * j)) & 0xFF != element:
                                mismatches.append((block, offset, c, t, j))
                if not core.check_load(block, offset, 1):
                    mismatches.append(('operand', block, offset))
        self.check(mismatches, [])

    def test_unwritten_word(self):
        core = model.Core()
        core.fill(0, 1)
        with self.assertRaises(ValueError):
            core.load_operand(0, 0, 0)
        self.check(True, True)


# JOBS

class TestJob(ModelCase):
    def test_order_and_slice_table(self):
        rng = random.Random(9)
        core = model.Core()
        for addr in range(512):
            core.fill(addr, rng.getrandbits(256) & int('3b' * 32, 16))
        V, S, R = 3, 3, 7
        table = [model.slice_entry(rng.randrange(16), rng.randrange(4)) for _ in range(16)]
        vectors = [rng.getrandbits(256) & int('3b' * 32, 16) for _ in range(R * S * V)]
        beats = core.run_job(model.job_shape(V, S, R, col=1, fx=E4M3, fw=E5M2), table, vectors)

        expected = []
        for p in range(R):
            for j in range(V):
                words = []
                for t in range(8):
                    acc = 0
                    for s in range(S):
                        block, offset = model.decode_slice(table[(p * S + s) % 16])
                        operand = core.plain_operand(block, offset, 1)[t]
                        vector_bits = vectors[(p * S + s) * V + j]
                        acc = model.accumulate(acc, model.block_sum(vector_bits, operand, E4M3, E5M2))
                    words.append(acc)
                data = sum(word << (32 * t) for t, word in enumerate(words))
                expected.append((data, p == R - 1 and j == V - 1))
        self.check(beats, expected)

    def test_tiles_from_load_beats(self):
        core = filled_core(4)
        rng = random.Random(12)
        V, S, R, col, fx, fw = 5, 2, 2, 1, E5M2, E4M3
        table = [model.slice_entry(rng.randrange(16), rng.randrange(4)) for _ in range(16)]
        vectors = [rng.getrandbits(256) & int('3b' * 32, 16) for _ in range(R * S * V)]
        tiles = [model.Tile() for _ in range(8)]
        sums = []
        position = 0
        for p in range(R):
            for s in range(S):
                block, offset = model.decode_slice(table[(p * S + s) % 16])
                for c, words in enumerate(core.load_operand(block, offset, col)):
                    for t in range(8):
                        tiles[t].load(c, words[t])
                for j in range(V):
                    outputs = [tile.vector(vectors[position], j, s == 0, s == S - 1, j == 0, fx | fw << 1)
                               for tile in tiles]
                    position += 1
                    if s == S - 1:
                        sums.append(sum(o << (32 * t) for t, o in enumerate(outputs)))
        beats = core.run_job(model.job_shape(V, S, R, col, fx, fw), table, vectors)
        self.check(sums, [data for data, last in beats])

    def test_refused_shapes(self):
        core = filled_core(1)
        refused = 0
        for shape in (model.job_shape(0, 1, 1), model.job_shape(model.NUM_ACC + 1, 1, 1),
                      model.job_shape(4, 0, 1), model.job_shape(4, 1, 0)):
            try:
                core.run_job(shape, [0] * 16, [0] * 64)
            except ValueError:
                refused += 1
        self.check(refused, 4)
        self.check(len(core.run_job(model.job_shape(16, 1, 1), [0] * 16, [0] * 16)), 16)
        wide = filled_core(1)
        wide.num_acc = 24
        self.check(len(wide.run_job(model.job_shape(24, 1, 1), [0] * 16, [0] * 24)), 24)


# CASE FILES

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')

def read_hex(name, file, digits):
    with open(os.path.join(CASES, name, file + '.hex')) as handle:
        lines = handle.read().split()
    for line in lines:
        if len(line) != digits:
            raise ValueError('%s/%s.hex: line of %d digits' % (name, file, len(line)))
    return [int(line, 16) for line in lines]


class TestCases(ModelCase):
    def replay(self, name):
        sizes = read_hex(name, 'sizes', 8)
        fills = read_hex(name, 'fill', 68)
        jobs = read_hex(name, 'jobs', 136)
        vectors = read_hex(name, 'vectors', 64)
        results = read_hex(name, 'results', 65)
        problems = []
        if sizes != [len(fills), len(jobs), len(vectors), len(results)]:
            problems.append('sizes')
        if any(beat >> 265 for beat in fills) or any(beat >> 257 for beat in results):
            problems.append('reserved bits')

        core = model.Core()
        for beat in fills:
            core.fill(beat >> 256, beat & model.MASK256)
        expected = []
        position = 0
        for job in jobs:
            words = [(job >> (32 * (16 - i))) & model.FP32_MASK for i in range(17)]
            fields = model.decode_job_shape(words[0])
            count = fields['V'] * fields['S'] * fields['R']
            expected += core.run_job(words[0], words[1:], vectors[position:position + count])
            position += count
        if position != len(vectors):
            problems.append('vector count')
        lasts = [i for i, beat in enumerate(results) if beat >> 256]
        if [i for i, (data, last) in enumerate(expected) if last] != lasts:
            problems.append('last flags')
        if [data for data, last in expected] != [beat & model.MASK256 for beat in results]:
            problems.append('result data')
        if len(vectors) > 2000:
            problems.append('too many vectors')
        return problems

    def test_workload(self):
        self.check(self.replay('workload'), [])

    def test_formats(self):
        self.check(self.replay('formats'), [])

    def test_vsweep(self):
        self.check(self.replay('vsweep'), [])

    def test_backpressure(self):
        self.check(self.replay('backpressure'), [])

    def test_resets(self):
        self.check(self.replay('resets'), [])

    def test_row(self):
        self.check(self.replay('row'), [])

    def test_flags(self):
        self.check(self.replay('flags'), [])


# RUNNER

class CountingSuite(unittest.TestSuite):
    """Prints the closing count at exit, after the unittest runner's own summary."""

    def run(self, result, debug=False):
        result = super().run(result, debug)
        failed = len(result.failures) + len(result.errors)
        passed = result.testsRun - failed
        atexit.register(lambda: print('%d passed, %d failed' % (passed, failed), flush=True))
        return result


def load_tests(loader, tests, pattern):
    return CountingSuite(tests)


def main():
    loader = unittest.defaultTestLoader
    suite = unittest.TestSuite(loader.loadTestsFromTestCase(case) for case in ModelCase.__subclasses__())
    result = unittest.TextTestRunner(verbosity=1, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    print('%d passed, %d failed' % (result.testsRun - failed, failed))
    return 0 if failed == 0 and result.testsRun > 0 else 1


if __name__ == '__main__':
    sys.exit(main())
