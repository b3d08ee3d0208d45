# DCT-VIII derivation against the standard's table

import random
from pathlib import Path

import pytest

from model import tables
from model import tqr_model as M

FIXTURE = Path(__file__).resolve().parents[2] / "tests" / "fixtures" / "dct8_kernels.txt"


def load_fixture():
    kernels = {}
    size = None
    for line in FIXTURE.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("size"):
            size = int(line.split()[1])
            kernels[size] = []
            continue
        kernels[size].append([int(value) for value in line.split()])
    return kernels


STANDARD = load_fixture()

# Shifts with which the slice runs a 1D transform of each length
PASSES = {
    size: [("forward", tables.FORWARD_ROW_SHIFT[size]),
           ("forward", tables.FORWARD_COLUMN_SHIFT[size]),
           ("inverse", tables.INVERSE_FIRST_SHIFT),
           ("inverse", tables.INVERSE_SECOND_SHIFT)]
    for size in tables.SIZES
}


def direct_forward(matrix, values, shift):
    offset = 1 << (shift - 1)
    output = []
    for row in matrix:
        total = sum(a * b for a, b in zip(row, values))
        output.append(M.clip16((total + offset) >> shift))
    return output


def direct_inverse(matrix, values, shift, low, high):
    size = len(values)
    offset = 1 << (shift - 1)
    output = []
    for n in range(size):
        total = sum(matrix[k][n] * values[k] for k in range(size))
        output.append(M.clip((total + offset) >> shift, low, high))
    return output


def extended_gcd(a, b):
    if b == 0:
        return a, 1, 0
    divisor, x, y = extended_gcd(b, a % b)
    return divisor, y, x - (a // b) * y


def solve_tie(weights, target, limit):
    # Find a small integer vector x with sum(weights * x) == target
    best = None
    for i in range(len(weights)):
        for j in range(i + 1, len(weights)):
            a, b = weights[i], weights[j]
            if a == 0 or b == 0:
                continue
            divisor, x, y = extended_gcd(a, b)
            if target % divisor:
                continue
            first = x * (target // divisor)
            second = y * (target // divisor)
            step_first = b // divisor
            step_second = a // divisor
            move = round(-first / step_first)
            for t in (move - 1, move, move + 1):
                u = first + t * step_first
                v = second - t * step_second
                if a * u + b * v != target or max(abs(u), abs(v)) > limit:
                    continue
                candidate = [0] * len(weights)
                candidate[i] = u
                candidate[j] = v
                if best is None or max(map(abs, candidate)) < max(map(abs, best)):
                    best = candidate
    return best


@pytest.mark.parametrize("size", tables.SIZES)
def test_fixture_shape(size):
    assert len(STANDARD[size]) == size
    assert all(len(row) == size for row in STANDARD[size])


@pytest.mark.parametrize("size", tables.SIZES)
def test_derived_table_equals_standard(size):
    assert M.derived_dct8(size) == STANDARD[size]


@pytest.mark.parametrize("size", tables.SIZES)
def test_inverse_uses_transpose(size):
    # The inverse reads column N-1-n of DST-VII with the odd inputs negated
    derived = M.derived_dct8(size)
    for n in range(size):
        column = [derived[k][n] for k in range(size)]
        expected = [STANDARD[size][k][n] for k in range(size)]
        assert column == expected
        lane = [(-1 if k % 2 else 1) * tables.DST7[size][k][size - 1 - n] for k in range(size)]
        assert lane == expected


@pytest.mark.parametrize("size", tables.SIZES)
def test_random_vectors_match_direct_products(size):
    rng = random.Random(size)
    for direction, shift in PASSES[size]:
        for _ in range(40):
            limit = 1023 if shift == tables.FORWARD_ROW_SHIFT[size] and direction == "forward" else 32767
            values = [rng.randint(-limit - 1, limit) for _ in range(size)]
            if direction == "forward":
                model = M.forward_1d(M.DCT8, values, shift)
                direct = direct_forward(STANDARD[size], values, shift)
            else:
                model = M.inverse_1d(M.DCT8, values, shift, -32768, 32767)
                direct = direct_inverse(STANDARD[size], values, shift, -32768, 32767)
            assert model == direct, (size, direction, shift)


@pytest.mark.parametrize("size", tables.SIZES)
def test_forward_rounding_ties(size):
    checked = 0
    for _, shift in [p for p in PASSES[size] if p[0] == "forward"]:
        half = 1 << (shift - 1)
        for k in range(1, size, 2):
            for target in (half, -half):
                values = solve_tie(STANDARD[size][k], target, 1023)
                if values is None:
                    continue
                model = M.forward_1d(M.DCT8, values, shift)
                direct = direct_forward(STANDARD[size], values, shift)
                assert model == direct

                # Negating the rounded DST-VII output gives another value here
                reversed_values = values[::-1]
                plain = sum(a * b for a, b in zip(tables.DST7[size][k], reversed_values))
                wrong = -((plain + half) >> shift)
                assert model[k] != wrong
                checked += 1
    assert checked >= 4


@pytest.mark.parametrize("size", tables.SIZES)
def test_inverse_rounding_ties(size):
    checked = 0
    for _, shift in [p for p in PASSES[size] if p[0] == "inverse"]:
        half = 1 << (shift - 1)
        for n in range(size):
            weights = [STANDARD[size][k][n] for k in range(size)]
            for target in (half, -half):
                values = solve_tie(weights, target, 32767)
                if values is None:
                    continue
                model = M.inverse_1d(M.DCT8, values, shift, -32768, 32767)
                direct = direct_inverse(STANDARD[size], values, shift, -32768, 32767)
                assert model == direct
                assert model[n] == (target + half) >> shift
                checked += 1
    assert checked >= 4


def test_forward_derivation_is_wrong_for_inverse():
    # Reversing the inputs and negating odd outputs only suits the forward transform
    values = [64, 0, 0, 0]
    model = M.inverse_1d(M.DCT8, values, 6, -32768, 32767)
    assert model == [42, 37, 27, 15]
    reversed_values = values[::-1]
    wrong = []
    for n in range(4):
        total = sum(tables.DST7[4][k][n] * reversed_values[k] for k in range(4))
        wrong.append(-total if n % 2 else total)
    assert [(value + 32) >> 6 for value in wrong] != model
