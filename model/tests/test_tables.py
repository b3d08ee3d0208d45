# Kernel, shift and scale table checks

import math

import pytest

from model import tables


def reference_kernel(kind, size, k, n):
    scale = 32 * math.sqrt(size)
    if kind == "DCT2":
        weight = math.sqrt(0.5) if k == 0 else 1.0
        value = weight * math.sqrt(2 / size) * math.cos(math.pi * (n + 0.5) * k / size)
    else:
        value = math.sqrt(2 / (size + 0.5)) * math.sin(math.pi * (k + 0.5) * (n + 1) / (size + 0.5))
    product = scale * value
    return int(product + 0.5) if product > 0 else int(product - 0.5)


@pytest.mark.parametrize("size", tables.SIZES)
@pytest.mark.parametrize("kind", ["DCT2", "DST7"])
def test_kernel_matches_basis(kind, size):
    matrix = getattr(tables, kind)[size]
    assert len(matrix) == size
    for k in range(size):
        assert len(matrix[k]) == size
        for n in range(size):
            assert matrix[k][n] == reference_kernel(kind, size, k, n), (kind, size, k, n)


@pytest.mark.parametrize("size", tables.SIZES)
@pytest.mark.parametrize("kind", ["DCT2", "DST7"])
def test_kernel_nearly_orthogonal(kind, size):
    matrix = getattr(tables, kind)[size]
    norm = 1024 * size
    for i in range(size):
        for j in range(size):
            dot = sum(matrix[i][n] * matrix[j][n] for n in range(size))
            if i == j:
                assert abs(dot - norm) <= 0.03 * norm, (kind, size, i)
            else:
                assert abs(dot) <= 0.03 * norm, (kind, size, i, j)


@pytest.mark.parametrize("size", tables.SIZES)
def test_dct2_symmetry(size):
    matrix = tables.DCT2[size]
    for k in range(size):
        for n in range(size):
            mirror = matrix[k][size - 1 - n]
            assert matrix[k][n] == (mirror if k % 2 == 0 else -mirror)


@pytest.mark.parametrize("size", [8, 16, 32])
def test_dct2_embeds_half_size(size):
    for k in range(size // 2):
        assert tables.DCT2[size][2 * k][:size // 2] == tables.DCT2[size // 2][k]


@pytest.mark.parametrize("size", tables.SIZES)
def test_kernels_fit_eight_bits(size):
    for matrix in (tables.DCT2[size], tables.DST7[size]):
        for row in matrix:
            assert all(-128 <= value <= 127 for value in row)


def test_shifts():
    for size in tables.SIZES:
        assert tables.FORWARD_ROW_SHIFT[size] == tables.LOG2[size] + tables.BIT_DEPTH - 10
        assert tables.FORWARD_COLUMN_SHIFT[size] == tables.LOG2[size] + 5
    assert tables.INVERSE_FIRST_SHIFT == 5
    assert tables.INVERSE_SECOND_SHIFT == 10


def test_scale_tables():
    assert len(tables.QUANT_SCALE) == tables.QP_MAX + 1
    assert len(tables.DEQUANT_SCALE) == tables.QP_MAX + 1
    assert len(tables.DEQUANT_SHIFT) == tables.QP_MAX + 1
    assert all(a > b for a, b in zip(tables.QUANT_SCALE, tables.QUANT_SCALE[1:]))

    # Quantizer and dequantizer scales are inverse to within 3%
    for qp in range(tables.QP_MAX + 1):
        product = tables.QUANT_SCALE[qp] * tables.DEQUANT_SCALE[qp]
        gain = product / 2 ** (tables.QUANT_SHIFT + tables.DEQUANT_SHIFT[qp] + 1)
        assert abs(gain - 1) < 0.03, qp


def test_step_doubles_every_eight_qp():
    for qp in range(tables.QP_MAX + 1 - 8):
        ratio = tables.QUANT_SCALE[qp] / tables.QUANT_SCALE[qp + 8]
        assert abs(ratio - 2) < 0.06, qp


def test_quant_shift_range():
    shifts = [tables.quant_shift(w, h) for w in tables.SIZES for h in tables.SIZES]
    assert min(shifts) == 14
    assert max(shifts) == 24
    assert tables.quant_shift(32, 32) == 14
    assert tables.quant_shift(4, 8) == 24
    assert tables.quant_shift(4, 4) == 17


def test_dequant_shift_range():
    shifts = [tables.dequant_shift(qp, w, h) for qp in range(80) for w in tables.SIZES for h in tables.SIZES]
    assert min(shifts) == 3
    assert max(shifts) == 15
