# Engine bench vectors match the generator and reach the rounding and clipping cases

from pathlib import Path

from model import gen_engine_cases

COMMITTED = Path(__file__).resolve().parents[2] / "tests" / "cases" / "engine"


def test_engine_cases_regenerate_identically(tmp_path):
    gen_engine_cases.generate(tmp_path)
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert generated == ["forward.hex", "inverse.hex"]
    assert sorted(path.name for path in COMMITTED.glob("*.hex")) == generated
    for name in generated:
        assert (COMMITTED / name).read_text() == (tmp_path / name).read_text(), name


def can_clip(direction, kind, size, shift):
    # Column and second-pass shifts keep every 16-bit input within 16 bits.
    half = 1 << (shift - 1)
    for output in range(size):
        weights = gen_engine_cases.output_weights(direction, kind, size, output)
        positive = sum(weight for weight in weights if weight > 0)
        negative = -sum(weight for weight in weights if weight < 0)
        highest = 32767 * positive + 32768 * negative
        lowest = -32768 * positive - 32767 * negative
        if (highest + half) >> shift > 32767 or (lowest + half) >> shift < -32768:
            return True
    return False


def test_engine_cases_reach_ties_and_clipping():
    for direction in gen_engine_cases.DIRECTIONS:
        ties = set()
        clipped = set()
        kinds = set()
        for kind, size, lines, shift, inputs, outputs in gen_engine_cases.passes(direction):
            kinds.add((kind, size, lines, shift))
            half = 1 << (shift - 1)
            for values in inputs:
                for output in range(size):
                    weights = gen_engine_cases.output_weights(direction, kind, size, output)
                    total = sum(weight * value for weight, value in zip(weights, values))
                    rounded = (total + half) >> shift
                    if total % (1 << shift) == half and -32768 < rounded < 32767:
                        ties.add((kind, size, shift, total < 0))
                    if rounded > 32767 or rounded < -32768:
                        clipped.add((kind, size, shift))

        # every kernel, length and shift, at every line count
        shifts = {(kind, size, shift) for kind, size, _, shift in kinds}
        assert len(kinds) == 4 * len(shifts)
        assert clipped == {key for key in shifts if can_clip(direction, *key)}
        assert {(kind, size, shift, negative) for kind, size, shift in shifts for negative in (False, True)} == ties
