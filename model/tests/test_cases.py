# Committed bench cases match the generator

from pathlib import Path

from model import gen_cases

COMMITTED = Path(__file__).resolve().parents[2] / "tests" / "cases"

WIDTHS = {"desc": 12, "smp": 40, "coef": 20, "rec": 24}


def case_files(folder):
    return sorted(path.name for path in folder.glob("*.hex"))


def test_cases_regenerate_identically(tmp_path):
    gen_cases.generate(tmp_path)
    generated = case_files(tmp_path)
    assert generated, "the generator wrote no case"
    assert case_files(COMMITTED) == generated
    for name in generated:
        assert (COMMITTED / name).read_text() == (tmp_path / name).read_text(), name


def test_case_file_format():
    names = case_files(COMMITTED)
    assert len(names) == 4 * len(gen_cases.CASES)
    for name in names:
        kind = name.rsplit("_", 1)[1].removesuffix(".hex")
        lines = (COMMITTED / name).read_text().splitlines()
        assert all(len(line) == WIDTHS[kind] for line in lines), name
        assert int(lines[0], 16) == len(lines) - 1, name
        for line in lines:
            int(line, 16)
