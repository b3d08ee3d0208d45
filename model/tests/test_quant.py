# Quantization and dequantization

import pytest

from model import tables
from model import tqr_model as M


def quantize_one(value, qp, width, height, intra=1, settings=None):
    descriptor = M.Descriptor(0, 0, qp=qp, intra=intra, settings=settings or M.Settings())
    levels, count = M.quantize([[value]], descriptor, width, height)
    return levels[0][0]


def step(qp, width, height):
    return (1 << tables.quant_shift(width, height)) / tables.quant_multiplier(qp, width, height)


@pytest.mark.parametrize("qp", [0, 12, 28, 45, 63, 79])
@pytest.mark.parametrize("width,height", [(4, 4), (8, 4), (16, 16), (32, 16), (32, 32)])
def test_round_trip(qp, width, height):
    # An odd-sized block restores at most 23170, because the dequantizer
    # clips before its 181/256 scaling
    size = step(qp, width, height)
    limit = 23000 if tables.is_nonsquare_odd(width, height) else 32768
    for value in range(-limit, limit, 997):
        level = quantize_one(value, qp, width, height)
        restored = M.dequantize([[level]], qp, width, height)[0][0]
        assert abs(restored - value) <= size + 1 + 0.03 * abs(value), (value, level, restored)


def test_level_bound():
    assert quantize_one(-32768, 0, 32, 32) == -32604
    assert quantize_one(32767, 0, 32, 32) == 32603
    for width in tables.SIZES:
        for height in tables.SIZES:
            settings = M.Settings(deadzone_intra=511)
            assert abs(quantize_one(-32768, 0, width, height, settings=settings)) <= 32767


def test_dead_zone_threshold():
    # A coefficient quantizes to 1 from (1 - D/512) of a step upward
    qp = 40
    shift = tables.quant_shift(8, 8)
    multiplier = tables.quant_multiplier(qp, 8, 8)
    for deadzone in (0, 85, 171, 511):
        settings = M.Settings(deadzone_intra=deadzone, deadzone_inter=deadzone)
        threshold = ((1 << shift) - (deadzone << (shift - 9)) + multiplier - 1) // multiplier
        assert quantize_one(threshold, qp, 8, 8, settings=settings) == 1
        assert quantize_one(threshold - 1, qp, 8, 8, settings=settings) == 0
        assert quantize_one(-threshold, qp, 8, 8, settings=settings) == -1


def test_intra_and_inter_offsets():
    settings = M.Settings(deadzone_intra=511, deadzone_inter=0)
    value = int(step(30, 4, 4) * 0.5)
    assert quantize_one(value, 30, 4, 4, intra=1, settings=settings) == 1
    assert quantize_one(value, 30, 4, 4, intra=0, settings=settings) == 0


def test_zero_stays_zero():
    assert quantize_one(0, 0, 4, 4, settings=M.Settings(deadzone_intra=511)) == 0


def test_dequant_clip_then_nonsquare_scale():
    # Clip to 16 bits first, then scale by 181/256
    assert M.dequantize([[32000]], 79, 32, 32) == [[32767]]
    assert M.dequantize([[32000]], 79, 32, 16) == [[(32767 * 181 + 128) >> 8]]
    assert M.dequantize([[-32000]], 79, 32, 16) == [[(-32768 * 181 + 128) >> 8]]


def test_dequant_formula():
    level = 7
    for qp in (0, 9, 40, 79):
        for width, height in ((4, 4), (8, 16), (32, 32)):
            shift = tables.DEQUANT_SHIFT[qp] + tables.log2_size(width, height) - 4
            expected = M.clip16((level * tables.DEQUANT_SCALE[qp] + (1 << (shift - 1))) >> shift)
            if tables.is_nonsquare_odd(width, height):
                expected = (expected * 181 + 128) >> 8
            assert M.dequantize([[level]], qp, width, height) == [[expected]]


def test_forward_passes_never_clip():
    # Full-scale residuals of both signs stay inside 16 bits
    for width in tables.SIZES:
        for height in tables.SIZES:
            for sign in (1, -1):
                original = [[1023 if sign > 0 else 0] * width for _ in range(height)]
                prediction = [[0 if sign > 0 else 1023] * width for _ in range(height)]
                result = M.process_unit(M.Descriptor(M.SIDES.index(width), M.SIDES.index(height), qp=40),
                                        original, prediction)
                assert abs(result.coefficients[0][0]) == 32736
                assert all(abs(value) <= 32736 for row in result.row_pass for value in row)
