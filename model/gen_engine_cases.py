# Engine bench vectors

import argparse
import random
import sys
from pathlib import Path

from model import tables
from model import tqr_model as M

DEFAULT_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases" / "engine"

# Kernel codes of the engines' operand port
KERNEL_CODES = {M.DCT2: 0, M.DST7: 1, M.DCT8: 2}

# Lengths that each kernel runs at in the engines
KERNEL_SIZES = {M.DCT2: (4, 8, 16, 32), M.DST7: (4, 8, 16), M.DCT8: (4, 8, 16)}

# Line counts, the other side of every region shape
LINE_COUNTS = (4, 8, 16, 32)

DIRECTIONS = {
    "forward": (("row", tables.FORWARD_ROW_SHIFT), ("column", tables.FORWARD_COLUMN_SHIFT)),
    "inverse": (("first", None), ("second", None)),
}

LINE_KINDS = ("random", "extreme", "peak", "small", "tie")

SEEDS = {"forward": 11, "inverse": 12}


def pass_shift(direction, pass_name, size):
    if direction == "forward":
        table = dict(DIRECTIONS["forward"])[pass_name]
        return table[size]
    if pass_name == "first":
        return tables.INVERSE_FIRST_SHIFT
    return tables.INVERSE_SECOND_SHIFT


def transform(direction, kind, values, shift):
    if direction == "forward":
        return M.forward_1d(kind, values, shift)
    return M.inverse_1d(kind, values, shift, tables.COEF_MIN, tables.COEF_MAX)


def output_weights(direction, kind, size, output):
    # Return the kernel entries that multiply operands 0..N-1 for one output
    matrix = M.kernel_matrix(kind, size)
    if direction == "forward":
        return list(matrix[output])
    return [matrix[n][output] for n in range(size)]


def two_adic(value):
    count = 0
    while value % 2 == 0:
        value //= 2
        count += 1
    return count


# Line content

def random_line(size, rng):
    values = [rng.randrange(tables.COEF_MIN, tables.COEF_MAX + 1) for _ in range(size)]
    for n in range(size):
        if rng.randrange(8) == 0:
            values[n] = rng.choice((tables.COEF_MIN, tables.COEF_MAX))
    return values


def extreme_line(size, rng):
    return [rng.choice((tables.COEF_MIN, tables.COEF_MAX)) for _ in range(size)]


def peak_line(direction, kind, size, rng):
    # Drive one output's sum to its largest magnitude, which the accumulator must hold
    high, low = tables.COEF_MAX, tables.COEF_MIN
    if rng.randrange(2):
        high, low = low, high
    candidates = [output_weights(direction, kind, size, output) for output in range(size)]
    if rng.randrange(2):
        weights = rng.choice(candidates)
    else:
        weights = max(candidates, key=lambda row: abs(sum(weight * (high if weight >= 0 else low) for weight in row)))
    return [high if weight >= 0 else low for weight in weights]


def small_line(size, rng):
    return [rng.randrange(-1024, 1024) for _ in range(size)]


def tie_line(direction, kind, size, shift, rng):
    # Place one output's sum exactly half-way between two results of the shift
    half = 1 << (shift - 1)
    modulus = 1 << shift
    outputs = list(range(size))
    rng.shuffle(outputs)
    for output in outputs:
        weights = output_weights(direction, kind, size, output)
        nonzero = [n for n in range(size) if weights[n]]
        lowest = min(two_adic(weights[n]) for n in nonzero)
        if lowest > shift - 1:
            continue
        pivot = rng.choice([n for n in nonzero if two_adic(weights[n]) == lowest])
        odd_part = weights[pivot] >> lowest
        step = 1 << (shift - lowest)
        inverse = pow(odd_part % step, -1, step)
        negative = rng.randrange(2) == 1
        for _ in range(64):
            values = [rng.randrange(-2048, 2048) for _ in range(size)]
            values[pivot] = 0
            rest = sum(weight * value for weight, value in zip(weights, values))
            base = (((half - rest) % modulus) >> lowest) * inverse % step
            values[pivot] = base + step * rng.randrange(-16384 // step, 16384 // step)
            total = rest + weights[pivot] * values[pivot]
            rounded = (total + half) >> shift
            if (total < 0) == negative and tables.COEF_MIN < rounded < tables.COEF_MAX:
                assert total % modulus == half
                return values
    return None


def make_line(line_kind, direction, kind, size, shift, rng):
    if line_kind == "tie":
        values = tie_line(direction, kind, size, shift, rng)
        if values is not None:
            return values
        return small_line(size, rng)
    if line_kind == "extreme":
        return extreme_line(size, rng)
    if line_kind == "peak":
        return peak_line(direction, kind, size, rng)
    if line_kind == "small":
        return small_line(size, rng)
    return random_line(size, rng)


# Passes

def passes(direction):
    rng = random.Random(SEEDS[direction])
    result = []
    for kind, sizes in KERNEL_SIZES.items():
        for size in sizes:
            for lines in LINE_COUNTS:
                for pass_name, _ in DIRECTIONS[direction]:
                    shift = pass_shift(direction, pass_name, size)
                    start = rng.randrange(len(LINE_KINDS))
                    kinds = [LINE_KINDS[(start + i) % len(LINE_KINDS)] for i in range(lines)]
                    rng.shuffle(kinds)
                    inputs = [make_line(line_kind, direction, kind, size, shift, rng) for line_kind in kinds]
                    outputs = [transform(direction, kind, values, shift) for values in inputs]
                    result.append((kind, size, lines, shift, inputs, outputs))
    return result


def packed(values):
    return "".join(f"{value & 0xFFFF:04x}" for value in reversed(values))


def write_vectors(direction, path):
    items = passes(direction)
    text = [f"// Engine {direction} passes, written by model/gen_engine_cases.py", f"{len(items):x}"]
    for kind, size, lines, shift, inputs, outputs in items:
        text.append(f"{KERNEL_CODES[kind]:x} {tables.LOG2[size]:x} {lines:x} {shift:x}")
        for values, expected in zip(inputs, outputs):
            text.append(f"{packed(values)} {packed(expected)}")
    path.write_text("\n".join(text) + "\n")
    outputs = sum(lines * size for _, size, lines, _, _, _ in items)
    print(f"{direction}: {len(items)} passes, {outputs} outputs, {path.stat().st_size} bytes in {path}", flush=True)


def generate(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for direction in DIRECTIONS:
        write_vectors(direction, folder / f"{direction}.hex")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the engine bench vectors from the reference model.")
    parser.add_argument("--out", default=str(DEFAULT_FOLDER), help="output folder")
    arguments = parser.parse_args(argv)
    generate(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
