# -----------------------------------------------------------------------------
# pvce_model.py    reference model of the PVCE code and loop
# -----------------------------------------------------------------------------

import random

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

LINE_BITS      = 512
PARITY_BITS    = 80
CODE_BITS      = 592
SPARE_CELLS    = 8
ROW_CELLS      = 600
BEAT_BITS      = 64
ROW_BEATS      = 10
LINE_BEATS     = 8
STREAM_CELLS   = ROW_BEATS * BEAT_BITS
UNUSED_CELLS   = STREAM_CELLS - ROW_CELLS
POINTERS       = 8
POINTER_BITS   = 11
POINTER_ROW    = 96
RETIRED_INDEX  = 1023
SYNDROME_ODD   = (1, 3, 5, 7, 9, 11, 13, 15)

FIELD_POLY     = 0x409
FIELD_ORDER    = 1023
GENERATOR      = 0x1_F0F2_2579_AB84_0012_8CE5

DEFAULT_BUDGET = 4
DEFAULT_LIMIT  = 8

STATUS_DONE     = 0
STATUS_REMAPPED = 1
STATUS_FAILED   = 2

OP_PROGRAM = 1
OP_READ    = 2

BEAT_MASK = (1 << BEAT_BITS) - 1
CODE_MASK = (1 << CODE_BITS) - 1

# -----------------------------------------------------------------------------
# GF(2^10)
# -----------------------------------------------------------------------------

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * (FIELD_ORDER + 1)


def _build_tables():
    value = 1
    for power in range(FIELD_ORDER):
        EXP[power] = value
        EXP[power + FIELD_ORDER] = value
        LOG[value] = power
        value <<= 1
        if value & 0x400:
            value ^= FIELD_POLY


_build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % FIELD_ORDER]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^10)")
    return EXP[(FIELD_ORDER - LOG[a]) % FIELD_ORDER]


def alpha_power(n):
    return EXP[n % FIELD_ORDER]


# -----------------------------------------------------------------------------
# Binary polynomials (bit i = coefficient of x^i)
# -----------------------------------------------------------------------------

def poly_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(power):
    conjugates = []
    exponent = power % FIELD_ORDER
    while exponent not in conjugates:
        conjugates.append(exponent)
        exponent = (exponent * 2) % FIELD_ORDER

    # product of (x + alpha^e) with coefficients in GF(2^10), lowest first
    coefficients = [1]
    for exponent in conjugates:
        root = alpha_power(exponent)
        shifted = [0] + coefficients
        for index, value in enumerate(coefficients):
            shifted[index] ^= gf_mul(value, root)
        coefficients = shifted

    result = 0
    for index, value in enumerate(coefficients):
        if value not in (0, 1):
            raise ValueError("minimal polynomial has a coefficient outside GF(2)")
        result |= value << index
    return result


def compute_generator():
    generator = 1
    seen = []
    for power in SYNDROME_ODD:
        minimal = minimal_polynomial(power)
        if minimal in seen:
            continue
        seen.append(minimal)
        generator = poly_mul(generator, minimal)
    return generator


# -----------------------------------------------------------------------------
# Encoding (code bit i has degree 591 - i)
# -----------------------------------------------------------------------------

def line_from_beats(beats):
    line = 0
    for index, beat in enumerate(beats):
        line |= (beat & BEAT_MASK) << (BEAT_BITS * index)
    return line


def beats_from_line(line):
    return [(line >> (BEAT_BITS * index)) & BEAT_MASK for index in range(LINE_BEATS)]


def reverse_bits(value, width):
    result = 0
    for index in range(width):
        if (value >> index) & 1:
            result |= 1 << (width - 1 - index)
    return result


def code_polynomial(codeword):
    return reverse_bits(codeword, CODE_BITS)


def parity(line, generator=GENERATOR):
    data_polynomial = reverse_bits(line, LINE_BITS)
    remainder = poly_mod(data_polynomial << PARITY_BITS, generator)
    return reverse_bits(remainder, PARITY_BITS)


def encode(line, generator=GENERATOR):
    return line | (parity(line, generator) << LINE_BITS)


# -----------------------------------------------------------------------------
# Row layout (cell 0..7 spare, cell 8 + i code bit i)
# -----------------------------------------------------------------------------

def row_from_codeword(codeword, spares=0):
    return ((codeword & CODE_MASK) << SPARE_CELLS) | (spares & 0xFF)


def codeword_from_row(row):
    return (row >> SPARE_CELLS) & CODE_MASK


def beats_from_row(row):
    row &= (1 << ROW_CELLS) - 1
    return [(row >> (BEAT_BITS * index)) & BEAT_MASK for index in range(ROW_BEATS)]


def row_from_beats(beats):
    row = 0
    for index, beat in enumerate(beats):
        row |= (beat & BEAT_MASK) << (BEAT_BITS * index)
    return row & ((1 << ROW_CELLS) - 1)


# -----------------------------------------------------------------------------
# Pointer rows
# -----------------------------------------------------------------------------

def pointer_fields(pointer_row):
    fields = []
    for k in range(POINTERS):
        field = (pointer_row >> (POINTER_BITS * k)) & 0x7FF
        fields.append(((field >> 10) & 1, field & 0x3FF))
    return fields


def pack_pointers(fields):
    pointer_row = 0
    for k, (valid, index) in enumerate(fields):
        pointer_row |= (((valid & 1) << 10) | (index & 0x3FF)) << (POINTER_BITS * k)
    return pointer_row


def pointer_words(pointer_row):
    return [(pointer_row >> (32 * word)) & 0xFFFF_FFFF for word in range(3)]


def active_pointers(pointer_row):
    # lowest-numbered pointer wins when two name one code bit
    active = {}
    for k, (valid, index) in enumerate(pointer_fields(pointer_row)):
        if valid and index < CODE_BITS and index not in active:
            active[index] = k
    return active


def free_pointers(pointer_row):
    return sum(1 for valid, _ in pointer_fields(pointer_row) if not valid)


def spare_targets(codeword, pointer_row):
    spares = 0
    for index, k in active_pointers(pointer_row).items():
        spares |= ((codeword >> index) & 1) << k
    return spares


def target_row(codeword, pointer_row):
    return row_from_codeword(codeword, spare_targets(codeword, pointer_row))


# -----------------------------------------------------------------------------
# Substitution, compare and syndromes
# -----------------------------------------------------------------------------

def substitute(row, pointer_row):
    seen = codeword_from_row(row)
    for index, k in active_pointers(pointer_row).items():
        seen &= ~(1 << index)
        seen |= ((row >> k) & 1) << index
    return seen


def residual(seen, codeword):
    return (seen ^ codeword) & CODE_MASK


def residual_count(seen, codeword):
    return bin(residual(seen, codeword)).count("1")


def residual_bits(seen, codeword):
    difference = residual(seen, codeword)
    return [index for index in range(CODE_BITS) if (difference >> index) & 1]


def syndromes(seen):
    result = []
    for j in SYNDROME_ODD:
        value = 0
        for index in range(CODE_BITS):
            if (seen >> index) & 1:
                value ^= alpha_power(j * (CODE_BITS - 1 - index))
        result.append(value)
    return result


def syndromes_streamed(row, pointer_row):
    # Horner over all 640 stream cells, spare cells zeroed, then the 40 unused
    # low-degree cells are taken out with alpha^(-40j).
    seen = substitute(row, pointer_row)
    stream = seen << SPARE_CELLS
    result = []
    for j in SYNDROME_ODD:
        step = alpha_power(j)
        value = 0
        for cell in range(STREAM_CELLS):
            value = gf_mul(value, step) ^ ((stream >> cell) & 1)
        result.append(gf_mul(value, alpha_power(-UNUSED_CELLS * j)))
    return result


def pack_syndromes(values):
    packed = 0
    for n, value in enumerate(values):
        packed |= (value & 0x3FF) << (10 * n)
    return packed


def unpack_syndromes(packed):
    return [(packed >> (10 * n)) & 0x3FF for n in range(len(SYNDROME_ODD))]


# -----------------------------------------------------------------------------
# PROGRAM beats
# -----------------------------------------------------------------------------

def program_beats(codeword, pointer_row, difference):
    active = active_pointers(pointer_row)
    mask_row = (difference & CODE_MASK) << SPARE_CELLS
    for index, k in active.items():
        if (difference >> index) & 1:
            mask_row &= ~(1 << (SPARE_CELLS + index))
            mask_row |= 1 << k
    data = beats_from_row(target_row(codeword, pointer_row))
    mask = beats_from_row(mask_row)
    return list(zip(data, mask))


def remap_program_beats(codeword, pointer_row, row):
    spare_mask = 0
    for index, k in active_pointers(pointer_row).items():
        if ((row >> k) & 1) != ((codeword >> index) & 1):
            spare_mask |= 1 << k
    data = beats_from_row(target_row(codeword, pointer_row))
    mask = [spare_mask] + [0] * (ROW_BEATS - 1)
    return list(zip(data, mask))


# -----------------------------------------------------------------------------
# Loop decision and remap
# -----------------------------------------------------------------------------

def decide(count, budget, limit, pulses, remapped, free):
    if count <= budget:
        return "REMAPPED" if remapped else "DONE"
    if remapped:
        return "FAILED"
    if pulses < limit:
        return "PROGRAM"
    if count <= free:
        return "REMAP"
    return "FAILED"


def remap(pointer_row, failing):
    # failing bits take free pointers in code bit order
    fields = pointer_fields(pointer_row)
    active = active_pointers(pointer_row)
    free = [k for k, (valid, _) in enumerate(fields) if not valid]
    if len(failing) > len(free):
        raise ValueError("more failing bits than free pointers")
    for index in sorted(failing):
        if index in active:
            fields[active[index]] = (1, RETIRED_INDEX)
        fields[free.pop(0)] = (1, index)
    return pack_pointers(fields)


# -----------------------------------------------------------------------------
# PHY
# -----------------------------------------------------------------------------

class MediaRow:
    def __init__(self, values=0, thresholds=None, stuck=None):
        self.values = [(values >> cell) & 1 for cell in range(ROW_CELLS)]
        self.thresholds = list(thresholds) if thresholds else [1] * ROW_CELLS
        self.progress = [0] * ROW_CELLS
        self.stuck = dict(stuck or {})
        for cell, value in self.stuck.items():
            self.values[cell] = value

    def pulse(self, beats):
        for beat_index, (data, mask) in enumerate(beats):
            for bit in range(BEAT_BITS):
                cell = BEAT_BITS * beat_index + bit
                if cell >= ROW_CELLS or not (mask >> bit) & 1:
                    continue
                if cell in self.stuck:
                    continue
                value = (data >> bit) & 1
                if value == self.values[cell]:
                    self.progress[cell] = 0
                    continue
                self.progress[cell] += 1
                if self.progress[cell] >= self.thresholds[cell]:
                    self.values[cell] = value
                    self.progress[cell] = 0

    def read(self):
        row = 0
        for cell, value in enumerate(self.values):
            row |= value << cell
        return beats_from_row(row)


def random_media_row(seed, max_threshold=3, stuck_cells=None):
    generator = random.Random(seed)
    values = generator.getrandbits(ROW_CELLS)
    thresholds = [generator.randint(1, max_threshold) for _ in range(ROW_CELLS)]
    return MediaRow(values, thresholds, stuck_cells)


class Phy:
    def __init__(self):
        self.rows = {}
        self.commands = []

    def row(self, address):
        if address not in self.rows:
            self.rows[address] = MediaRow()
        return self.rows[address]

    def program(self, address, beats):
        if len(beats) != ROW_BEATS:
            raise ValueError("PROGRAM needs exactly ten write beats")
        self.commands.append((OP_PROGRAM, address))
        self.row(address).pulse(beats)

    def read(self, address):
        self.commands.append((OP_READ, address))
        return self.row(address).read()


# -----------------------------------------------------------------------------
# Line run
# -----------------------------------------------------------------------------

class LineResult:
    def __init__(self, status, pointer_row, pulses, count, packed_syndromes):
        self.status = status
        self.pointer_row = pointer_row
        self.pulses = pulses
        self.count = count
        self.syndromes = packed_syndromes


def run_line(phy, address, line, pointer_row=0,
             budget=DEFAULT_BUDGET, limit=DEFAULT_LIMIT):
    codeword = encode(line)
    pulses = 0
    remapped = False

    while True:
        row = row_from_beats(phy.read(address))
        seen = substitute(row, pointer_row)
        count = residual_count(seen, codeword)
        decision = decide(count, budget, limit, pulses, remapped,
                          free_pointers(pointer_row))

        if decision == "DONE":
            return LineResult(STATUS_DONE, pointer_row, pulses, count, None)
        if decision == "REMAPPED":
            return LineResult(STATUS_REMAPPED, pointer_row, pulses, count, None)
        if decision == "FAILED":
            packed = pack_syndromes(syndromes(seen))
            return LineResult(STATUS_FAILED, pointer_row, pulses, count, packed)

        if decision == "PROGRAM":
            difference = residual(seen, codeword)
            phy.program(address, program_beats(codeword, pointer_row, difference))
            pulses += 1
            continue

        pointer_row = remap(pointer_row, residual_bits(seen, codeword))
        phy.program(address, remap_program_beats(codeword, pointer_row, row))
        remapped = True
