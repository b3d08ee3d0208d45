# Implicit selection and parity adjustment

import random

import pytest

from model import tqr_model as M

CODE = {4: 0, 8: 1, 16: 2, 32: 3}


def unit(width, height, seed, spread):
    rng = random.Random(seed)
    original = [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
    prediction = [[max(0, min(1023, value + rng.randrange(-spread, spread + 1))) for value in row]
                  for row in original]
    return original, prediction


def decoder_selection(levels):
    # Select as a decoder of the standard does from the levels alone
    height = len(levels)
    width = len(levels[0])
    count = sum(1 for row in levels for value in row if value)
    if max(width, height) == 32:
        for m in range(height):
            for k in range(width):
                if levels[m][k] and (m >= 16 or k >= 16):
                    return M.DCT2
    return M.DST7 if count % 2 else M.DCT2


def test_adjust_zero_level_to_one():
    levels = [[3, 0], [0, 0]]
    adjusted, count, changed = M.adjust_parity(levels, 1, 0)
    assert changed
    assert adjusted == [[3, 0], [0, 1]]
    assert count == 2
    assert levels == [[3, 0], [0, 0]]


def test_adjust_nonzero_level_to_zero():
    levels = [[3, 0], [0, -5]]
    adjusted, count, changed = M.adjust_parity(levels, 2, 1)
    assert changed
    assert adjusted == [[3, 0], [0, 0]]
    assert count == 1


def test_right_parity_is_kept():
    levels = [[3, 0], [0, -5]]
    adjusted, count, changed = M.adjust_parity(levels, 2, 0)
    assert not changed
    assert adjusted == levels
    assert count == 2


@pytest.mark.parametrize("width,height", [(4, 4), (8, 4), (8, 8), (16, 8), (4, 16), (16, 16)])
@pytest.mark.parametrize("implicit", [0, 1])
def test_required_parity_reached(width, height, implicit):
    seen_adjusted = False
    for seed in range(12):
        for qp in (4, 30, 50):
            descriptor = M.Descriptor(CODE[width], CODE[height], intra=1, implicit=implicit, qp=qp)
            result = M.process_unit(descriptor, *unit(width, height, seed, 200))
            assert result.count % 2 == implicit
            assert result.count == sum(1 for row in result.levels for value in row if value)
            expected = M.DST7 if implicit else M.DCT2
            assert result.kernels == (expected, expected)
            assert decoder_selection(result.levels) == expected
            seen_adjusted |= result.adjusted
    assert seen_adjusted


@pytest.mark.parametrize("width,height", [(32, 32), (32, 8), (4, 32), (16, 32)])
def test_side_of_32_decodes_as_dct2(width, height):
    for seed in range(6):
        for qp in (10, 30, 45):
            descriptor = M.Descriptor(CODE[width], CODE[height], intra=1, qp=qp)
            result = M.process_unit(descriptor, *unit(width, height, seed, 60))
            assert decoder_selection(result.levels) == M.DCT2


def test_all_zero_block_gets_one_level():
    original = [[500] * 8 for _ in range(8)]
    descriptor = M.Descriptor(1, 1, intra=1, implicit=1, qp=30)
    result = M.process_unit(descriptor, original, original)
    assert result.adjusted
    assert result.count == 1
    assert result.levels[7][7] == 1
    assert all(value == 0 for row in result.coefficients for value in row)

    descriptor = M.Descriptor(1, 1, intra=1, implicit=0, qp=30)
    result = M.process_unit(descriptor, original, original)
    assert not result.adjusted
    assert result.count == 0


def test_dequantizer_sees_adjusted_level():
    for seed in range(30):
        descriptor = M.Descriptor(1, 1, intra=1, implicit=seed % 2, qp=2)
        result = M.process_unit(descriptor, *unit(8, 8, seed, 1023))
        assert result.dequantized == M.dequantize(result.levels, 2, 8, 8)
        if result.adjusted and result.levels[7][7] == 0:
            return
    pytest.fail("no unit was adjusted at a nonzero level")


@pytest.mark.parametrize("case", ["inter", "split", "disabled"])
def test_other_units_not_adjusted(case):
    found_odd = False
    for seed in range(20):
        fields = dict(qp=30, intra=1)
        if case == "inter":
            fields["intra"] = 0
        if case == "split":
            fields.update(split_kind=M.SPLIT_HALF, split_dir=M.SPLIT_HORIZONTAL)
        if case == "disabled":
            fields["settings"] = M.Settings(implicit_enable=0)
        descriptor = M.Descriptor(2, 2, **fields)
        result = M.process_unit(descriptor, *unit(16, 16, seed, 100))
        assert not result.adjusted
        found_odd |= result.count % 2 == 1
    assert found_odd
