# TQR bench case generator

import argparse
import itertools
import random
import sys
from contextlib import contextmanager
from pathlib import Path

from model import tables
from model import tqr_model as M

CODE = {4: 0, 8: 1, 16: 2, 32: 3}

DEFAULT_CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# Content

def clip_sample(value):
    return max(0, min(1023, value))


def triangle(phase, amplitude):
    return (abs(phase % 64 - 32) - 16) * amplitude // 16


def natural_unit(width, height, rng):
    base = rng.randrange(200, 820)
    slope_x = rng.randrange(-6, 7)
    slope_y = rng.randrange(-6, 7)
    freq_x = rng.randrange(1, 9)
    freq_y = rng.randrange(1, 9)
    amplitude = rng.randrange(4, 60)
    drift_x = rng.randrange(-3, 4)
    drift_y = rng.randrange(-3, 4)
    noise = rng.randrange(1, 12)

    original = []
    prediction = []
    for y in range(height):
        orig_row = []
        pred_row = []
        for x in range(width):
            texture = triangle(freq_x * x + freq_y * y, amplitude)
            value = clip_sample(base + slope_x * x + slope_y * y + texture + rng.randrange(-3, 4))
            orig_row.append(value)
            guess = value - texture // 2 + (drift_x * x + drift_y * y) // 2 + rng.randrange(-noise, noise + 1)
            pred_row.append(clip_sample(guess))
        original.append(orig_row)
        prediction.append(pred_row)
    return original, prediction


def random_unit(width, height, rng, spread=1023):
    original = [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
    prediction = []
    for y in range(height):
        prediction.append([clip_sample(original[y][x] + rng.randrange(-spread, spread + 1)) for x in range(width)])
    return original, prediction


def flat_unit(width, height, rng):
    value = rng.randrange(1024)
    original = [[value] * width for _ in range(height)]
    return original, [list(row) for row in original]


# Stream building

class Stream:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.descriptors = []
        self.beats = []
        self.settings = M.Settings()
        self.tag = 0

    def set_registers(self, **changes):
        values = dict(vars(self.settings))
        values.update(changes)
        self.settings = M.Settings(**values)

    def descriptor(self, width, height, **fields):
        fields.setdefault("tag", self.tag & 0xFF)
        self.tag += 1
        return M.Descriptor(CODE[width], CODE[height], settings=self.settings, **fields)

    def new(self, width, height, content, **fields):
        descriptor = self.descriptor(width, height, **fields)
        original, prediction = content
        self.descriptors.append(descriptor)
        self.beats.extend(M.unit_to_beats(original, prediction))
        return descriptor

    def reuse(self, width, height, **fields):
        descriptor = self.descriptor(width, height, reuse=1, **fields)
        self.descriptors.append(descriptor)
        return descriptor


def legal_splits(width, height):
    splits = []
    for kind in (M.SPLIT_HALF, M.SPLIT_QUARTER):
        for direction in (M.SPLIT_VERTICAL, M.SPLIT_HORIZONTAL):
            side = width if direction == M.SPLIT_VERTICAL else height
            divisor = 2 if kind == M.SPLIT_HALF else 4
            if side // divisor >= 4:
                for position in (0, 1):
                    splits.append((kind, direction, position))
    return splits


def trial(width, height, content, **fields):
    descriptor = M.Descriptor(CODE[width], CODE[height], **fields)
    return M.process_unit(descriptor, *content)


# Cases

def case_workload():
    stream = Stream("workload", 101)
    rng = stream.rng
    for _ in range(12):
        intra = rng.randrange(2)
        implicit = intra and rng.randrange(2)
        stream.new(16, 16, natural_unit(16, 16, rng), intra=intra, implicit=implicit, qp=rng.randrange(22, 46))
    return stream


def case_latency():
    stream = Stream("latency", 102)
    rng = stream.rng
    for index in range(16):
        intra = index % 2 == 0 or rng.randrange(3) == 0
        implicit = intra and rng.randrange(2)
        stream.new(4, 4, natural_unit(4, 4, rng), intra=int(intra), implicit=int(implicit), qp=rng.randrange(16, 52))

    # Queue a 4x4 unit behind a 16x16 unit, then behind a 32x32 unit
    for side in (16, 32):
        stream.new(side, side, natural_unit(side, side, rng), intra=1, qp=rng.randrange(22, 40))
        stream.new(4, 4, natural_unit(4, 4, rng), intra=1, qp=rng.randrange(16, 52))
    return stream


def case_splits():
    # Every size with a new unit, then every legal split as a reuse of it
    stream = Stream("splits", 103)
    rng = stream.rng
    for width in M.SIDES:
        for height in M.SIDES:
            stream.new(width, height, random_unit(width, height, rng, spread=rng.choice((60, 300, 1023))),
                       intra=rng.randrange(2), qp=rng.randrange(0, 60))
            for kind, direction, position in legal_splits(width, height):
                stream.reuse(width, height, split_kind=kind, split_dir=direction, split_pos=position,
                             intra=rng.randrange(2), qp=rng.randrange(0, 60))

    # Sweep every QP with a 4x4 unit whose levels differ at the neighbouring QP, so that a scale
    # entry of either table taken from the wrong row changes coef_ or rec_. The units follow the
    # splits, which keeps the earlier part of the case as it was.
    for qp in range(tables.QP_MAX + 1):
        fields = dict(intra=qp % 2, qp=qp)
        stream.new(4, 4, find_qp_unit(rng, **fields), **fields)

    # Add a unit at each QP where an entry changed by one still passes the units above. Its
    # coefficients sit at the decision points of that entry, so that every such fault of either
    # table changes coef_ or rec_. Where one unit lacks the residual range for all the faults,
    # each table gets a unit of its own.
    shown = shown_faults(stream)
    for qp in range(tables.QP_MAX + 1):
        missing = [fault for fault in scale_faults(qp) if (qp,) + fault not in shown]
        if missing:
            fields = dict(intra=qp % 2, qp=qp)
            for width, height, content in find_scale_units(rng, missing, **fields):
                stream.new(width, height, content, **fields)
    return stream


def find_qp_unit(rng, qp, **fields):
    neighbour = qp + 1 if qp < tables.QP_MAX else qp - 1
    for _ in range(400):
        content = random_unit(4, 4, rng, spread=1023)
        if trial(4, 4, content, qp=qp, **fields).levels != trial(4, 4, content, qp=neighbour, **fields).levels:
            return content
    raise RuntimeError(f"no 4x4 content tells QP {qp} from QP {neighbour}")


# Scale entries changed by one

# Entry widths of the RTL's scale tables. An entry at the top of its range has no +1 fault,
# because the RTL can't hold the value.
SCALE_BITS = {"QUANT_SCALE": 14, "DEQUANT_SCALE": 16}
SCALE_OUTPUT = {"QUANT_SCALE": "levels", "DEQUANT_SCALE": "reconstruction"}

SCALE_SHAPES = ((4, 4), (8, 4), (8, 8))
SCALE_TEXTURE = 8
SCALE_TRIES = 2
SCALE_CHECKS = 240
SCALE_FILLS = 16
SCALE_GRID = 8


def scale_faults(qp):
    faults = []
    for name, bits in SCALE_BITS.items():
        for step in (1, -1):
            if 0 < getattr(tables, name)[qp] + step < 1 << bits:
                faults.append((name, step))
    return faults


@contextmanager
def changed_entry(name, qp, step):
    table = getattr(tables, name)
    table[qp] += step
    try:
        yield
    finally:
        table[qp] -= step


def shows_faults(descriptor, original, prediction, faults):
    """List the faults that change the unit's levels (quantizer) or reconstruction (dequantizer)."""
    right = M.process_unit(descriptor, original, prediction)
    shown = []
    for name, step in faults:
        output = SCALE_OUTPUT[name]
        with changed_entry(name, descriptor.qp, step):
            wrong = M.process_unit(descriptor, original, prediction)
        if getattr(wrong, output) != getattr(right, output):
            shown.append((name, step))
    return shown


def legal_units(stream):
    """Yield each legal unit of a stream with the samples that the slice holds for it."""
    held = None
    beat_index = 0
    for descriptor in stream.descriptors:
        held_size = None if held is None else held[0]
        code = M.legality_code(descriptor, held_size)
        beats = []
        if not descriptor.reuse:
            beats = stream.beats[beat_index:beat_index + descriptor.beats]
            beat_index += descriptor.beats
        if code:
            continue
        if not descriptor.reuse:
            size = (descriptor.width_code, descriptor.height_code)
            held = (size,) + M.beats_to_unit(beats, descriptor.width, descriptor.height)
        yield descriptor, held[1], held[2]


def shown_faults(stream):
    shown = set()
    for descriptor, original, prediction in legal_units(stream):
        for name, step in shows_faults(descriptor, original, prediction, scale_faults(descriptor.qp)):
            shown.add((descriptor.qp, name, step))
    return shown


def fault_mask(value, descriptor, width, height, faults, dequantized_masks):
    """Mark the faults for which one coefficient gives another level, or another dequantized value."""
    qp = descriptor.qp
    level = M.quantize([[value]], descriptor, width, height)[0][0][0]
    mask = 0
    for index, (name, step) in enumerate(faults):
        if name == "QUANT_SCALE":
            with changed_entry(name, qp, step):
                if M.quantize([[value]], descriptor, width, height)[0][0][0] != level:
                    mask |= 1 << index

    # The dequantizer's faults depend on the level alone
    if level not in dequantized_masks:
        dequantized = M.dequantize([[level]], qp, width, height)[0][0]
        level_mask = 0
        for index, (name, step) in enumerate(faults):
            if name == "DEQUANT_SCALE":
                with changed_entry(name, qp, step):
                    if M.dequantize([[level]], qp, width, height)[0][0] != dequantized:
                        level_mask |= 1 << index
        dequantized_masks[level] = level_mask
    return mask | dequantized_masks[level]


def kernel_signs(size, frequency):
    return [1 if weight > 0 else -1 for weight in tables.DCT2[size][frequency]]


def content_from_residual(residual):
    prediction = [[(tables.SAMPLE_MAX - value) // 2 for value in row] for row in residual]
    original = [[guess + value for guess, value in zip(guess_row, row)]
                for guess_row, row in zip(prediction, residual)]
    return original, prediction


def find_scale_units(rng, faults, qp, intra):
    """Draw one unit at qp for all faults, or else one for each table."""
    tables_apart = [[fault for fault in faults if fault[0] == name] for name in SCALE_BITS]
    for parts, shapes in (([faults], SCALE_SHAPES[:2]), (tables_apart, SCALE_SHAPES)):
        units = [find_scale_unit(rng, part, qp, intra, shapes) for part in parts if part]
        if all(units):
            return units
    raise RuntimeError(f"no unit at QP {qp} shows {faults}")


def find_scale_unit(rng, faults, qp, intra, shapes):
    for width, height in shapes:
        descriptor = M.Descriptor(CODE[width], CODE[height], intra=intra, qp=qp)
        for _ in range(SCALE_TRIES):
            content = place_scale_unit(rng, descriptor, faults)
            if content:
                return width, height, content
    return None


def place_scale_unit(rng, descriptor, faults):
    width = descriptor.width
    height = descriptor.height
    limit = tables.SAMPLE_MAX

    # Draw a small texture, which sets the fine part of every coefficient
    texture = [[rng.randrange(-SCALE_TEXTURE, SCALE_TEXTURE + 1) for _ in range(width)] for _ in range(height)]
    base = M.process_unit(descriptor, *content_from_residual(texture)).coefficients

    # The DCT-II row at half the size is +32 or -32 at every sample. A residual with the signs of
    # that row, across, down or both, moves one coefficient by exactly 32 per step and leaves the
    # others as they are, so four coefficients can be placed independently.
    across = kernel_signs(width, width // 2)
    down = kernel_signs(height, height // 2)
    movable = [
        (0, 0, [[1] * width for _ in range(height)]),
        (0, width // 2, [[across[x] for x in range(width)] for _ in range(height)]),
        (height // 2, 0, [[down[y]] * width for y in range(height)]),
        (height // 2, width // 2, [[down[y] * across[x] for x in range(width)] for y in range(height)]),
    ]

    # Find the steps that put a movable coefficient at the decision points of the faults in need,
    # nearest first
    reach = limit - SCALE_TEXTURE
    steps = sorted(range(-reach, reach + 1), key=abs)
    marks = [{} for _ in movable]
    nearest = {}
    dequantized_masks = {}

    def nearest_steps(position, need):
        if (position, need) not in nearest:
            row, column, _ = movable[position]
            found = []
            for step in steps:
                if step not in marks[position]:
                    marks[position][step] = fault_mask(base[row][column] + 32 * step, descriptor, width, height, faults,
                                                        dequantized_masks)
                if marks[position][step] & need == need:
                    found.append(step)
                    if len(found) == 4:
                        break
            nearest[(position, need)] = found
        return nearest[(position, need)]

    # Give each fault a movable coefficient. One coefficient can't sit at both of the quantizer's decision
    # points, which would take a magnitude of half the divisor 2^S or more, so those owners
    # are skipped.
    both_signs = {index for index, (name, _) in enumerate(faults) if name == "QUANT_SCALE"}
    settings = {}
    for owners in itertools.product(range(len(movable)), repeat=len(faults)):
        if len(both_signs) == 2 and len({owners[index] for index in both_signs}) == 1:
            continue
        choices = []
        for position in range(len(movable)):
            need = sum(1 << index for index, owner in enumerate(owners) if owner == position)
            choices.append(nearest_steps(position, need) if need else [0])
        free = tuple(position for position in range(len(movable)) if position not in owners)
        for setting in itertools.product(*choices):
            settings[setting] = free

    # Spend the spare range on coefficients at the lowest odd frequencies, across and down, and on
    # the free movable ones, to move the inverse transform's rounding. At a high QP the texture quantizes
    # to zero, and the movable coefficients alone may never bring a sample to a rounding boundary.
    across_odd = kernel_signs(width, 1)
    down_odd = kernel_signs(height, 1)
    patterns = [pattern for _, _, pattern in movable]
    patterns.append([across_odd] * height)
    patterns.append([[down_odd[y]] * width for y in range(height)])
    checks = 0
    for setting in sorted(settings, key=lambda chosen: (sum(map(abs, chosen)), chosen)):
        spare = limit - SCALE_TEXTURE - sum(map(abs, setting))
        if spare < 0:
            continue
        for tuning in tunings(rng, spare, settings[setting], len(movable)):
            amounts = [amount + extra for amount, extra in zip(list(setting) + [0, 0], tuning)]
            residual = [[texture[y][x] + sum(amount * pattern[y][x] for amount, pattern in zip(amounts, patterns))
                         for x in range(width)] for y in range(height)]
            if max(abs(value) for row in residual for value in row) > limit:
                continue
            content = content_from_residual(residual)
            if len(shows_faults(descriptor, *content, faults)) == len(faults):
                return content
            checks += 1
            if checks == SCALE_CHECKS:
                return None
    return None


def tunings(rng, spare, free, count):
    """Yield extra steps for the movable and the two odd coefficients: none, then a grid of each odd
    coefficient alone and of both, then random ones over the free movable coefficients as well."""
    yield [0] * (count + 2)
    grid = sorted({spare * index // SCALE_GRID for index in range(-SCALE_GRID, SCALE_GRID + 1)} - {0})
    for across, down in itertools.chain(((value, 0) for value in grid), ((0, value) for value in grid),
                                        itertools.product(grid[::2], grid[::2])):
        yield [0] * count + [across, down]
    free = list(free) + [count, count + 1]
    for _ in range(SCALE_FILLS):
        extra = [0] * (count + 2)
        left = spare
        for position in rng.sample(free, len(free)):
            extra[position] = rng.randint(-left, left)
            left -= abs(extra[position])
        yield extra


def find_unit(rng, width, height, make, predicate, **fields):
    for _ in range(400):
        content = make(width, height, rng)
        if predicate(trial(width, height, content, **fields)):
            return content
    raise RuntimeError(f"no {width}x{height} content meets the condition for {fields}")


def case_implicit():
    stream = Stream("implicit", 104)
    rng = stream.rng

    def high(width, height, generator):
        return random_unit(width, height, generator, spread=1023)

    def last_level(result):
        return result.levels[-1][-1]

    sizes = [(4, 4), (8, 8), (16, 16), (4, 8), (16, 8), (4, 16)]
    for width, height in sizes:
        for implicit in (0, 1):
            qp = rng.randrange(20, 50)
            fields = dict(intra=1, implicit=implicit, qp=qp)

            # Take one unit whose parity is already right
            content = find_unit(rng, width, height, natural_unit, lambda r: not r.adjusted, **fields)
            stream.new(width, height, content, **fields)

            # Take one unit that is adjusted at a zero level
            content = find_unit(rng, width, height, natural_unit,
                                lambda r: r.adjusted and last_level(r) == 1, **fields)
            stream.new(width, height, content, **fields)

            # Take one unit that is adjusted at a nonzero level
            low = dict(intra=1, implicit=implicit, qp=rng.randrange(0, 12))
            content = find_unit(rng, width, height, high,
                                lambda r: r.adjusted and last_level(r) == 0, **low)
            stream.new(width, height, content, **low)

    # Quantize to all zero with both flags
    for width, height in ((4, 4), (8, 16)):
        for implicit in (0, 1):
            stream.new(width, height, flat_unit(width, height, rng), intra=1, implicit=implicit, qp=30)

    # Adjust units with a side of 32 toward DCT-II
    for width, height in ((32, 32), (32, 8), (4, 32)):
        content = find_unit(rng, width, height, natural_unit, lambda r: r.adjusted, intra=1, qp=30)
        stream.new(width, height, content, intra=1, qp=30)

    # Leave an inter unit and a split unit alone although the count is odd
    content = find_unit(rng, 8, 8, natural_unit, lambda r: r.count % 2 == 1, intra=0, qp=28)
    stream.new(8, 8, content, intra=0, qp=28)
    content = find_unit(rng, 16, 16, natural_unit, lambda r: r.count % 2 == 1,
                        intra=1, qp=26, split_kind=M.SPLIT_HALF, split_dir=M.SPLIT_VERTICAL)
    stream.new(16, 16, content, intra=1, qp=26, split_kind=M.SPLIT_HALF, split_dir=M.SPLIT_VERTICAL)

    # Turn implicit selection off for the last units
    stream.set_registers(implicit_enable=0)
    off = M.Settings(implicit_enable=0)
    for width, height in ((8, 8), (16, 16)):
        fields = dict(intra=1, qp=24, settings=off)
        content = find_unit(rng, width, height, natural_unit, lambda r: r.count % 2 == 1, **fields)
        stream.new(width, height, content, intra=1, qp=24)
    stream.new(4, 4, natural_unit(4, 4, rng), intra=1, implicit=1, qp=24)
    return stream


def case_mix():
    stream = Stream("mix", 105)
    rng = stream.rng
    held = None
    units = 0
    big_done = False
    while units < 40:
        if held and rng.randrange(3) == 0:
            width, height = held
            for _ in range(rng.randrange(2, 5)):
                kind, direction, position = rng.choice(legal_splits(width, height) + [(0, 0, 0)])
                stream.reuse(width, height, split_kind=kind, split_dir=direction, split_pos=position,
                             intra=rng.randrange(2), qp=rng.randrange(0, 80))
                units += 1
            continue

        if not big_done and units >= 20:
            width, height = 32, 32
            big_done = True
        else:
            width = rng.choice((4, 4, 8, 8, 8, 16, 16, 32))
            height = rng.choice((4, 4, 8, 8, 8, 16, 16, 32))
        intra = rng.randrange(2)
        options = legal_splits(width, height) + [(0, 0, 0)] * 3
        kind, direction, position = rng.choice(options)
        implicit = int(intra and kind == 0 and max(width, height) <= 16 and rng.randrange(2))
        content = natural_unit(width, height, rng) if rng.randrange(3) else random_unit(width, height, rng, 200)
        stream.new(width, height, content, intra=intra, implicit=implicit, split_kind=kind,
                   split_dir=direction, split_pos=position, qp=rng.randrange(0, 80))
        held = (width, height)
        units += 1
    return stream


def case_illegal():
    stream = Stream("illegal", 106)
    rng = stream.rng

    def unit(width, height):
        return natural_unit(width, height, rng)

    # Reuse with nothing held
    stream.reuse(8, 8, qp=30)
    stream.reuse(16, 16, qp=30)

    # Reserved split kind, then a reuse that still finds nothing held
    stream.new(8, 8, unit(8, 8), split_kind=M.SPLIT_RESERVED, qp=30)
    stream.reuse(8, 8, qp=30)

    stream.new(8, 16, unit(8, 16), intra=1, qp=30)

    # Region below 4 samples, then a reuse of the older held unit
    stream.new(4, 8, unit(4, 8), split_kind=M.SPLIT_HALF, split_dir=M.SPLIT_VERTICAL, qp=30)
    stream.reuse(8, 16, split_kind=M.SPLIT_HALF, split_dir=M.SPLIT_HORIZONTAL, split_pos=1, qp=33)
    stream.new(16, 8, unit(16, 8), split_kind=M.SPLIT_QUARTER, split_dir=M.SPLIT_HORIZONTAL, qp=30)
    stream.reuse(8, 16, split_kind=M.SPLIT_QUARTER, split_dir=M.SPLIT_HORIZONTAL, qp=30)

    # QP out of range
    stream.new(4, 4, unit(4, 4), qp=80)
    stream.reuse(8, 16, qp=127)
    stream.new(16, 16, unit(16, 16), intra=0, qp=40)

    # Implicit flag with a split
    stream.new(8, 8, unit(8, 8), intra=1, implicit=1, split_kind=M.SPLIT_HALF, qp=30)
    stream.reuse(16, 16, intra=1, implicit=1, split_kind=M.SPLIT_QUARTER, split_dir=M.SPLIT_HORIZONTAL, qp=30)

    # Implicit flag on an inter unit, a side of 32, and with selection off
    stream.new(8, 8, unit(8, 8), intra=0, implicit=1, qp=30)
    stream.new(32, 16, unit(32, 16), intra=1, implicit=1, qp=30)
    stream.new(4, 4, unit(4, 4), intra=1, implicit=1, qp=35)
    stream.set_registers(implicit_enable=0)
    stream.reuse(4, 4, intra=1, implicit=1, qp=30)
    stream.set_registers(implicit_enable=1)

    # Reuse with another size, one of them differing only in height
    stream.reuse(4, 8, qp=30)
    stream.reuse(8, 4, intra=1, qp=30)
    stream.reuse(4, 4, intra=1, implicit=1, qp=22)

    # Rejected 32x32 unit, then eight reuses and a new unit while its beats drain. The seven rejected
    # reuses ahead of it fill the ring, so that it is accepted only as the 8x8 unit leaves and its error
    # beats leave while nearly all its sample beats are still to be taken.
    stream.new(8, 8, unit(8, 8), intra=1, qp=30)
    stream.reuse(8, 8, split_kind=M.SPLIT_RESERVED, qp=30)
    stream.reuse(8, 8, split_kind=M.SPLIT_QUARTER, split_dir=M.SPLIT_HORIZONTAL, qp=30)
    stream.reuse(8, 8, qp=80)
    stream.reuse(8, 8, intra=1, implicit=1, split_kind=M.SPLIT_HALF, qp=30)
    stream.reuse(8, 8, intra=0, implicit=1, qp=30)
    stream.reuse(16, 8, qp=30)
    stream.reuse(8, 4, qp=30)
    stream.new(32, 32, unit(32, 32), qp=90)
    for index, (kind, direction, position) in enumerate(legal_splits(8, 8) * 2):
        stream.reuse(8, 8, split_kind=kind, split_dir=direction, split_pos=position, intra=index % 2,
                     qp=10 + 5 * index)
    stream.new(4, 4, unit(4, 4), intra=1, qp=20)

    # Ten rejected new units in a row, then a legal one
    for index in range(10):
        height = 8 if index % 2 else 16
        stream.new(16, height, unit(16, height), split_kind=M.SPLIT_RESERVED, qp=30)
    stream.new(8, 8, unit(8, 8), intra=1, qp=20)

    # Two of each code in a row between legal units. Code 6 needs no held unit, so it comes only at the
    # start. The rejected new units are large, so that their beats still drain after the 16x8 unit leaves.
    stream.new(16, 8, unit(16, 8), intra=1, qp=28)
    stream.new(32, 32, unit(32, 32), split_kind=M.SPLIT_RESERVED, qp=30)
    stream.new(16, 32, unit(16, 32), split_kind=M.SPLIT_RESERVED, qp=30)
    stream.new(8, 32, unit(8, 32), split_kind=M.SPLIT_QUARTER, split_dir=M.SPLIT_VERTICAL, qp=30)
    stream.new(32, 8, unit(32, 8), split_kind=M.SPLIT_QUARTER, split_dir=M.SPLIT_HORIZONTAL, qp=30)
    stream.new(32, 32, unit(32, 32), intra=1, qp=80)
    stream.new(32, 16, unit(32, 16), qp=127)
    stream.new(16, 32, unit(16, 32), intra=1, implicit=1, split_kind=M.SPLIT_HALF, qp=30)
    stream.new(32, 32, unit(32, 32), intra=1, implicit=1, split_kind=M.SPLIT_QUARTER, qp=30)
    stream.new(32, 32, unit(32, 32), intra=1, implicit=1, qp=30)
    stream.new(16, 16, unit(16, 16), intra=0, implicit=1, qp=30)
    stream.reuse(8, 16, qp=30)
    stream.reuse(16, 16, intra=1, qp=30)
    stream.reuse(16, 8, split_kind=M.SPLIT_HALF, split_dir=M.SPLIT_VERTICAL, split_pos=1, intra=1, qp=36)
    stream.new(8, 16, unit(8, 16), intra=0, qp=32)
    stream.reuse(8, 16, split_kind=M.SPLIT_QUARTER, split_dir=M.SPLIT_HORIZONTAL, split_pos=1, qp=26)
    stream.new(4, 4, unit(4, 4), intra=1, implicit=1, qp=24)

    # Several faults at once give the lowest code
    stream.reuse(32, 32, split_kind=M.SPLIT_RESERVED, qp=100)
    stream.new(4, 4, unit(4, 4), split_kind=M.SPLIT_HALF, qp=90, implicit=1)
    stream.new(8, 4, unit(8, 4), intra=rng.randrange(2), qp=45)
    return stream


def case_big():
    stream = Stream("big", 107)
    rng = stream.rng
    for index in range(3):
        intra = index % 2
        stream.new(32, 32, natural_unit(32, 32, rng), intra=intra, qp=rng.randrange(22, 40))
        direction = M.SPLIT_VERTICAL if index != 1 else M.SPLIT_HORIZONTAL
        stream.reuse(32, 32, split_kind=M.SPLIT_HALF, split_dir=direction, split_pos=index % 2,
                     intra=intra, qp=rng.randrange(22, 40))

    # End with new units back to back, with no reuse between them
    for index in range(3):
        stream.new(32, 32, natural_unit(32, 32, rng), intra=index % 2, qp=rng.randrange(22, 40))
    return stream


def case_regs():
    stream = Stream("regs", 108)
    rng = stream.rng
    plan = [
        dict(deadzone_intra=171, deadzone_inter=85, implicit_enable=1),
        dict(deadzone_intra=0, deadzone_inter=511, implicit_enable=1),
        dict(deadzone_intra=511, deadzone_inter=0, implicit_enable=0),
        dict(deadzone_intra=256, deadzone_inter=256, implicit_enable=1),
        dict(deadzone_intra=64, deadzone_inter=300, implicit_enable=0),
        dict(deadzone_intra=400, deadzone_inter=100, implicit_enable=1),
    ]
    for index, registers in enumerate(plan):
        stream.set_registers(**registers)
        width, height = ((8, 8), (16, 8), (4, 4), (8, 16), (16, 16), (4, 8))[index]
        intra = index % 2 == 0 or index == 3
        stream.new(width, height, natural_unit(width, height, rng), intra=int(intra), qp=rng.randrange(18, 40))
    return stream


def case_reset():
    stream = Stream("reset", 109)
    rng = stream.rng
    for width, height in ((4, 4), (8, 8), (4, 8), (8, 4), (16, 4), (8, 16)):
        stream.new(width, height, natural_unit(width, height, rng), intra=rng.randrange(2), qp=rng.randrange(20, 45))
    return stream


CASES = [case_workload, case_latency, case_splits, case_implicit, case_mix,
         case_illegal, case_big, case_regs, case_reset]


# Files

def descriptor_word(descriptor):
    settings = descriptor.settings
    word = descriptor.width_code
    word |= descriptor.height_code << 2
    word |= descriptor.split_kind << 4
    word |= descriptor.split_dir << 6
    word |= descriptor.split_pos << 7
    word |= descriptor.intra << 8
    word |= descriptor.implicit << 9
    word |= descriptor.qp << 10
    word |= descriptor.reuse << 17
    word |= descriptor.tag << 18
    word |= settings.deadzone_intra << 26
    word |= settings.deadzone_inter << 35
    word |= settings.implicit_enable << 44
    return word


def write_hex(path, words, bits):
    digits = bits // 4
    lines = [f"{len(words):0{digits}x}"]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(stream, folder):
    result = M.Slice().run(stream.descriptors, stream.beats)
    coef_words = [beat.data | beat.tag << 64 | beat.last << 72 | beat.error << 73
                  for beat in result.coefficient_beats]
    rec_words = [beat.data | beat.tag << 80 | beat.last << 88 | beat.error << 89
                 for beat in result.reconstruction_beats]
    sample_words = [orig | pred << 80 for orig, pred in stream.beats]

    write_hex(folder / f"{stream.name}_desc.hex", [descriptor_word(d) for d in stream.descriptors], 48)
    write_hex(folder / f"{stream.name}_smp.hex", sample_words, 160)
    write_hex(folder / f"{stream.name}_coef.hex", coef_words, 80)
    write_hex(folder / f"{stream.name}_rec.hex", rec_words, 96)

    rejected = sum(1 for code in result.codes if code)
    cycles = 0
    for unit in result.units:
        if unit:
            width, height = unit.region[2], unit.region[3]
            cycles += width * height * (width + height) // 8
    print(f"{stream.name}: {len(stream.descriptors)} units ({rejected} rejected), "
          f"{len(stream.beats)} sample beats, {len(coef_words)} coefficient beats, "
          f"{len(rec_words)} reconstruction beats, about {cycles} forward cycles at 8 lanes",
          flush=True)
    return result


def generate(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        write_case(make(), folder)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--out", default=str(DEFAULT_CASES), help="output folder")
    arguments = parser.parse_args(argv)
    print(f"writing cases to {arguments.out}", flush=True)
    generate(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
