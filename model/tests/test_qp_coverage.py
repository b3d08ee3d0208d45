# QP coverage of the bench cases

from contextlib import contextmanager
from functools import lru_cache

import pytest

from model import gen_cases
from model import tables
from model import tqr_model as M

QPS = range(tables.QP_MAX + 1)


def legal_units(stream):
    """Yield each legal unit of a case with the residual source that the slice holds for it."""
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


@lru_cache(maxsize=None)
def units_by_qp():
    units = {qp: [] for qp in QPS}
    for make in gen_cases.CASES:
        stream = make()
        for descriptor, original, prediction in legal_units(stream):
            units[descriptor.qp].append((stream.name, descriptor, original, prediction))
    return units


@contextmanager
def wrong_entry(table, qp, value):
    right = table[qp]
    table[qp] = value
    try:
        yield
    finally:
        table[qp] = right


def neighbour(qp):
    return qp + 1 if qp < tables.QP_MAX else qp - 1


def shows(units, table, qp, output):
    """Name the first case whose output changes when the table holds the neighbour's entry at qp."""
    for name, descriptor, original, prediction in units:
        right = getattr(M.process_unit(descriptor, original, prediction), output)
        with wrong_entry(table, qp, table[neighbour(qp)]):
            wrong = getattr(M.process_unit(descriptor, original, prediction), output)
        if wrong != right:
            return name
    return None


def test_every_qp_has_nonzero_levels():
    missing = []
    for qp in QPS:
        reached = [name for name, descriptor, original, prediction in units_by_qp()[qp]
                   if M.process_unit(descriptor, original, prediction).count]
        if not reached:
            missing.append(qp)
    print(f"QPs with nonzero levels: {len(QPS) - len(missing)} of {len(QPS)}")
    assert not missing, f"no legal unit with a nonzero level at QP {missing}"


# An entry that holds its neighbour's value must change the levels on coef_ (quantizer) or the
# samples on rec_ (dequantizer), since those are what the bench compares.
@pytest.mark.parametrize("table_name, output", [("QUANT_SCALE", "levels"), ("DEQUANT_SCALE", "reconstruction")])
def test_every_scale_error_shows(table_name, output):
    table = getattr(tables, table_name)
    unseen = [qp for qp in QPS if shows(units_by_qp()[qp], table, qp, output) is None]
    print(f"{table_name}: a neighbour's entry shows at {len(QPS) - len(unseen)} of {len(QPS)} QPs")
    assert not unseen, f"a wrong {table_name} entry changes no {output} at QP {unseen}"
