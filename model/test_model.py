# -----------------------------------------------------------------------------
# test_model.py    self-checks of the PVCE reference model
# -----------------------------------------------------------------------------

import filecmp
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pvce_model as model

GENERATOR_HEX = 0x1_F0F2_2579_AB84_0012_8CE5


def random_line(seed):
    return random.Random(seed).getrandbits(model.LINE_BITS)


# -----------------------------------------------------------------------------
# Code
# -----------------------------------------------------------------------------

def test_field_is_primitive():
    assert len(set(model.EXP[:model.FIELD_ORDER])) == model.FIELD_ORDER
    assert model.alpha_power(model.FIELD_ORDER) == 1


def test_generator_degree_and_value():
    generator = model.compute_generator()
    assert generator.bit_length() - 1 == model.PARITY_BITS
    assert generator == GENERATOR_HEX
    assert model.GENERATOR == GENERATOR_HEX


def test_generator_divides_every_codeword():
    lines = [0, (1 << model.LINE_BITS) - 1] + [1 << bit for bit in range(0, 512, 37)]
    lines += [random_line(seed) for seed in range(20)]
    for line in lines:
        codeword = model.encode(line)
        assert codeword & ((1 << model.LINE_BITS) - 1) == line
        assert model.poly_mod(model.code_polynomial(codeword), model.GENERATOR) == 0
        assert model.syndromes(codeword) == [0] * 8


def test_parity_bit_order():
    # line bit 511 is degree 80, so its parity is g(x) less x^80, highest degree first
    expected = model.reverse_bits(GENERATOR_HEX ^ (1 << 80), model.PARITY_BITS)
    assert model.parity(1 << 511) == expected


# -----------------------------------------------------------------------------
# Syndromes
# -----------------------------------------------------------------------------

def test_single_error_syndromes():
    codeword = model.encode(random_line(1))
    assert model.syndromes(codeword ^ (1 << 591)) == [1] * 8
    for index in (0, 1, 55, 56, 300, 511, 512, 567, 568, 590):
        expected = [model.alpha_power(j * (591 - index)) for j in model.SYNDROME_ODD]
        assert model.syndromes(codeword ^ (1 << index)) == expected


def test_syndrome_packing():
    packed = model.pack_syndromes(model.syndromes(1 << 591))
    assert packed == sum(1 << (10 * n) for n in range(8))
    assert model.unpack_syndromes(packed) == [1] * 8


def test_streamed_syndromes_match_definition():
    generator = random.Random(7)
    for _ in range(10):
        codeword = model.encode(generator.getrandbits(model.LINE_BITS))
        fields = [(generator.getrandbits(1), generator.randrange(1024)) for _ in range(8)]
        pointer_row = model.pack_pointers(fields)
        row = model.row_from_codeword(codeword, generator.getrandbits(8))
        for index in generator.sample(range(model.CODE_BITS), generator.randint(0, 9)):
            row ^= 1 << (model.SPARE_CELLS + index)
        seen = model.substitute(row, pointer_row)
        assert model.syndromes_streamed(row, pointer_row) == model.syndromes(seen)


def test_spare_cells_alone_leave_syndromes_zero():
    codeword = model.encode(random_line(2))
    row = model.row_from_codeword(codeword, 0xFF)
    assert model.syndromes(model.substitute(row, 0)) == [0] * 8


# -----------------------------------------------------------------------------
# Layout and PROGRAM beats
# -----------------------------------------------------------------------------

def test_row_layout():
    codeword = (1 << 0) | (1 << 56) | (1 << 591)
    beats = model.beats_from_row(model.row_from_codeword(codeword, 0x80))
    assert beats[0] == (1 << 8) | 0x80
    assert beats[1] == 1
    assert beats[9] == 1 << 23


def test_program_mask_uses_spare_cell():
    codeword = model.encode(random_line(3))
    pointer_row = model.pack_pointers([(0, 0), (0, 0), (0, 0), (1, 580),
                                       (0, 0), (0, 0), (0, 0), (0, 0)])
    difference = (1 << 580) | (1 << 10)
    beats = model.program_beats(codeword, pointer_row, difference)
    assert beats[0][1] == (1 << 3) | (1 << 18)
    assert all(mask == 0 for _, mask in beats[1:])
    assert (beats[0][0] >> 3) & 1 == (codeword >> 580) & 1


# -----------------------------------------------------------------------------
# Loop
# -----------------------------------------------------------------------------

def test_line_runs_to_done():
    phy = model.Phy()
    phy.rows[0x200] = model.random_media_row(11)
    result = model.run_line(phy, 0x200, random_line(4))
    assert result.status == model.STATUS_DONE
    assert result.count <= model.DEFAULT_BUDGET
    assert 1 <= result.pulses <= model.DEFAULT_LIMIT
    assert phy.commands[0] == (model.OP_READ, 0x200)
    assert phy.commands[-1] == (model.OP_READ, 0x200)


def test_decision_order():
    assert model.decide(4, 4, 8, 8, False, 0) == "DONE"
    assert model.decide(4, 4, 8, 8, True, 0) == "REMAPPED"
    assert model.decide(5, 4, 8, 8, True, 8) == "FAILED"
    assert model.decide(5, 4, 8, 7, False, 0) == "PROGRAM"
    assert model.decide(5, 4, 8, 8, False, 5) == "REMAP"
    assert model.decide(6, 4, 8, 8, False, 5) == "FAILED"
    assert model.decide(5, 4, 0, 0, False, 5) == "REMAP"


def test_remap_retire_rule():
    pointer_row = model.pack_pointers([(1, 3), (0, 0), (1, 580), (0, 0),
                                       (0, 0), (0, 0), (0, 0), (0, 0)])
    new_row = model.remap(pointer_row, [580, 20])
    assert model.pointer_fields(new_row) == [(1, 3), (1, 20), (1, 1023), (1, 580),
                                             (0, 0), (0, 0), (0, 0), (0, 0)]


def test_stuck_spare_cell_is_retired_in_a_run():
    line = random_line(5)
    codeword = model.encode(line)
    wrong = 1 - ((codeword >> 3) & 1)
    media = model.random_media_row(12, stuck_cells={0: wrong, 8 + 3: wrong})
    media.thresholds[:model.SPARE_CELLS] = [1] * model.SPARE_CELLS
    phy = model.Phy()
    phy.rows[7] = media
    pointer_row = model.pack_pointers([(1, 3)] + [(0, 0)] * 7)
    result = model.run_line(phy, 7, line, pointer_row, budget=0)
    assert result.status == model.STATUS_REMAPPED
    assert model.pointer_fields(result.pointer_row)[:2] == [(1, 1023), (1, 3)]


def test_line_fails_with_syndromes():
    line = random_line(6)
    codeword = model.encode(line)
    stuck = {8 + index: 1 - ((codeword >> index) & 1) for index in range(100, 109)}
    phy = model.Phy()
    phy.rows[1] = model.random_media_row(13, max_threshold=2, stuck_cells=stuck)
    result = model.run_line(phy, 1, line, budget=4, limit=2)
    assert result.status == model.STATUS_FAILED
    assert result.pulses == 2
    error = sum(1 << index for index in range(100, 109))
    assert result.syndromes == model.pack_syndromes(model.syndromes(error))


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

def test_cases_are_current(tmp_path):
    make_cases.main(str(tmp_path))
    names = sorted(name for name in os.listdir(tmp_path) if name.endswith(".hex"))
    assert len(names) == 16
    match, mismatch, errors = filecmp.cmpfiles(make_cases.CASES, str(tmp_path), names,
                                               shallow=False)
    assert mismatch == [] and errors == []
