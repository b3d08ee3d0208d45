# Stream model: legality, held unit and beat order

import random

import pytest

from model import tqr_model as M

CODE = {4: 0, 8: 1, 16: 2, 32: 3}


def descriptor(width, height, **fields):
    return M.Descriptor(CODE[width], CODE[height], **fields)


def content(width, height, seed):
    rng = random.Random(seed)
    original = [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
    prediction = [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
    return original, prediction


@pytest.mark.parametrize("fields,held,code", [
    (dict(split_kind=3), None, 1),
    (dict(split_kind=3, qp=100, reuse=1), None, 1),
    (dict(split_kind=1, split_dir=0), None, 0),
    (dict(split_kind=2, split_dir=0), None, 2),
    (dict(split_kind=2, split_dir=0, qp=90), None, 2),
    (dict(split_kind=2, split_dir=1, qp=90), None, 3),
    (dict(qp=80), None, 3),
    (dict(qp=127, implicit=1, intra=1), None, 3),
    (dict(implicit=1, intra=1, split_kind=1), None, 4),
    (dict(implicit=1, intra=0), None, 5),
    (dict(implicit=1, intra=1, settings=M.Settings(implicit_enable=0)), None, 5),
    (dict(implicit=1, intra=1), None, 0),
    (dict(reuse=1), None, 6),
    (dict(reuse=1), (1, 1), 7),
    (dict(reuse=1), (1, 2), 0),
])
def test_legality_codes(fields, held, code):
    assert M.legality_code(descriptor(8, 16, **fields), held) == code


def test_split_region_limits():
    assert M.legality_code(descriptor(4, 8, split_kind=1, split_dir=0), None) == 2
    assert M.legality_code(descriptor(4, 8, split_kind=1, split_dir=1), None) == 0
    assert M.legality_code(descriptor(8, 8, split_kind=2, split_dir=1), None) == 2
    assert M.legality_code(descriptor(16, 8, split_kind=2, split_dir=0), None) == 0
    assert M.legality_code(descriptor(4, 4, split_kind=0, split_dir=1, split_pos=1), None) == 0


def test_implicit_needs_small_sides():
    assert M.legality_code(descriptor(16, 16, implicit=1, intra=1), None) == 0
    assert M.legality_code(descriptor(32, 16, implicit=1, intra=1), None) == 5
    assert M.legality_code(descriptor(4, 32, implicit=1, intra=1), None) == 5


@pytest.mark.parametrize("kind,direction,position,expected", [
    (0, 1, 1, (0, 0, 16, 8)),
    (1, 0, 0, (0, 0, 8, 8)),
    (1, 0, 1, (8, 0, 8, 8)),
    (1, 1, 0, (0, 0, 16, 4)),
    (1, 1, 1, (0, 4, 16, 4)),
    (2, 0, 0, (0, 0, 4, 8)),
    (2, 0, 1, (12, 0, 4, 8)),
])
def test_regions(kind, direction, position, expected):
    unit = descriptor(16, 8, split_kind=kind, split_dir=direction, split_pos=position)
    assert M.region(unit) == expected


@pytest.mark.parametrize("width,height,fields,kernels", [
    (16, 16, dict(split_kind=1, split_dir=0, split_pos=0), (M.DCT8, M.DST7)),
    (16, 16, dict(split_kind=1, split_dir=0, split_pos=1), (M.DST7, M.DST7)),
    (16, 16, dict(split_kind=2, split_dir=1, split_pos=0), (M.DST7, M.DCT8)),
    (16, 16, dict(split_kind=2, split_dir=1, split_pos=1), (M.DST7, M.DST7)),
    (32, 16, dict(split_kind=1, split_dir=0, split_pos=0), (M.DCT2, M.DST7)),
    (32, 16, dict(split_kind=1, split_dir=1, split_pos=0), (M.DCT2, M.DCT8)),
    (8, 32, dict(split_kind=1, split_dir=0, split_pos=0), (M.DCT8, M.DCT2)),
    (32, 32, dict(split_kind=2, split_dir=1, split_pos=1), (M.DCT2, M.DCT2)),
    (8, 8, dict(intra=1, implicit=1), (M.DST7, M.DST7)),
    (8, 8, dict(intra=1, implicit=0), (M.DCT2, M.DCT2)),
    (8, 8, dict(intra=0), (M.DCT2, M.DCT2)),
])
def test_kernel_selection(width, height, fields, kernels):
    assert M.select_kernels(descriptor(width, height, **fields)) == kernels


@pytest.mark.parametrize("width,height", [(4, 4), (4, 16), (8, 4), (16, 8), (32, 32)])
def test_sample_beats_round_trip(width, height):
    original, prediction = content(width, height, width * 100 + height)
    beats = M.unit_to_beats(original, prediction)
    assert len(beats) == width * height // 8
    assert M.beats_to_unit(beats, width, height) == (original, prediction)


def test_four_wide_beat_holds_two_rows():
    original = [[10 * y + x for x in range(4)] for y in range(4)]
    beats = M.unit_to_beats(original, original)
    assert M.unpack_samples(beats[0][0]) == [0, 1, 2, 3, 10, 11, 12, 13]
    assert M.unpack_samples(beats[1][0]) == [20, 21, 22, 23, 30, 31, 32, 33]


def test_wide_beat_holds_one_row_chunk():
    original = [[(100 * y + x) % 1024 for x in range(16)] for y in range(2)]
    beats = M.unit_to_beats(original, original)
    assert M.unpack_samples(beats[0][0]) == list(range(8))
    assert M.unpack_samples(beats[1][0]) == list(range(8, 16))
    assert M.unpack_samples(beats[2][0]) == list(range(100, 108))


def test_coefficient_beats_in_column_order():
    levels = [[16 * m + k - 40 for k in range(4)] for m in range(8)]
    beats = M.coefficient_beats(levels, 0x5A)
    assert len(beats) == 8
    order = []
    for beat in beats:
        lanes = [(beat.data >> (16 * lane)) & 0xFFFF for lane in range(4)]
        order.append([value - 0x10000 if value & 0x8000 else value for value in lanes])
        assert beat.tag == 0x5A
        assert beat.error == 0
    assert order[0] == [levels[m][0] for m in range(4)]
    assert order[1] == [levels[m][0] for m in range(4, 8)]
    assert order[2] == [levels[m][1] for m in range(4)]
    assert [beat.last for beat in beats] == [0] * 7 + [1]


def test_reconstruction_beats_in_raster_order():
    recon = [[(8 * y + x) for x in range(8)] for y in range(4)]
    beats = M.reconstruction_beats(recon, 3)
    assert len(beats) == 4
    assert M.unpack_samples(beats[2].data) == recon[2]
    assert [beat.last for beat in beats] == [0, 0, 0, 1]


def test_rejected_new_unit_drops_beats_and_keeps_held_unit():
    first = content(8, 8, 1)
    second = content(8, 8, 2)
    units = [
        descriptor(8, 8, tag=1, qp=30),
        descriptor(8, 8, tag=2, qp=90),
        descriptor(8, 8, tag=3, reuse=1, qp=30),
    ]
    beats = M.unit_to_beats(*first) + M.unit_to_beats(*second)
    result = M.Slice().run(units, beats)
    assert result.codes == [0, 3, 0]

    # The reuse repeats the first unit
    assert result.units[2].reconstruction == result.units[0].reconstruction
    tags = [beat.tag for beat in result.coefficient_beats]
    assert tags == [1] * 16 + [2] + [3] * 16
    error_beat = result.coefficient_beats[16]
    assert (error_beat.data, error_beat.last, error_beat.error) == (0, 1, 1)
    rec_error = result.reconstruction_beats[8]
    assert (rec_error.tag, rec_error.data, rec_error.last, rec_error.error) == (2, 0, 1, 1)


def test_reuse_with_nothing_held_is_rejected():
    result = M.Slice().run([descriptor(4, 4, reuse=1, tag=9)], [])
    assert result.codes == [6]
    assert len(result.coefficient_beats) == 1
    assert len(result.reconstruction_beats) == 1


def test_settings_follow_each_descriptor():
    unit = content(8, 8, 5)
    strong = M.Settings(deadzone_intra=511, deadzone_inter=511)
    weak = M.Settings(deadzone_intra=0, deadzone_inter=0)
    units = [descriptor(8, 8, qp=40, settings=strong),
             descriptor(8, 8, qp=40, reuse=1, settings=weak)]
    result = M.Slice().run(units, M.unit_to_beats(*unit))
    assert result.units[0].count > result.units[1].count


def test_missing_and_extra_beats_fail():
    unit = content(8, 8, 6)
    beats = M.unit_to_beats(*unit)
    with pytest.raises(ValueError):
        M.Slice().run([descriptor(8, 8)], beats[:-1])
    with pytest.raises(ValueError):
        M.Slice().run([descriptor(8, 8)], beats + beats[:1])


def test_outside_region_keeps_prediction():
    original, prediction = content(16, 16, 7)
    unit = descriptor(16, 16, split_kind=2, split_dir=0, split_pos=1, qp=10)
    result = M.process_unit(unit, original, prediction)
    for y in range(16):
        for x in range(12):
            assert result.reconstruction[y][x] == prediction[y][x]
    assert len(result.levels) == 16 and len(result.levels[0]) == 4
