import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "make_mutant.py"
TABLE = ROOT / "tests" / "cases" / "decode_mutants.tsv"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


@pytest.fixture
def rtl(tmp_path):
    folder = tmp_path / "rtl"
    folder.mkdir()
    (folder / "port.sv").write_text("assign a = b & c;\nassign d = e;\n")
    (folder / "other.sv").write_text("module other; endmodule\n")
    return folder


def table(tmp_path, lines):
    path = tmp_path / "mutants.tsv"
    path.write_text("# comment\n" + "\n".join(lines) + "\n")
    return path


def test_writes_one_replacement(tmp_path, rtl):
    path = table(tmp_path, ["and-to-or\tport.sv\tassign a = b & c;\tassign a = b | c;"])
    result = run("--table", path, "--name", "and-to-or", "--rtl", rtl, "--out", tmp_path / "m")
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "m" / "port.sv").read_text() == "assign a = b | c;\nassign d = e;\n"
    assert (tmp_path / "m" / "other.sv").read_text() == (rtl / "other.sv").read_text()
    assert (rtl / "port.sv").read_text() == "assign a = b & c;\nassign d = e;\n"


def test_lists_names_in_order(tmp_path):
    path = table(tmp_path, ["b\tx.sv\tone\ttwo", "a\tx.sv\tthree\tfour"])
    result = run("--table", path, "--list")
    assert result.returncode == 0
    assert result.stdout.split() == ["b", "a"]


@pytest.mark.parametrize("text", ["assign q = r;", "assign"])
def test_text_not_once_fails(tmp_path, rtl, text):
    (rtl / "port.sv").write_text("assign a = b;\nassign a = b;\n")
    path = table(tmp_path, [f"m\tport.sv\t{text}\tassign z = 0;"])
    result = run("--table", path, "--name", "m", "--rtl", rtl, "--out", tmp_path / "m")
    assert result.returncode != 0
    assert "not once" in result.stderr
    assert not (tmp_path / "m").exists()


@pytest.mark.parametrize("lines, message", [
    (["m\tport.sv\tassign a = b & c;"], "four tab-separated fields"),
    (["m\tport.sv\tsame\tsame"], "by itself"),
    (["m\tport.sv\tx\ty", "m\tport.sv\tu\tv"], "listed twice"),
    ([], "no mutant"),
])
def test_bad_table_fails(tmp_path, lines, message):
    result = run("--table", table(tmp_path, lines), "--list")
    assert result.returncode != 0
    assert message in result.stderr


def test_unknown_name_fails(tmp_path, rtl):
    path = table(tmp_path, ["m\tport.sv\tassign a = b & c;\tassign a = c;"])
    result = run("--table", path, "--name", "other", "--rtl", rtl, "--out", tmp_path / "m")
    assert result.returncode != 0
    assert "no mutant named other" in result.stderr


def test_project_table_reads():
    result = run("--table", TABLE, "--list")
    assert result.returncode == 0, result.stderr
    names = result.stdout.split()
    assert len(names) == 10
    assert [name for name in names if name.startswith("equivalent-")] == ["equivalent-reduction"]
