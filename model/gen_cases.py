# TQR bench case generator

import argparse
import random
import sys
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
    return stream


def find_qp_unit(rng, qp, **fields):
    neighbour = qp + 1 if qp < tables.QP_MAX else qp - 1
    for _ in range(400):
        content = random_unit(4, 4, rng, spread=1023)
        if trial(4, 4, content, qp=qp, **fields).levels != trial(4, 4, content, qp=neighbour, **fields).levels:
            return content
    raise RuntimeError(f"no 4x4 content tells QP {qp} from QP {neighbour}")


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
