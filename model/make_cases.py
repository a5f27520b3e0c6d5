import argparse
import os
import random
import sys
import textwrap
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import besra_model as model
from besra_model import E4M3, E5M2

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 0x42544331

FINITE_BOTH = [b for b in range(256) if (b & 0x7F) <= 0x7B]
NAN_CODES = {E4M3: (0x7F, 0xFF), E5M2: (0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF)}
LARGEST = {E4M3: 0x7E, E5M2: 0x7B}


# ELEMENTS

def code(sign, exponent, mantissa, fmt):
    if fmt == E4M3:
        return (sign << 7) | (exponent << 3) | mantissa
    return (sign << 7) | (exponent << 2) | mantissa


def mantissa_bits(fmt):
    return 3 if fmt == E4M3 else 2


def moderate(rng, fmt):
    """Values from about 1/32 to 60 in either format."""
    bias = 7 if fmt == E4M3 else 15
    exponent = bias + rng.randint(-5, 5)
    return code(rng.randrange(2), exponent, rng.getrandbits(mantissa_bits(fmt)), fmt)


def wide(rng):
    """Any code that is finite in both formats, weighted toward zero and both ends."""
    pick = rng.random()
    if pick < 0.08:
        return rng.choice((0x00, 0x80))
    if pick < 0.16:
        return (rng.randrange(2) << 7) | rng.randint(1, 7)
    if pick < 0.24:
        return (rng.randrange(2) << 7) | rng.randint(0x70, 0x7B)
    return rng.choice(FINITE_BOTH)


def clustered(rng, fmt, top, spread):
    """A value within spread binades below exponent field top, never special."""
    limit = 15 if fmt == E4M3 else 30
    exponent = max(0, min(limit, top - rng.randint(0, spread)))
    value = code(rng.randrange(2), exponent, rng.getrandbits(mantissa_bits(fmt)), fmt)
    if fmt == E4M3 and value & 0x7F == 0x7F:
        value ^= 1
    return value


def biased_vector(rng, fmt):
    """32 elements whose block sums straddle the window edge and round often.

    A few elements sit near a common top exponent and the rest spread far
    below it, so the aligned sum keeps about 25 significant bits, which gives
    truncated terms, ties and carries in both directions."""
    limit = 15 if fmt == E4M3 else 30
    top = rng.randint(limit // 2, limit - 1)
    spread = rng.choice((4, 8, 12)) if fmt == E4M3 else rng.choice((6, 12, 20))
    values = [clustered(rng, fmt, top, spread) for _ in range(32)]
    for k in rng.sample(range(32), rng.randint(0, 12)):
        values[k] = 0
    return values


def pack(values):
    return sum((v & 0xFF) << (8 * k) for k, v in enumerate(values))


def unpack(word):
    return model.to_bytes32(word)


# CASE

class Case:
    def __init__(self, name, num_acc, seed):
        self.name = name
        self.core = model.Core(num_acc)
        self.rng = random.Random('%s/%d' % (name, seed))
        self.fills = []
        self.jobs = []
        self.vectors = []
        self.results = []
        self.coverage = Counter()
        self.lanes = defaultdict(set)

    def fill_block(self, block, rows, order=None):
        for row in order if order is not None else range(32):
            addr = (block << 5) | row
            data = pack(rows[row])
            self.core.fill(addr, data)
            self.fills.append((addr, data))

    def job(self, V, S, R, col, fx, fw, table, vectors):
        shape = model.job_shape(V, S, R, col, fx, fw)
        table = [model.slice_entry(block, offset) for block, offset in table]
        table += [0] * (16 - len(table))
        vectors = [pack(v) if not isinstance(v, int) else v for v in vectors]
        assert len(vectors) == R * S * V
        beats = self.core.run_job(shape, table, vectors)
        self.measure(shape, table, vectors, beats)
        self.jobs.append((shape, table))
        self.vectors.extend(vectors)
        self.results.extend(beats)

    # COVERAGE

    def measure(self, shape, table, vectors, beats):
        fields = model.decode_job_shape(shape)
        V, S, R, fx, fw = fields['V'], fields['S'], fields['R'], fields['fx'], fields['fw']
        count = self.coverage
        position = 0
        for p in range(R):
            accumulators = [[0] * V for _ in range(8)]
            for s in range(S):
                block, offset = model.decode_slice(table[(p * S + s) % 16])
                operands = [unpack(o) for o in self.core.plain_operand(block, offset, fields['col'])]
                for j in range(V):
                    xs = unpack(vectors[position])
                    position += 1
                    for t in range(8):
                        self.measure_block(xs, operands[t], fx, fw, t)
                        total = model.block_sum(xs, operands[t], fx, fw)
                        before = accumulators[t][j]
                        detail = {}
                        after = model.accumulate(before, total, detail)
                        accumulators[t][j] = after
                        if total[0] == 'inf' and model.fp32_is_inf(before) and before >> 31 != total[1]:
                            count['opposite_infinities'] += 1
                        if total[0] == 'finite' and not model.fp32_is_nan(before) \
                                and not model.fp32_is_inf(before):
                            count['round_' + detail['rounding']] += 1
                            self.measure_carry(before, total, after)
                            self.measure_add(before, total)
        for data, last in beats:
            words = [(data >> (32 * t)) & model.FP32_MASK for t in range(8)]
            for t, word in enumerate(words):
                if model.fp32_is_nan(word):
                    count['result_nan'] += 1
                elif model.fp32_is_inf(word):
                    count['result_inf'] += 1
                elif word == 0:
                    count['result_zero'] += 1
                else:
                    count['result_finite'] += 1
            special = [t for t, word in enumerate(words) if model.fp32_is_nan(word) or model.fp32_is_inf(word)]
            if special and len(special) < 8:
                count['mixed_beat'] += 1
            if len(special) == 1:
                kind = 'nan' if model.fp32_is_nan(words[special[0]]) else 'inf'
                self.lanes['lone_%s_word' % kind].add(special[0])

    def measure_block(self, xs, ws, fx, fw, tile):
        count = self.coverage
        count['blocks'] += 1
        products = [model.product(x, w, fx, fw) for x, w in zip(xs, ws)]
        classes_x = [model.decode_fp8(x, fx) for x in xs]
        classes_w = [model.decode_fp8(w, fw) for w in ws]
        self.measure_lanes(products, classes_x, classes_w, fx, fw, tile)
        if any(c[0] == 'nan' for c in classes_x):
            count['nan_stream'] += 1
        if any(c[0] == 'nan' for c in classes_w):
            count['nan_stationary'] += 1
        if any((cx[0] == 'inf' and cw[0] == 'zero') or (cx[0] == 'zero' and cw[0] == 'inf')
               for cx, cw in zip(classes_x, classes_w)):
            count['zero_times_inf'] += 1
        infinities = {p[1] for p in products if p[0] == 'inf'}
        if len(infinities) == 2:
            count['both_infinities'] += 1
        if any(c[0] == 'finite' and c[3] == (-6 if fx == E4M3 else -14) and c[2] < 8 for c in classes_x):
            count['subnormal_stream'] += 1
        if any(c[0] == 'finite' and c[3] == (-6 if fw == E4M3 else -14) and c[2] < 8 for c in classes_w):
            count['subnormal_stationary'] += 1
        if any(x & 0x7F == LARGEST[fx] and w & 0x7F == LARGEST[fw] for x, w in zip(xs, ws)):
            count['largest_product'] += 1

        kind, sign, B, emax = model.block_sum(xs, ws, fx, fw)
        count['block_' + kind] += 1
        if kind != 'finite':
            return
        if emax is None:
            count['block_all_zero'] += 1
            return
        if B == 0:
            count['block_cancelled'] += 1
        count['block_negative' if B < 0 else 'block_positive'] += 1
        for kind_p, sign_p, M, E in products:
            if M == 0:
                continue
            shift = emax - E
            aligned = model.align(M, E, emax)
            if shift == 23 and aligned:
                count['term_at_23'] += 1
            if shift == 24:
                count['term_at_24'] += 1
            if shift > 24:
                count['term_below_24'] += 1
            if aligned << shift != M << 16:
                count['term_truncated'] += 1

    def measure_lanes(self, products, classes_x, classes_w, fx, fw, tile):
        """Tile lanes whose special or subnormal operand alone decides the block."""
        nan_lanes = [k for k, p in enumerate(products) if p[0] == 'nan']
        inf_lanes = [k for k, p in enumerate(products) if p[0] == 'inf']
        if len(nan_lanes) == 1:
            k = nan_lanes[0]
            cx, cw = classes_x[k][0], classes_w[k][0]
            if cw == 'nan':
                self.lanes['lane_nan_stationary'].add((tile, k))
            elif cx == 'nan':
                self.lanes['lane_nan_stream'].add((tile, k))
            elif cx == 'inf':
                self.lanes['lane_inf_zero'].add((tile, k))
            else:
                self.lanes['lane_zero_inf'].add((tile, k))
        if not nan_lanes and len(inf_lanes) == 1:
            k = inf_lanes[0]
            if classes_w[k][0] == 'inf':
                self.lanes['lane_inf_stationary'].add((tile, k))
            if classes_x[k][0] == 'inf':
                self.lanes['lane_inf_stream'].add((tile, k))
        if nan_lanes or inf_lanes:
            return
        exponents = [p[3] for p in products if p[2] != 0]
        if not exponents:
            return
        emax = max(exponents)
        for k, p in enumerate(products):
            if model.align(p[2], p[3], emax) == 0:
                continue
            if classes_w[k][2] < 8:
                self.lanes['lane_subnormal_w%d' % fw].add((tile, k))
            if classes_x[k][2] < 8:
                self.lanes['lane_subnormal_x%d' % fx].add((tile, k))

    def measure_add(self, before, total):
        kind, sign, B, emax = total
        if before == 0 or emax is None:
            return
        if B == 0:
            if emax + 104 > (before >> 23) & 0xFF:
                self.coverage['zero_block_ahead'] += 1
            return
        position = add_position(before, total)
        if position is not None:
            self.lanes['add_positions'].add(position)

    def measure_carry(self, before, total, after):
        kind, sign, B, emax = total
        if before == 0 or B == 0 or emax is None:
            return
        acc_exponent = (before >> 23) & 0xFF
        block_exponent = abs(B).bit_length() - 1 + emax - 22 + 127
        top = max(acc_exponent, block_exponent)
        result_exponent = (after >> 23) & 0xFF
        if (before >> 31) == sign:
            if result_exponent > top:
                self.coverage['carry_out'] += 1
        elif after == 0:
            self.coverage['cancelled_to_zero'] += 1
        elif result_exponent < top:
            self.coverage['borrow_shift'] += 1

    # OUTPUT

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        sizes = (len(self.fills), len(self.jobs), len(self.vectors), len(self.results))
        lines = {
            'sizes': ['%08x' % n for n in sizes],
            'fill': ['%068x' % ((addr << 256) | data) for addr, data in self.fills],
            'jobs': ['%08x' % shape + ''.join('%08x' % entry for entry in table)
                     for shape, table in self.jobs],
            'vectors': ['%064x' % vector for vector in self.vectors],
            'results': ['%065x' % ((int(last) << 256) | data) for data, last in self.results],
        }
        for name, text in lines.items():
            with open(os.path.join(path, name + '.hex'), 'w') as handle:
                handle.write('\n'.join(text) + '\n')


def add_position(acc_bits, block):
    """Bit of the leading one of the FP32 add's exact sum, in a frame that puts
    the larger operand's leading one at bit 29.

    Bits 24 to 30 are the wide results that are rounded, and bits 1 to 23 the
    cancellations that are exact. Bit 0 cannot lead: an operand reaches it only
    as the block one binade below the accumulator, which leaves a wide sum."""
    kind, sign, B, emax = block
    acc_exponent = (acc_bits >> 23) & 0xFF
    block_exponent = abs(B).bit_length() - 1 + emax - 22 + 127
    frame = max(acc_exponent, block_exponent)
    significand = (acc_bits & 0x7FFFFF) | (1 << 23)
    acc_value = -significand if acc_bits >> 31 else significand
    acc_scale = acc_exponent - 127 - 23
    scale = min(acc_scale, emax - 22)
    total = (acc_value << (acc_scale - scale)) + (B << (emax - 22 - scale))
    if total == 0:
        return None
    return abs(total).bit_length() - 1 + scale - (frame - 127) + 29


def interleaved_rows():
    """Rows r and r + 4 in turn, so that pairs of fill beats use disjoint banks."""
    return [8 * group + half + 4 * second for group in range(4) for half in range(4) for second in range(2)]


# CASES

def workload(num_acc, seed):
    case = Case('workload', num_acc, seed)
    rng = case.rng
    for block in range(16):
        case.fill_block(block, [[moderate(rng, E4M3) for _ in range(32)] for _ in range(32)])
    table = [(block, rng.randrange(4)) for block in rng.sample(range(16), 16)]
    vectors = [[moderate(rng, E4M3) for _ in range(32)] for _ in range(16 * 2 * 16)]
    case.job(16, 2, 16, 0, E4M3, E4M3, table, vectors)
    return case


def special_blocks(case):
    rng = case.rng
    blocks = {}

    for block in range(6):
        fmt = block % 2
        blocks[block] = [biased_vector(rng, fmt) if rng.random() < 0.5 else [wide(rng) for _ in range(32)]
                         for _ in range(32)]

    # sparse and subnormal
    blocks[6] = [[0 if rng.random() < 0.4 else wide(rng) for _ in range(32)] for _ in range(32)]
    blocks[7] = [[(rng.randrange(2) << 7) | rng.randint(0, 7) for _ in range(32)] for _ in range(32)]

    # NaN codes on a diagonal, leaving most rows and columns finite
    blocks[8] = [[wide(rng) for _ in range(32)] for _ in range(32)]
    for r in range(0, 32, 3):
        blocks[8][r][(5 * r + 3) % 32] = rng.choice((0x7F, 0xFF))

    # infinities: one row and one column with both signs, others single
    blocks[9] = [[0 if rng.random() < 0.3 else wide(rng) for _ in range(32)] for _ in range(32)]
    blocks[9][2][7], blocks[9][2][20] = 0x7C, 0xFC
    blocks[9][9][13], blocks[9][26][13] = 0x7C, 0xFC
    for r in (4, 11, 17, 30):
        blocks[9][r][(7 * r) % 32] = rng.choice((0x7C, 0xFC))

    # largest E4M3 values, and largest E5M2 values
    blocks[10] = [[rng.choice((0x7E, 0xFE, 0x7E, 0x00, 0x01, 0x81, wide(rng))) for _ in range(32)]
                  for _ in range(32)]
    blocks[11] = [[rng.choice((0x7B, 0xFB, 0x7B, 0x7A, 0x03, 0x83, wide(rng))) for _ in range(32)]
                  for _ in range(32)]

    # symmetric in rows and columns, so antisymmetric vectors cancel in every tile
    quarter = [[wide(rng) for _ in range(16)] for _ in range(16)]
    blocks[12] = [quarter[r % 16] + quarter[r % 16] for r in range(32)]

    for block in (13, 14, 15):
        blocks[block] = [biased_vector(rng, rng.randrange(2)) for _ in range(32)]
    return blocks


def special_vector(rng, scenario, fx):
    values = biased_vector(rng, fx) if rng.random() < 0.5 else [wide(rng) for _ in range(32)]
    if scenario == 'nan':
        values[rng.randrange(32)] = rng.choice(NAN_CODES[fx])
    elif scenario == 'inf':
        values[rng.randrange(32)] = rng.choice((0x7C, 0xFC))
    elif scenario == 'both_inf':
        first, second = rng.sample(range(32), 2)
        values[first], values[second] = 0x7C, 0xFC
    elif scenario == 'antisymmetric':
        half = [wide(rng) for _ in range(16)]
        values = half + [v ^ 0x80 for v in half]
    elif scenario == 'nearly_antisymmetric':
        half = [rng.choice(FINITE_BOTH[1:]) for _ in range(16)]
        values = half + [v ^ 0x80 for v in half]
        k = rng.randrange(16, 32)
        values[k] = values[k] + 1 if values[k] & 0x7F < 0x7B else values[k] - 1
    elif scenario == 'largest':
        values = [LARGEST[fx] | (rng.randrange(2) << 7) if rng.random() < 0.8 else wide(rng)
                  for _ in range(32)]
    elif scenario == 'zero':
        values = [rng.choice((0x00, 0x80)) for _ in range(32)]
    elif scenario == 'subnormal':
        values = [(rng.randrange(2) << 7) | rng.randint(0, 3) for _ in range(32)]
    return values


def formats(num_acc, seed):
    case = Case('formats', num_acc, seed)
    rng = case.rng
    blocks = special_blocks(case)
    for block in range(16):
        case.fill_block(block, blocks[block], interleaved_rows())

    # mixed slices over every offset in both orientations
    for fx in (E4M3, E5M2):
        for fw in (E4M3, E5M2):
            for col in (0, 1):
                table = [(block, block % 4) for block in rng.sample([0, 1, 2, 3, 4, 5, 13, 14, 15], 8)]
                vectors = [special_vector(rng, 'random', fx) for _ in range(4 * 2 * 4)]
                case.job(4, 2, 4, col, fx, fw, table, vectors)

    # one slice per reduction, so each result is one rounded block sum
    plan = [
        (8, ('random', 'random', 'random', 'random')),
        (9, ('random', 'inf', 'both_inf', 'random')),
        (6, ('nan', 'inf', 'both_inf', 'inf')),
        (12, ('antisymmetric', 'antisymmetric', 'nearly_antisymmetric', 'antisymmetric')),
        (10, ('largest', 'subnormal', 'random', 'largest')),
        (11, ('largest', 'subnormal', 'random', 'largest')),
        (7, ('subnormal', 'random', 'subnormal', 'random')),
        (13, ('random', 'zero', 'nan', 'random')),
    ]
    for fx in (E4M3, E5M2):
        for fw in (E4M3, E5M2):
            for col in (0, 1):
                table = []
                vectors = []
                for index, (block, scenarios) in enumerate(plan):
                    table.append((block, (index + col + 2 * fx + fw) % 4))
                    for scenario in scenarios:
                        if scenario in ('inf', 'both_inf') and fx == E4M3:
                            scenario = 'random'
                        vectors.append(special_vector(rng, scenario, fx))
                case.job(4, 1, 8, col, fx, fw, table, vectors)

    # the second slice repeats the first with every stream sign flipped
    for col in (0, 1):
        table = [(7, 1 + col), (7, 1 + col), (12, 3 - col), (12, 3 - col), (2, col), (2, col)]
        vectors = []
        for p in range(3):
            first = [special_vector(rng, 'subnormal' if p == 0 else 'random', E4M3) for _ in range(4)]
            vectors += first + [[v ^ 0x80 for v in values] for values in first]
        case.job(4, 2, 3, col, E4M3, col, table, vectors)
    return case


def random_blocks(case, blocks):
    rng = case.rng
    for block in blocks:
        rows = [biased_vector(rng, rng.randrange(2)) if rng.random() < 0.6 else [wide(rng) for _ in range(32)]
                for _ in range(32)]
        case.fill_block(block, rows, interleaved_rows())


def random_job(case, V, S, R, col, fx, fw, blocks):
    rng = case.rng
    table = [(rng.choice(blocks), rng.randrange(4)) for _ in range(16)]
    vectors = [biased_vector(rng, fx) if rng.random() < 0.7 else [wide(rng) for _ in range(32)]
               for _ in range(R * S * V)]
    case.job(V, S, R, col, fx, fw, table, vectors)


def vsweep(num_acc, seed):
    case = Case('vsweep', num_acc, seed)
    blocks = list(range(16))
    random_blocks(case, blocks)
    for V in range(1, num_acc + 1):
        S = 1 + (V - 1) % 3
        R = 1 + (V - 1) // 3 % 3
        random_job(case, V, S, R, V % 2, (V >> 1) & 1, (V >> 2) & 1, blocks)
    return case


def backpressure(num_acc, seed):
    case = Case('backpressure', num_acc, seed)
    blocks = [0, 3, 5, 6, 9, 12, 14, 15]
    random_blocks(case, blocks)
    random_job(case, 16, 2, 4, 0, E4M3, E4M3, blocks)
    random_job(case, num_acc, 3, 2, 1, E5M2, E4M3, blocks)
    return case


def resets(num_acc, seed):
    case = Case('resets', num_acc, seed)
    blocks = [1, 2, 4, 8]
    random_blocks(case, blocks)
    random_job(case, 4, 1, 1, 0, E4M3, E4M3, blocks)
    random_job(case, 4, 2, 1, 1, E4M3, E5M2, blocks)
    random_job(case, 4, 1, 2, 0, E5M2, E4M3, blocks)
    random_job(case, 4, 2, 2, 1, E5M2, E5M2, blocks)
    return case


def row(num_acc, seed):
    case = Case('row', num_acc, seed)
    blocks = [0, 2, 7, 10, 11, 13]
    random_blocks(case, blocks)
    random_job(case, 16, 2, 8, 0, E4M3, E4M3, blocks)
    return case


# PER-LANE SPECIAL OPERANDS
# A fault in one lane's decoder or product unit shows only where that lane alone decides the block, so each special
# code stands alone in its tile's operand. Block b of a set holds the code at (r, (r + shift) mod 32) with shift = b mod
# 5. In row mode tile t then sees it in lanes t + shift + 8o, and in column mode in lanes t - shift + 8o, so the
# five shifts 0 to 4 in both orientations put it in every lane of every tile.

def nonzero_finite(rng):
    """A moderate value that is finite and nonzero in both formats."""
    return (rng.randrange(2) << 7) | rng.randint(0x18, 0x50)


def lone_code_block(rng, codes, shift):
    rows = [[nonzero_finite(rng) for _ in range(32)] for _ in range(32)]
    for r in range(32):
        rows[r][(r + shift) % 32] = rng.choice(codes)
    return rows


def one_lane_vectors(rng, codes, others):
    """32 vectors, vector k with one of codes in lane k and others() elsewhere."""
    vectors = []
    for k in range(32):
        values = [others() for _ in range(32)]
        values[k] = rng.choice(codes)
        vectors.append(values)
    return vectors


def lanes(num_acc, seed):
    case = Case('lanes', num_acc, seed)
    rng = case.rng
    sets = [
        ((0x7F, 0xFF), (E4M3, E5M2)),                    # NaN in both formats
        ((0x7D, 0x7E, 0xFD, 0xFE), (E5M2,)),             # NaN in E5M2 alone
        ((0x7C, 0xFC), (E5M2,)),
    ]
    for index, (codes, formats_w) in enumerate(sets):
        for shift in range(5):
            case.fill_block(5 * index + shift, lone_code_block(rng, codes, shift), interleaved_rows())
    zero_block = 15
    case.fill_block(zero_block, [[rng.choice((0x00, 0x80)) for _ in range(32)] for _ in range(32)],
                    interleaved_rows())

    # each block of a set at every offset, ten slices a job
    for index, (codes, formats_w) in enumerate(sets):
        slices = [(5 * index + shift, offset) for shift in range(5) for offset in range(4)]
        for fw in formats_w:
            for col in (0, 1):
                fx = rng.randrange(2)
                for half in (0, 1):
                    table = slices[10 * half:10 * half + 10]
                    vectors = [[nonzero_finite(rng) for _ in range(32)] for _ in range(20)]
                    case.job(2, 1, 10, col, fx, fw, table, vectors)

    # an infinity in each stream lane against zeros: infinity times zero in every lane
    for fw in (E4M3, E5M2):
        vectors = one_lane_vectors(rng, (0x7C, 0xFC), lambda: rng.choice(FINITE_BOTH))
        case.job(16, 1, 2, fw, E5M2, fw, [(zero_block, fw), (zero_block, 2 + fw)], vectors)
    return case


# ACCUMULATE EDGES
# The cancellation block has equal rows, so every tile sees the same operand and the same sums. Its lanes have
# weights 1.875, 1.0 and 2^-6, against which E5M2 stream elements can build any block sum up to about 2^28.

CANCEL_ROW = [0x3F] * 20 + [0x38] * 6 + [0x08] * 6


def finite_codes(fmt):
    return [c for c in range(256) if model.decode_fp8(c, fmt)[0] in ('finite', 'zero')]


def realize(rng, target, emax, row, fx, fw):
    """Stream elements whose block sum against row is exactly target at emax, or None.

    Greedy: each lane in turn takes the term nearest to what is left, the first
    one at emax itself."""
    options = {}
    for w in set(row):
        terms = {}
        for x in finite_codes(fx):
            kind, sign, M, E = model.product(x, w, fx, fw)
            aligned = model.align(M, E, emax) if E <= emax else 0
            if aligned:
                terms.setdefault((-aligned if sign else aligned, E == emax), []).append(x)
        options[w] = sorted(terms.items())
    values = [0] * 32
    remaining = target
    at_top = False
    for k in range(32):
        if remaining == 0:
            break
        choices = [(abs(remaining - term), term, top, codes) for (term, top), codes in options[row[k]]
                   if top or at_top]
        if not choices:
            continue
        distance, term, top, codes = min(choices, key=lambda item: item[0])
        values[k] = rng.choice(codes)
        remaining -= term
        at_top = at_top or top
    kind, sign, B, found = model.block_sum(values, row, fx, fw)
    return values if kind == 'finite' and B == target and found == emax else None


def cancellation_pair(rng, position):
    """Two stream vectors whose accumulate leads at the given bit of the FP32 add.

    The first block sum is exact in FP32, acc = 1.f * 2^F. The second is the
    negated acc and a remainder r whose leading one sits at the position, so the
    sum is -r. Positions 29 and 30 add instead, without and with a carry."""
    for attempt in range(100):
        frame = rng.randint(6, 14)
        sign = rng.randrange(2)
        if position == 29:
            fraction = rng.randrange(1 << 21, 1 << 22)
        elif position == 30:
            fraction = rng.randrange(1 << 22, 1 << 23)
        elif position >= 26:
            fraction = rng.randrange(1 << 20)
        elif position == 1:
            fraction = rng.randrange(1 << 16)
        else:
            fraction = rng.randrange(1 << 23)
        first = (1 << 23) | fraction
        acc = first << 5                                   # units of 2^(F - 28)
        width = 28 if position == 1 else 27                # leading bit of the second block sum
        unit = 1 << (28 - width)
        if position <= 28:
            rest = int((1 << (position - 1)) * (1 + rng.random())) // unit * unit
            second = -(acc + rest)
        elif position == 29:
            second = rng.randrange(1 << 26, 1 << 27) // unit * unit
        else:
            second = rng.randrange(3 << 26, 1 << 28) // unit * unit
        if abs(second) >= 1 << 29 or second == 0:
            continue
        second //= unit
        if sign:
            first, second = -first, -second
        x0 = realize(rng, first, frame - 1, CANCEL_ROW, E5M2, E4M3)
        x1 = realize(rng, second, frame - width + 22, CANCEL_ROW, E5M2, E4M3)
        if x0 is None or x1 is None:
            continue
        acc_bits = model.accumulate(0, model.block_sum(x0, CANCEL_ROW, E5M2, E4M3))
        if add_position(acc_bits, model.block_sum(x1, CANCEL_ROW, E5M2, E4M3)) == position:
            return x0, x1
    raise RuntimeError('no cancellation pair for position %d' % position)


def zero_block_pair(rng):
    """A small accumulator, then a block whose large products cancel exactly.

    The zero block's emax lies more than 23 binades above the accumulator."""
    for attempt in range(100):
        first = (rng.randrange(1 << 8, 1 << 11) << 13) * rng.choice((1, -1))
        x0 = realize(rng, first, rng.randint(-14, -12), CANCEL_ROW, E5M2, E4M3)
        if x0 is None:
            continue
        x1 = [0] * 32
        for pair in range(rng.randint(1, 3)):
            exponent = rng.randint(28, 30) if pair == 0 else rng.randint(20, 30)
            value = code(rng.randrange(2), exponent, rng.randrange(4), E5M2)
            first_lane, second_lane = rng.sample([k for k in range(20) if x1[k] == 0], 2)
            x1[first_lane], x1[second_lane] = value, value ^ 0x80
        acc_bits = model.accumulate(0, model.block_sum(x0, CANCEL_ROW, E5M2, E4M3))
        kind, sign, B, emax = model.block_sum(x1, CANCEL_ROW, E5M2, E4M3)
        if B == 0 and emax + 104 > (acc_bits >> 23) & 0xFF:
            return x0, x1
    raise RuntimeError('no zero block pair')


def tight(rng, fmt):
    """A nonzero value within two binades of 1, so that no term is truncated."""
    bias = 7 if fmt == E4M3 else 15
    return code(rng.randrange(2), bias + rng.randint(-2, 2), rng.getrandbits(mantissa_bits(fmt)), fmt)


def subnormal(rng, fmt, zero=False):
    top = 7 if fmt == E4M3 else 3
    return (rng.randrange(2) << 7) | rng.randint(0 if zero else 1, top)


def edges(num_acc, seed):
    case = Case('edges', num_acc, seed)
    rng = case.rng
    inf_block, e5m2_subnormal, e4m3_subnormal, plain, cancel = 0, 1, 2, 3, 4
    case.fill_block(inf_block, [[0x7C] * 32 for _ in range(32)], interleaved_rows())
    case.fill_block(e5m2_subnormal, [[subnormal(rng, E5M2) for _ in range(32)] for _ in range(32)],
                    interleaved_rows())
    case.fill_block(e4m3_subnormal, [[subnormal(rng, E4M3) for _ in range(32)] for _ in range(32)],
                    interleaved_rows())
    case.fill_block(plain, [[nonzero_finite(rng) for _ in range(32)] for _ in range(32)], interleaved_rows())
    case.fill_block(cancel, [list(CANCEL_ROW) for _ in range(32)], interleaved_rows())
    random_blocks(case, range(5, 16))

    # a zero in each stream lane against +inf: zero times infinity in every lane
    for fx in (E4M3, E5M2):
        vectors = one_lane_vectors(rng, (0x00, 0x80), lambda: nonzero_finite(rng) & 0x7F)
        case.job(16, 1, 2, fx, fx, E5M2, [(inf_block, 1 - fx), (inf_block, 3 - fx)], vectors)

    # subnormal stationary operands in every lane, against stream values that keep every term
    for block, fw in ((e5m2_subnormal, E5M2), (e4m3_subnormal, E4M3)):
        for fx in (E4M3, E5M2):
            col = fx ^ fw
            vectors = [[tight(rng, fx) for _ in range(32)] for _ in range(16)]
            case.job(4, 1, 4, col, fx, fw, [(block, offset) for offset in range(4)], vectors)

    # NaN, infinity and subnormals in each stream lane
    for fx in (E4M3, E5M2):
        vectors = one_lane_vectors(rng, NAN_CODES[fx], lambda: nonzero_finite(rng))
        case.job(16, 1, 2, fx, fx, 1 - fx, [(plain, 0), (plain, 3)], vectors)
    vectors = one_lane_vectors(rng, (0x7C, 0xFC), lambda: nonzero_finite(rng))
    case.job(16, 1, 2, 0, E5M2, E4M3, [(plain, 1), (plain, 2)], vectors)
    for fx in (E4M3, E5M2):
        vectors = [[subnormal(rng, fx, zero=True) for _ in range(32)] for _ in range(8)]
        case.job(4, 1, 2, fx, fx, fx, [(plain, 2), (plain, 1)], vectors)

    # every leading-one position of the FP32 add twice, and zero blocks above small accumulators
    pairs = [cancellation_pair(rng, position) for position in list(range(1, 31)) * 2]
    pairs += [zero_block_pair(rng) for _ in range(12)]
    rng.shuffle(pairs)
    vectors = []
    for p in range(3):
        chunk = pairs[24 * p:24 * p + 24]
        vectors += [x0 for x0, x1 in chunk] + [x1 for x0, x1 in chunk]
    case.job(24, 2, 3, 0, E5M2, E4M3, [(cancel, offset % 4) for offset in range(6)], vectors)

    # slice indices over all 16 table entries, and long slice and reduction counts
    blocks = list(range(5, 16))
    table = rng.sample([(block, offset) for block in blocks for offset in range(4)], 16)
    vectors = [biased_vector(rng, E4M3) for _ in range(8 * 2 * 3)]
    case.job(3, 2, 8, 1, E4M3, E5M2, table, vectors)
    for V, S, R in ((2, 17, 1), (1, 9, 3), (1, 1, 31)):
        random_job(case, V, S, R, rng.randrange(2), rng.randrange(2), rng.randrange(2), blocks)
    return case


# RESULT FLAGS
# Row 8o + t of a block reaches tile t at offset o in row mode, so a special code in rows 9o (tile o) or 9o + 4
# (tile o + 4) makes one word of each beat non-finite and leaves the other seven finite. The stream elements are
# positive and nonzero, so a product takes the sign of its stationary element and never pairs zero with infinity.

def positive_finite(rng):
    return nonzero_finite(rng) & 0x7F


def special_rows_block(rng, rows):
    """Finite nonzero rows, with the code rows[r] in one lane of each row r named."""
    block = [[nonzero_finite(rng) for _ in range(32)] for _ in range(32)]
    for r, special in rows.items():
        block[r][rng.randrange(32)] = special
    return block


def flags(num_acc, seed):
    case = Case('flags', num_acc, seed)
    rng = case.rng
    low = [9 * offset for offset in range(4)]
    high = [9 * offset + 4 for offset in range(4)]
    pairs = [8 * offset + t for offset in range(4) for t in (offset, 7 - offset)]
    blocks = [
        special_rows_block(rng, {r: 0x7C if r % 2 == 0 else 0xFC for r in low}),
        special_rows_block(rng, {r: 0x7C if r % 2 == 0 else 0xFC for r in high}),
        special_rows_block(rng, {r: rng.choice(NAN_CODES[E5M2]) for r in low}),
        special_rows_block(rng, {r: rng.choice(NAN_CODES[E5M2]) for r in high}),
        special_rows_block(rng, {r: 0x7C for r in pairs}),
        special_rows_block(rng, {r: 0xFC for r in pairs}),
        special_rows_block(rng, dict([(9 * offset, 0x7C) for offset in range(4)] +
                                     [(8 * offset + (offset + 5) % 8, 0x7F) for offset in range(4)])),
        special_rows_block(rng, {}),
    ]
    for block, rows in enumerate(blocks):
        case.fill_block(block, rows, interleaved_rows())

    def vectors(count):
        return [[positive_finite(rng) for _ in range(32)] for _ in range(count)]

    # an infinity, then a NaN, alone in each word
    for first in (0, 2):
        table = [(first + half, offset) for half in (0, 1) for offset in range(4)]
        case.job(2, 1, 8, 0, first // 2, E5M2, table, vectors(16))

    # +inf from the first slice and -inf from the second give NaN in words o and 7 - o
    table = [(block, offset) for offset in range(4) for block in (4, 5)]
    case.job(2, 2, 4, 0, E4M3, E5M2, table, vectors(16))

    # finite words only
    case.job(4, 2, 2, 0, E5M2, E5M2, [(7, offset) for offset in range(4)], vectors(16))

    # an infinity and a NaN in one beat
    case.job(2, 1, 4, 0, E4M3, E5M2, [(6, offset) for offset in range(4)], vectors(8))

    # infinities of one sign from two slices, then of both signs in different words: no NaN
    case.job(2, 2, 2, 0, E5M2, E5M2, [(4, 0), (4, 1), (4, 2), (5, 3)], vectors(8))
    return case


CASES = [workload, formats, vsweep, backpressure, resets, row, lanes, edges, flags]


# README

COVERAGE_ROWS = [
    ('round_tie_down', 'ties rounded down to even'),
    ('round_tie_up', 'ties rounded up to even'),
    ('round_up', 'other sums rounded up'),
    ('round_down', 'other sums rounded down'),
    ('carry_out', 'additions that carry into the next binade'),
    ('borrow_shift', 'subtractions that lose a binade'),
    ('cancelled_to_zero', 'subtractions that give +0'),
    ('block_negative', 'negative block sums'),
    ('block_cancelled', 'block sums that cancel to 0'),
    ('term_truncated', 'terms truncated at the window'),
    ('term_at_23', 'nonzero terms 23 binades below emax'),
    ('term_at_24', 'terms 24 binades below emax'),
    ('nan_stream', 'blocks with a NaN stream element'),
    ('nan_stationary', 'blocks with a NaN stationary element'),
    ('zero_times_inf', 'blocks with zero times infinity'),
    ('both_infinities', 'blocks with +inf and -inf products'),
    ('largest_product', 'blocks with a product of largest values'),
    ('subnormal_stream', 'blocks with a subnormal stream element'),
    ('result_nan', 'NaN result words'),
    ('result_inf', 'infinite result words'),
    ('result_zero', '+0 result words'),
    ('opposite_infinities', 'infinities of opposite sign from two slices'),
    ('mixed_beat', 'beats with finite and non-finite words'),
    ('zero_block_ahead', 'zero block sums above a nonzero accumulator'),
]

# distinct tile lanes (of 256) and add positions
LANE_ROWS = [
    ('lane_nan_stationary', 'tile lanes with a lone stationary NaN'),
    ('lane_inf_stationary', 'tile lanes with a lone stationary infinity'),
    ('lane_zero_inf', 'tile lanes with zero times stationary infinity'),
    ('lane_nan_stream', 'tile lanes with a lone stream NaN'),
    ('lane_inf_stream', 'tile lanes with a lone stream infinity'),
    ('lane_inf_zero', 'tile lanes with stream infinity times zero'),
    ('lane_subnormal_w0', 'tile lanes with an E4M3 subnormal stationary term'),
    ('lane_subnormal_w1', 'tile lanes with an E5M2 subnormal stationary term'),
    ('lane_subnormal_x0', 'tile lanes with an E4M3 subnormal stream term'),
    ('lane_subnormal_x1', 'tile lanes with an E5M2 subnormal stream term'),
    ('add_positions', 'leading-one positions of the FP32 add (1 to 30)'),
    ('lone_inf_word', 'words that alone are infinite in their beat (0 to 7)'),
    ('lone_nan_word', 'words that alone are NaN in their beat (0 to 7)'),
]

DESCRIPTIONS = {
    'workload': 'All 16 blocks of moderate E4M3 values and one job (V = 16, S = 2, R = 16, rows, E4M3 '
                'both). This is the throughput run.',
    'formats': 'Eight jobs (V = 4, S = 2, R = 4) over random blocks, one for each format pair and '
               'orientation, and eight jobs (V = 4, S = 1, R = 8) whose slices pair special blocks '
               'with special vectors: NaN codes in either operand, infinities, zero times infinity, '
               '+inf and -inf in one block, exact cancellation, all-zero vectors, largest values '
               'and subnormals. Every offset appears in both orientations. The last two jobs (V = 4, '
               'S = 2, R = 3) repeat each slice with the stream signs flipped, so the accumulator '
               'returns to +0 or to the rounding error of the first slice.',
    'vsweep': 'One job for each V from 1 to NUM_ACC, with S and R from 1 to 3 (all nine pairs '
              'appear), alternating orientation and formats.',
    'backpressure': 'A job with V = 16, S = 2, R = 4 and a job with V = NUM_ACC, S = 3, R = 2, '
                    'for runs with result back-pressure.',
    'resets': 'Four short jobs (V = 4, S and R of 1 or 2), for runs around resets.',
    'row': 'One fill and one job (V = 16, S = 2, R = 8) that every core of a row of eight receives.',
    'lanes': 'Fifteen blocks that give each tile operand one special code, NaN in both formats, '
             'E5M2-only NaN or infinity, at (r, r + shift) for shifts 0 to 4, and a block of zeros. '
             'Sixteen jobs (V = 2, S = 1, R = 10) take every block at every offset in both '
             'orientations, so each special code stands alone in every lane of every tile, and two '
             'jobs put a stream infinity in each lane against the zeros.',
    'edges': 'A zero in each stream lane against a block of +inf, subnormal stationary blocks in '
             'both formats against stream values within two binades of 1, and a NaN, infinity or '
             'subnormal in each stream lane. A job (V = 24, S = 2, R = 3) over a block with equal '
             'rows pairs an exact first block sum with a second that cancels it to a chosen '
             'remainder, reaching every leading-one position of the FP32 add twice, and with zero '
             'block sums whose emax lies far above a small accumulator. The last jobs read all 16 '
             'slice table entries and run S = 17, S = 9 and R = 31.',
    'flags': 'Blocks with an infinity or a NaN in one row of each offset, so that one word of a beat is '
             'non-finite and seven are finite. Jobs (V = 2 or 4) put an infinity, then a NaN, alone in each '
             'word, reach NaN by adding +inf and -inf from two slices of a reduction, give finite words only, '
             'put an infinity and a NaN in one beat, and add infinities that give no NaN. The RESULT_FLAGS '
             'runs use it.',
}


def readme(cases, num_acc):
    lines = [
        '.. Generated by model/make_cases.py; do not edit.',
        '',
        'Test cases',
        '==========',
        '',
        'The files in each folder are written by ``model/make_cases.py`` from the reference model',
        'with fixed seeds (``make cases``), for NUM_ACC = %d. Each folder holds ``sizes.hex``,' % num_acc,
        '``fill.hex``, ``jobs.hex``, ``vectors.hex`` and ``results.hex``. Fill beats come first,',
        'then the jobs in order, and the expected result beats are listed over all jobs. Except',
        'in ``workload``, the rows of a block are filled in the order 0, 4, 1, 5, 2, 6 and so on,',
        'so that neighbouring fill beats use disjoint banks.',
        '',
        'A tile lane is one of the 32 product units of one of the 8 tiles, 256 in all. The',
        'leading-one position of the FP32 add counts in a frame that puts the larger operand at',
        'bit 29, and bit 0 cannot lead.',
        '',
    ]
    for case in cases:
        text = '* ``%s``: %s' % (case.name, DESCRIPTIONS[case.name])
        wrapped = textwrap.wrap(text.replace(' = ', '_=_'), 92, subsequent_indent='  ')
        lines += [line.replace('_=_', ' = ') for line in wrapped] + ['']

    names = [case.name for case in cases]
    width = max(len(text) for key, text in COVERAGE_ROWS + LANE_ROWS) + 2
    columns = [max(len(name), 8) for name in names]
    rule = ' '.join(['=' * width] + ['=' * c for c in columns])
    lines += [
        'Sizes and what the data exercises, counted over every tile:',
        '',
        rule,
        ' '.join(['Item'.ljust(width)] + [name.ljust(c) for name, c in zip(names, columns)]).rstrip(),
        rule,
    ]
    rows = [
        ('fill beats', lambda case: len(case.fills)),
        ('jobs', lambda case: len(case.jobs)),
        ('vectors', lambda case: len(case.vectors)),
        ('result beats', lambda case: len(case.results)),
        ('block sums', lambda case: case.coverage['blocks']),
    ]
    rows += [(text, lambda case, key=key: case.coverage[key]) for key, text in COVERAGE_ROWS]
    rows += [(text, lambda case, key=key: len(case.lanes[key])) for key, text in LANE_ROWS]
    for text, value in rows:
        lines.append(' '.join([text.ljust(width)] + [str(value(case)).ljust(c)
                                                     for case, c in zip(cases, columns)]).rstrip())
    lines += [rule, '']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--num-acc', type=int, default=model.NUM_ACC)
    parser.add_argument('--seed', type=int, default=SEED)
    args = parser.parse_args()

    cases = []
    for make in CASES:
        case = make(args.num_acc, args.seed)
        case.write(args.out)
        cases.append(case)
        print('%-13s %4d fill beats %3d jobs %5d vectors %5d result beats' %
              (case.name, len(case.fills), len(case.jobs), len(case.vectors), len(case.results)))
    with open(os.path.join(args.out, 'README.rst'), 'w') as handle:
        handle.write(readme(cases, args.num_acc))
    return 0


if __name__ == '__main__':
    sys.exit(main())
