# QP coverage of the bench cases

from contextlib import contextmanager
from functools import lru_cache

import pytest

from model import gen_cases
from model import tables
from model import tqr_model as M

QPS = range(tables.QP_MAX + 1)
legal_units = gen_cases.legal_units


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


# An entry changed by one must show as well. The dequantizer's entry 65535 is the largest that its
# 16 bits hold, so it has no +1 fault, and those QPs are the only misses allowed.
UNSTORABLE = {("DEQUANT_SCALE", 1): [16, 32, 40, 48], ("DEQUANT_SCALE", -1): [],
              ("QUANT_SCALE", 1): [], ("QUANT_SCALE", -1): []}


def shows_step(units, table, qp, step, output):
    for name, descriptor, original, prediction in units:
        right = getattr(M.process_unit(descriptor, original, prediction), output)
        with wrong_entry(table, qp, table[qp] + step):
            wrong = getattr(M.process_unit(descriptor, original, prediction), output)
        if wrong != right:
            return name
    return None


@pytest.mark.parametrize("step", [1, -1])
@pytest.mark.parametrize("table_name, output", [("QUANT_SCALE", "levels"), ("DEQUANT_SCALE", "reconstruction")])
def test_every_entry_changed_by_one_shows(table_name, output, step):
    table = getattr(tables, table_name)
    allowed = UNSTORABLE[(table_name, step)]
    assert all(table[qp] + step == 1 << 16 for qp in allowed), f"{table_name} {allowed} are not at 65535"

    unseen = [qp for qp in QPS if shows_step(units_by_qp()[qp], table, qp, step, output) is None]
    print(f"{table_name} {step:+d}: shows at {len(QPS) - len(unseen)} of {len(QPS)} QPs, misses {unseen}")
    assert unseen == allowed, f"{table_name} {step:+d} changes no {output} at QP {unseen}, allowed {allowed}"
