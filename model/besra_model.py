E4M3 = 0
E5M2 = 1

NUM_ACC = 24
NUM_TILES = 8
NUM_BANKS = 8
BANK_WORDS = 256
NUM_BLOCKS = 16
BLOCK_SIZE = 32
WINDOW_BITS = 24
BLOCK_SUM_BITS = 30

FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_MASK = 0xFFFFFFFF

MASK64 = (1 << 64) - 1
MASK256 = (1 << 256) - 1


# FP8 DECODE

def decode_fp8(byte, fmt):
    """Return (class, sign, a, ea) with class 'nan', 'inf', 'zero' or 'finite'.

    a and ea follow the decode formula for every code, special codes included,
    so they match the decoder's raw outputs; only the class marks them special.
    """
    byte &= 0xFF
    sign = byte >> 7
    if fmt == E4M3:
        exponent = (byte >> 3) & 0xF
        mantissa = byte & 0x7
        a = ((exponent != 0) << 3) | mantissa
        ea = max(exponent, 1) - 7
        if exponent == 0xF and mantissa == 0x7:
            return 'nan', sign, a, ea
    elif fmt == E5M2:
        exponent = (byte >> 2) & 0x1F
        mantissa = byte & 0x3
        a = ((exponent != 0) << 3) | (mantissa << 1)
        ea = max(exponent, 1) - 15
        if exponent == 0x1F:
            return ('inf' if mantissa == 0 else 'nan'), sign, a, ea
    else:
        raise ValueError('unknown FP8 format %r' % (fmt,))
    return ('zero' if a == 0 else 'finite'), sign, a, ea


# PRODUCTS

def product(x, w, fx, fw):
    """Exact product of stream byte x (format fx) and stationary byte w (fw).

    Returns (class, sign, M, E) with class 'nan', 'inf' or 'finite'; a zero
    product is 'finite' with M = 0. The value is (-1)^sign * M * 2^(E - 6).
    """
    class_x, sign_x, a_x, ea_x = decode_fp8(x, fx)
    class_w, sign_w, a_w, ea_w = decode_fp8(w, fw)
    sign = sign_x ^ sign_w
    if class_x == 'nan' or class_w == 'nan':
        return 'nan', sign, 0, 0
    if class_x == 'inf' or class_w == 'inf':
        if class_x == 'zero' or class_w == 'zero':
            return 'nan', sign, 0, 0
        return 'inf', sign, 0, 0
    return 'finite', sign, a_x * a_w, ea_x + ea_w


# BLOCK SUM

def to_bytes32(value):
    """Accept a 256-bit integer or a sequence of 32 bytes; return a list of 32 ints."""
    if isinstance(value, int):
        return [(value >> (8 * k)) & 0xFF for k in range(BLOCK_SIZE)]
    values = [int(v) & 0xFF for v in value]
    if len(values) != BLOCK_SIZE:
        raise ValueError('expected %d elements, got %d' % (BLOCK_SIZE, len(values)))
    return values


def align(M, E, emax):
    """Magnitude of one product in the 24-bit window at emax, truncated."""
    shift = emax - E
    if M == 0 or shift >= WINDOW_BITS:
        return 0
    return (M << 16) >> shift


def block_sum(x_bytes, w_bytes, fx, fw):
    """Block sum of 32 products: (kind, sign, B, emax).

    kind is 'nan', 'inf' or 'finite'. For 'finite', B is the signed block sum
    (value B * 2^(emax - 22)), sign is 1 when B < 0, and emax is None when
    every product has M = 0 (B is then 0). For 'inf', sign is the sign of the
    infinity. For 'nan' and 'inf', B is 0 and emax is None.
    """
    xs = to_bytes32(x_bytes)
    ws = to_bytes32(w_bytes)
    products = [product(x, w, fx, fw) for x, w in zip(xs, ws)]

    any_nan = any(p[0] == 'nan' for p in products)
    pos_inf = any(p[0] == 'inf' and p[1] == 0 for p in products)
    neg_inf = any(p[0] == 'inf' and p[1] == 1 for p in products)
    if any_nan or (pos_inf and neg_inf):
        return 'nan', 0, 0, None
    if pos_inf or neg_inf:
        return 'inf', 1 if neg_inf else 0, 0, None

    exponents = [E for kind, sign, M, E in products if M != 0]
    if not exponents:
        return 'finite', 0, 0, None
    emax = max(exponents)

    total = 0
    for kind, sign, M, E in products:
        magnitude = align(M, E, emax)
        total += -magnitude if sign else magnitude
    assert -(1 << (BLOCK_SUM_BITS - 1)) <= total < (1 << (BLOCK_SUM_BITS - 1))
    return 'finite', 1 if total < 0 else 0, total, emax


def block_sum_bits(block):
    """The 30-bit two's-complement pattern of a finite block's B."""
    return block[2] & ((1 << BLOCK_SUM_BITS) - 1)


# FP32 HELPERS

def fp32_fields(bits):
    bits &= FP32_MASK
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_pack(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def fp32_is_nan(bits):
    sign, exponent, fraction = fp32_fields(bits)
    return exponent == 0xFF and fraction != 0


def fp32_is_inf(bits):
    sign, exponent, fraction = fp32_fields(bits)
    return exponent == 0xFF and fraction == 0


def fp32_decode(bits):
    """Return (class, sign, mantissa, exponent), value (-1)^sign * mantissa * 2^exponent.

    class is 'nan', 'inf', 'zero' or 'finite'. Subnormal inputs keep their value.
    """
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 0xFF:
        return ('nan' if fraction else 'inf'), sign, 0, 0
    if exponent == 0:
        if fraction == 0:
            return 'zero', sign, 0, 0
        return 'finite', sign, fraction, -149
    return 'finite', sign, fraction | (1 << 23), exponent - 150


def fp32_round(value, scale, detail=None):
    """Round value * 2^scale (value a signed integer) to FP32 bits.

    Round to nearest, ties to even. Zero gives +0, a rounded result below the
    normal range gives +0, and one above it gives infinity. When detail is a
    dict, it receives the rounding taken ('exact', 'down', 'up', 'tie_down' or
    'tie_up').
    """
    rounding = 'exact'
    if value == 0:
        if detail is not None:
            detail['rounding'] = rounding
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        up = rest > half or (rest == half and kept & 1)
        if rest:
            rounding = ('tie_' if rest == half else '') + ('up' if up else 'down')
        if up:
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift
    if detail is not None:
        detail['rounding'] = rounding

    exponent = scale + shift + 23
    if exponent > 127:
        return FP32_NEG_INF if sign else FP32_POS_INF
    if exponent < -126:
        return 0
    return fp32_pack(sign, exponent + 127, kept - (1 << 23))


# ACCUMULATION

def accumulate(acc_bits, block, detail=None):
    """acc = round(acc + block), returning FP32 bits.

    When detail is a dict, it receives the rounding of a finite sum.
    """
    kind, block_sign, B, emax = block
    acc_class, acc_sign, acc_mantissa, acc_exponent = fp32_decode(acc_bits)

    if acc_class == 'nan' or kind == 'nan':
        return FP32_NAN
    if acc_class == 'inf' and kind == 'inf':
        if acc_sign != block_sign:
            return FP32_NAN
        return FP32_NEG_INF if acc_sign else FP32_POS_INF
    if acc_class == 'inf':
        return FP32_NEG_INF if acc_sign else FP32_POS_INF
    if kind == 'inf':
        return FP32_NEG_INF if block_sign else FP32_POS_INF

    if B == 0 or emax is None:
        block_value, block_scale = 0, acc_exponent
    else:
        block_value, block_scale = B, emax - 22
    acc_value = -acc_mantissa if acc_sign else acc_mantissa
    scale = min(acc_exponent, block_scale)
    total = (acc_value << (acc_exponent - scale)) + (block_value << (block_scale - scale))
    return fp32_round(total, scale, detail)


# JOB SHAPE AND SLICE TABLE

def job_shape(V, S, R, col=0, fx=E4M3, fw=E4M3):
    return (V & 0x1F) | ((S & 0x1F) << 8) | ((R & 0x1F) << 16) | \
        ((col & 1) << 24) | ((fx & 1) << 25) | ((fw & 1) << 26)


def decode_job_shape(shape):
    return {
        'V': shape & 0x1F,
        'S': (shape >> 8) & 0x1F,
        'R': (shape >> 16) & 0x1F,
        'col': (shape >> 24) & 1,
        'fx': (shape >> 25) & 1,
        'fw': (shape >> 26) & 1,
    }


def slice_entry(block, offset):
    return (block & 0xF) | ((offset & 0x3) << 4)


def decode_slice(entry):
    return entry & 0xF, (entry >> 4) & 0x3


# STORAGE MAPPING

def bank_of(row, word):
    return (row + word) % NUM_BANKS


def address_of(block, row, word):
    return (block << 4) | (word << 2) | (row >> 3)


def row_words(data):
    return [(data >> (64 * w)) & MASK64 for w in range(4)]


def words_to_operand(words):
    operand = 0
    for w, word in enumerate(words):
        operand |= (word & MASK64) << (64 * w)
    return operand


def word_bytes(word):
    return [(word >> (8 * i)) & 0xFF for i in range(8)]


def bytes_to_word(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def load_address(block, offset, col, beat):
    if col:
        return (block << 4) | (offset << 2) | beat
    return (block << 4) | (beat << 2) | offset


def crossbar(bank_words, offset, col, beat):
    """Tile words of one load beat from the eight words read at one address."""
    if not col:
        return [bank_words[(t + beat) % NUM_BANKS] for t in range(NUM_TILES)]
    rotated = [word_bytes(bank_words[(j + offset) % NUM_BANKS]) for j in range(NUM_BANKS)]
    return [bytes_to_word([rotated[j][t] for j in range(8)]) for t in range(NUM_TILES)]


class Tile:
    """One tile at the level of its ports, one call a captured vector or load beat."""

    def __init__(self, num_acc=NUM_ACC):
        self.shadow = [0] * 4
        self.active = 0
        self.accumulators = [0] * num_acc

    def load(self, word, data):
        self.shadow[word & 3] = data & MASK64

    def vector(self, data, acc, first, last, swap, fmt):
        """Returns the sum for sum_data when last is set, otherwise None."""
        if swap:
            self.active = words_to_operand(self.shadow)
        total = block_sum(data, self.active, fmt & 1, (fmt >> 1) & 1)
        start = 0 if first else self.accumulators[acc]
        self.accumulators[acc] = accumulate(start, total)
        return self.accumulators[acc] if last else None


class Core:
    def __init__(self, num_acc=NUM_ACC):
        self.num_acc = num_acc
        self.banks = [[None] * BANK_WORDS for _ in range(NUM_BANKS)]
        self.rows = [[None] * BLOCK_SIZE for _ in range(NUM_BLOCKS)]

    # FILL

    def fill(self, addr, data):
        block = (addr >> 5) & 0xF
        row = addr & 0x1F
        data &= MASK256
        for w, word in enumerate(row_words(data)):
            self.banks[bank_of(row, w)][address_of(block, row, w)] = word
        self.rows[block][row] = data

    # LOADS

    def read_banks(self, address):
        words = [self.banks[bank][address] for bank in range(NUM_BANKS)]
        if None in words:
            raise ValueError('load reads an unwritten word at address %d' % address)
        return words

    def load_beats(self, block, offset, col):
        """The four load beats: for each, (address, bank words, tile words)."""
        beats = []
        for c in range(4):
            address = load_address(block, offset, col, c)
            bank_words = self.read_banks(address)
            beats.append((address, bank_words, crossbar(bank_words, offset, col, c)))
        return beats

    def load_operand(self, block, offset, col):
        """Tile words per beat: result[c][t] is word c of tile t's operand."""
        return [tile_words for address, bank_words, tile_words in
                self.load_beats(block, offset, col)]

    def stationary(self, block, offset, col):
        beats = self.load_operand(block, offset, col)
        return [words_to_operand([beats[c][t] for c in range(4)]) for t in range(NUM_TILES)]

    def plain_operand(self, block, offset, col):
        """Tile operands taken straight from the filled rows, without the banks."""
        rows = self.rows[block]
        if any(row is None for row in rows):
            raise ValueError('block %d is not completely filled' % block)
        matrix = [to_bytes32(row) for row in rows]
        operands = []
        for t in range(NUM_TILES):
            index = 8 * offset + t
            if col:
                elements = [matrix[k][index] for k in range(BLOCK_SIZE)]
            else:
                elements = matrix[index]
            operands.append(sum(e << (8 * k) for k, e in enumerate(elements)))
        return operands

    def check_load(self, block, offset, col):
        return self.stationary(block, offset, col) == self.plain_operand(block, offset, col)

    # JOBS

    def run_job(self, shape, slices, vectors):
        """Result beats of one job, a list of (data256, last) in order of p, then j."""
        fields = decode_job_shape(shape)
        V, S, R = fields['V'], fields['S'], fields['R']
        if not 1 <= V <= self.num_acc or S == 0 or R == 0:
            raise ValueError('START refused: V=%d S=%d R=%d' % (V, S, R))
        table = list(slices) + [0] * (16 - len(slices))
        needed = R * S * V
        if len(vectors) < needed:
            raise ValueError('job needs %d vectors, got %d' % (needed, len(vectors)))

        beats = []
        position = 0
        for p in range(R):
            accumulators = [[0] * V for _ in range(NUM_TILES)]
            for s in range(S):
                block, offset = decode_slice(table[(p * S + s) % 16])
                operands = self.stationary(block, offset, fields['col'])
                for j in range(V):
                    vector = to_bytes32(vectors[position])
                    position += 1
                    for t in range(NUM_TILES):
                        total = block_sum(vector, to_bytes32(operands[t]), fields['fx'], fields['fw'])
                        accumulators[t][j] = accumulate(accumulators[t][j], total)
            for j in range(V):
                data = 0
                for t in range(NUM_TILES):
                    data |= accumulators[t][j] << (32 * t)
                beats.append((data, p == R - 1 and j == V - 1))
        return beats


# MODULE-LEVEL CORE

default_core = Core()


def fill(addr, data):
    default_core.fill(addr, data)


def load_operand(block, offset, col):
    return default_core.load_operand(block, offset, col)


def run_job(shape, slices, vectors):
    return default_core.run_job(shape, slices, vectors)
