import os
import shutil

import pytest

import gen_cases


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    folder = tmp_path_factory.mktemp("fresh")
    gen_cases.generate(str(folder))
    return str(folder)


def test_committed_vectors_match_the_model(fresh):
    assert gen_cases.compare(fresh, gen_cases.CASES) == []


def test_compare_names_a_changed_file(fresh, tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(os.path.join(fresh, "tile"), copy / "tile")
    shutil.copytree(os.path.join(fresh, "top"), copy / "top", ignore=shutil.ignore_patterns("bond.hex", "l2.hex"))
    target = copy / "tile" / "classes" / "out.hex"
    lines = target.read_text().splitlines(keepends=True)
    lines[100] = ("1" if lines[100][0] != "1" else "0") + lines[100][1:]
    target.write_text("".join(lines))
    (copy / "top" / "stray.hex").write_text("0\n")
    failures = gen_cases.compare(fresh, str(copy))
    assert failures[0] == "differs: tile/classes/out.hex"
    assert "not generated: top/stray.hex" in failures
    assert "missing: top/clean/bond.hex" in failures
    assert len(failures) == 2 + 2 * len(gen_cases.TOP_CASES)


def test_bond_files_stay_below_limit(fresh):
    for case in gen_cases.TOP_CASES:
        size = os.path.getsize(os.path.join(fresh, "top", case, "bond.hex"))
        assert size < gen_cases.BOND_HEX_LIMIT


def test_vector_widths(fresh):
    widths = {"in.hex": 73, "out.hex": 70, "bond.hex": 577, "l2.hex": 515, "final.hex": 16, "length.hex": 8}
    for level in ("tile", "top"):
        for case in os.listdir(os.path.join(fresh, level)):
            folder = os.path.join(fresh, level, case)
            if not os.path.isdir(folder):
                continue
            lengths = [int(line, 16) for line in open(os.path.join(folder, "length.hex"))]
            for name, digits in widths.items():
                path = os.path.join(folder, name)
                if not os.path.exists(path):
                    continue
                lines = open(path).read().splitlines()
                assert all(len(line) == digits for line in lines), path
                if name in ("in.hex", "out.hex", "bond.hex", "l2.hex"):
                    assert len(lines) == lengths[0], path
                if name == "final.hex":
                    assert len(lines) == lengths[1], path
