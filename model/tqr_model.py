# TQR slice reference model

from dataclasses import dataclass, field
from functools import lru_cache

from model import tables

SIDES = (4, 8, 16, 32)

SPLIT_NONE = 0
SPLIT_HALF = 1
SPLIT_QUARTER = 2
SPLIT_RESERVED = 3

SPLIT_VERTICAL = 0
SPLIT_HORIZONTAL = 1

DCT2 = "DCT-II"
DST7 = "DST-VII"
DCT8 = "DCT-VIII"

SAMPLES_PER_BEAT = 8
LEVELS_PER_BEAT = 4


@dataclass
class Settings:
    implicit_enable: int = 1
    deadzone_intra: int = tables.DEADZONE_INTRA_RESET
    deadzone_inter: int = tables.DEADZONE_INTER_RESET


@dataclass
class Descriptor:
    width_code: int
    height_code: int
    split_kind: int = SPLIT_NONE
    split_dir: int = SPLIT_VERTICAL
    split_pos: int = 0
    intra: int = 0
    implicit: int = 0
    qp: int = 32
    reuse: int = 0
    tag: int = 0
    settings: Settings = field(default_factory=Settings)

    @property
    def width(self):
        return SIDES[self.width_code]

    @property
    def height(self):
        return SIDES[self.height_code]

    @property
    def beats(self):
        return self.width * self.height // SAMPLES_PER_BEAT


@dataclass
class Beat:
    data: int
    tag: int
    last: int
    error: int


@dataclass
class UnitResult:
    descriptor: Descriptor
    region: tuple
    kernels: tuple
    row_pass: list
    coefficients: list
    levels: list
    count: int
    adjusted: bool
    dequantized: list
    inverse_first: list
    residual: list
    reconstruction: list


def clip(value, low, high):
    return max(low, min(high, value))


def clip16(value):
    return clip(value, tables.COEF_MIN, tables.COEF_MAX)


# Kernels

@lru_cache(maxsize=None)
def derived_dct8(size):
    # Reverse the DST-VII columns and negate the odd rows, so the sign
    # rides on every product and never on a rounded sum.
    source = tables.DST7[size]
    matrix = []
    for k in range(size):
        sign = -1 if k % 2 else 1
        matrix.append([sign * source[k][size - 1 - n] for n in range(size)])
    return matrix


def kernel_matrix(kind, size):
    if kind == DCT2:
        return tables.DCT2[size]
    if kind == DST7:
        return tables.DST7[size]
    return derived_dct8(size)


def forward_1d(kind, values, shift):
    size = len(values)
    matrix = kernel_matrix(kind, size)
    offset = tables.rounding(shift)
    output = []
    for k in range(size):
        row = matrix[k]
        total = 0
        for n in range(size):
            total += row[n] * values[n]
        output.append(clip16((total + offset) >> shift))
    return output


def inverse_1d(kind, values, shift, low, high):
    size = len(values)
    matrix = kernel_matrix(kind, size)
    offset = tables.rounding(shift)
    output = []
    for n in range(size):
        total = 0
        for k in range(size):
            total += matrix[k][n] * values[k]
        output.append(clip((total + offset) >> shift, low, high))
    return output


# Region and kernel selection

def region(descriptor):
    width = descriptor.width
    height = descriptor.height
    if descriptor.split_kind == SPLIT_NONE:
        return 0, 0, width, height
    divisor = 2 if descriptor.split_kind == SPLIT_HALF else 4
    if descriptor.split_dir == SPLIT_VERTICAL:
        band = width // divisor
        start = width - band if descriptor.split_pos else 0
        return start, 0, band, height
    band = height // divisor
    start = height - band if descriptor.split_pos else 0
    return 0, start, width, band


def is_implicit_unit(descriptor):
    return (descriptor.intra == 1
            and descriptor.split_kind == SPLIT_NONE
            and descriptor.settings.implicit_enable == 1)


def select_kernels(descriptor):
    if descriptor.split_kind == SPLIT_NONE:
        if is_implicit_unit(descriptor) and descriptor.implicit:
            return DST7, DST7
        return DCT2, DCT2

    across = DST7 if descriptor.split_pos else DCT8
    if descriptor.split_dir == SPLIT_VERTICAL:
        horizontal, vertical = across, DST7
    else:
        horizontal, vertical = DST7, across

    # Take DCT-II in every direction in which the unit side is 32
    if descriptor.width == 32:
        horizontal = DCT2
    if descriptor.height == 32:
        vertical = DCT2
    return horizontal, vertical


# Quantization

def quantize(coefficients, descriptor, width, height):
    qp = descriptor.qp
    multiplier = tables.quant_multiplier(qp, width, height)
    shift = tables.quant_shift(width, height)
    if descriptor.intra:
        deadzone = descriptor.settings.deadzone_intra
    else:
        deadzone = descriptor.settings.deadzone_inter
    offset = deadzone << (shift - tables.DEADZONE_SHIFT)

    levels = []
    count = 0
    for row in coefficients:
        level_row = []
        for value in row:
            magnitude = (abs(value) * multiplier + offset) >> shift
            level = -magnitude if value < 0 else magnitude
            if level:
                count += 1
            level_row.append(level)
        levels.append(level_row)
    return levels, count


def adjust_parity(levels, count, want_odd):
    if count % 2 == want_odd:
        return levels, count, False
    adjusted = [list(row) for row in levels]
    last = adjusted[-1][-1]
    if last == 0:
        adjusted[-1][-1] = 1
        return adjusted, count + 1, True
    adjusted[-1][-1] = 0
    return adjusted, count - 1, True


def dequantize(levels, qp, width, height):
    scale = tables.DEQUANT_SCALE[qp]
    shift = tables.dequant_shift(qp, width, height)
    offset = tables.rounding(shift)
    odd = tables.is_nonsquare_odd(width, height)
    output = []
    for row in levels:
        out_row = []
        for level in row:
            value = clip16((level * scale + offset) >> shift)
            if odd:
                value = (value * tables.NONSQUARE_SCALE + tables.NONSQUARE_DEQUANT_ROUND) >> tables.NONSQUARE_DEQUANT_SHIFT
            out_row.append(value)
        output.append(out_row)
    return output


# Unit pipeline

def process_unit(descriptor, original, prediction):
    x0, y0, width, height = region(descriptor)
    horizontal, vertical = select_kernels(descriptor)

    # Form the region residual
    residual_in = []
    for i in range(height):
        residual_in.append([original[y0 + i][x0 + j] - prediction[y0 + i][x0 + j] for j in range(width)])

    # Run the forward row pass
    row_shift = tables.FORWARD_ROW_SHIFT[width]
    row_pass = [forward_1d(horizontal, row, row_shift) for row in residual_in]

    # Run the forward column pass
    column_shift = tables.FORWARD_COLUMN_SHIFT[height]
    coefficients = [[0] * width for _ in range(height)]
    for k in range(width):
        column = forward_1d(vertical, [row_pass[i][k] for i in range(height)], column_shift)
        for m in range(height):
            coefficients[m][k] = column[m]

    # Quantize and fix the parity
    levels, count = quantize(coefficients, descriptor, width, height)
    adjusted = False
    if is_implicit_unit(descriptor):
        levels, count, adjusted = adjust_parity(levels, count, descriptor.implicit)

    dequantized = dequantize(levels, descriptor.qp, width, height)

    # Run the inverse first pass down each column
    inverse_first = [[0] * width for _ in range(height)]
    for k in range(width):
        column = inverse_1d(vertical, [dequantized[m][k] for m in range(height)],
                            tables.INVERSE_FIRST_SHIFT, tables.COEF_MIN, tables.COEF_MAX)
        for i in range(height):
            inverse_first[i][k] = column[i]

    # Run the inverse second pass along each row
    residual_out = [inverse_1d(horizontal, row, tables.INVERSE_SECOND_SHIFT,
                               tables.RESIDUAL_MIN, tables.RESIDUAL_MAX)
                    for row in inverse_first]

    # Reconstruct the whole unit
    reconstruction = [list(row) for row in prediction]
    for i in range(height):
        for j in range(width):
            total = prediction[y0 + i][x0 + j] + residual_out[i][j]
            reconstruction[y0 + i][x0 + j] = clip(total, 0, tables.SAMPLE_MAX)

    return UnitResult(descriptor, (x0, y0, width, height), (horizontal, vertical), row_pass,
                      coefficients, levels, count, adjusted, dequantized, inverse_first,
                      residual_out, reconstruction)


# Legality

def legality_code(descriptor, held_size):
    width = descriptor.width
    height = descriptor.height
    if descriptor.split_kind == SPLIT_RESERVED:
        return 1
    if descriptor.split_kind != SPLIT_NONE:
        divisor = 2 if descriptor.split_kind == SPLIT_HALF else 4
        side = width if descriptor.split_dir == SPLIT_VERTICAL else height
        if side // divisor < 4:
            return 2
    if descriptor.qp > tables.QP_MAX:
        return 3
    if descriptor.implicit and descriptor.split_kind != SPLIT_NONE:
        return 4
    if descriptor.implicit:
        small = max(width, height) <= tables.IMPLICIT_DST7_MAX_SIDE
        if not (small and descriptor.intra and descriptor.settings.implicit_enable):
            return 5
    if descriptor.reuse and held_size is None:
        return 6
    if descriptor.reuse and held_size != (descriptor.width_code, descriptor.height_code):
        return 7
    return 0


# Beat packing

def sample_positions(width, height):
    positions = []
    if width == 4:
        for pair in range(height // 2):
            beat = [(2 * pair, x) for x in range(4)]
            beat += [(2 * pair + 1, x) for x in range(4)]
            positions.append(beat)
        return positions
    for y in range(height):
        for chunk in range(width // SAMPLES_PER_BEAT):
            positions.append([(y, SAMPLES_PER_BEAT * chunk + x) for x in range(SAMPLES_PER_BEAT)])
    return positions


def pack_samples(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0x3FF) << (10 * index)
    return word


def unpack_samples(word):
    return [(word >> (10 * index)) & 0x3FF for index in range(SAMPLES_PER_BEAT)]


def unit_to_beats(original, prediction):
    height = len(original)
    width = len(original[0])
    beats = []
    for beat in sample_positions(width, height):
        beats.append((pack_samples([original[y][x] for y, x in beat]),
                      pack_samples([prediction[y][x] for y, x in beat])))
    return beats


def beats_to_unit(beats, width, height):
    original = [[0] * width for _ in range(height)]
    prediction = [[0] * width for _ in range(height)]
    for (orig_word, pred_word), beat in zip(beats, sample_positions(width, height)):
        for (y, x), orig_value, pred_value in zip(beat, unpack_samples(orig_word), unpack_samples(pred_word)):
            original[y][x] = orig_value
            prediction[y][x] = pred_value
    return original, prediction


def coefficient_beats(levels, tag):
    height = len(levels)
    width = len(levels[0])
    beats = []
    for k in range(width):
        for group in range(height // LEVELS_PER_BEAT):
            word = 0
            for lane in range(LEVELS_PER_BEAT):
                word |= (levels[LEVELS_PER_BEAT * group + lane][k] & 0xFFFF) << (16 * lane)
            beats.append(Beat(word, tag, 0, 0))
    beats[-1].last = 1
    return beats


def reconstruction_beats(reconstruction, tag):
    height = len(reconstruction)
    width = len(reconstruction[0])
    beats = []
    for beat in sample_positions(width, height):
        beats.append(Beat(pack_samples([reconstruction[y][x] for y, x in beat]), tag, 0, 0))
    beats[-1].last = 1
    return beats


# Stream level

@dataclass
class StreamResult:
    coefficient_beats: list
    reconstruction_beats: list
    units: list
    codes: list


class Slice:
    def __init__(self):
        self.held = None

    def reset(self):
        self.held = None

    def run(self, descriptors, sample_beats):
        coef_out = []
        rec_out = []
        units = []
        codes = []
        beat_index = 0

        for descriptor in descriptors:
            held_size = None if self.held is None else self.held[0]
            code = legality_code(descriptor, held_size)
            codes.append(code)

            # Take a new unit's beats even when the unit is rejected
            beats = []
            if not descriptor.reuse:
                beats = sample_beats[beat_index:beat_index + descriptor.beats]
                if len(beats) != descriptor.beats:
                    raise ValueError(f"unit with tag {descriptor.tag} lacks sample beats")
                beat_index += descriptor.beats

            if code:
                coef_out.append(Beat(0, descriptor.tag, 1, 1))
                rec_out.append(Beat(0, descriptor.tag, 1, 1))
                units.append(None)
                continue

            if not descriptor.reuse:
                size = (descriptor.width_code, descriptor.height_code)
                self.held = (size,) + beats_to_unit(beats, descriptor.width, descriptor.height)

            result = process_unit(descriptor, self.held[1], self.held[2])
            units.append(result)
            coef_out.extend(coefficient_beats(result.levels, descriptor.tag))
            rec_out.extend(reconstruction_beats(result.reconstruction, descriptor.tag))

        if beat_index != len(sample_beats):
            raise ValueError(f"{len(sample_beats) - beat_index} sample beats belong to no unit")
        return StreamResult(coef_out, rec_out, units, codes)
