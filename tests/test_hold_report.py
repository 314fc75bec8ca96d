import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold_report.py"

CELL_COLUMNS = ["cell", "master", "parasitics", "slack", "start", "start_kind", "end", "end_kind",
                "launch_clock", "capture_clock", "launch_leaf", "capture_leaf", "path_slack", "repair_delay"]
END_COLUMNS = ["end", "end_kind", "parasitics", "slack", "data_arrival", "launch_latency",
               "capture_latency", "crpr", "start", "start_kind", "launch_leaf", "capture_leaf"]


def write_tsv(path, columns, rows):
    path.write_text("\t".join(columns) + "\n" + "".join("\t".join(row) + "\n" for row in rows))


def cell(name, end_kind, path_slack, delay):
    return [name, "BUFx2", "x", path_slack, "a/QN", "flop.QN", "b/SI", end_kind,
            "clk", "clk", "leaf1", "leaf2", path_slack, delay]


def end(name, slack):
    return [name, "flop.SI", "x", slack, "100", "50", "60", "-1", "a/QN", "flop.QN", "leaf1", "leaf2"]


def files(tmp_path):
    cells = [cell("hold1", "flop.SI", "10", "20"),   # needed: 10 - 20 < 0
             cell("hold2", "flop.SI", "30", "15"),   # not needed
             cell("hold3", "flop.D", "12", "20")]    # needed
    for prefix in ("func", "shift", "estimate", "extracted"):
        write_tsv(tmp_path / f"{prefix}.cells.tsv", CELL_COLUMNS, cells)
        write_tsv(tmp_path / f"{prefix}.ends.tsv", END_COLUMNS, [end("b/SI", "5"), end("c/D", "40")])
    (tmp_path / "early.def").write_text("DESIGN t ;\nCOMPONENTS 2 ;\n- hold1 BUFx2 + PLACED ( 0 0 ) N ;\n"
                                        "- u1 INVx1 + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n")
    (tmp_path / "late.def").write_text("DESIGN t ;\nCOMPONENTS 3 ;\n- hold1 BUFx2 ;\n- hold2 BUFx2 ;\n"
                                       "- hold3 BUFx2 ;\nEND COMPONENTS\nEND DESIGN\n")
    return ["--func", tmp_path / "func", "--shift", tmp_path / "shift",
            "--estimate", tmp_path / "estimate", "--extracted", tmp_path / "extracted"]


def run(args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def rows_of(text, title):
    block = text.split(f".. list-table:: {title}")[1].split(".. list-table::")[0]
    rows, row = [], None
    for line in block.splitlines():
        if line.startswith("   * - "):
            row = [line[7:]]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:])
    return rows


def test_counts_cells_by_first_stage(tmp_path):
    args = files(tmp_path)
    result = run(args + ["--stage", f"early={tmp_path / 'early.def'}", "--stage", f"late={tmp_path / 'late.def'}"])
    assert result.returncode == 0, result.stderr
    rows = rows_of(result.stdout, "Hold-repair cells by the stage that added them")
    assert rows[1][:4] == ["early", "1", "1", "1 (1)"]
    assert rows[2][:4] == ["late", "2", "1", "1 (0)"]
    assert rows[2][4] == "1 (1)"          # flop to flop: hold3, needed
    assert len(rows) == 3


def test_cell_in_no_stage_is_counted_after(tmp_path):
    args = files(tmp_path)
    result = run(args + ["--stage", f"early={tmp_path / 'early.def'}"])
    assert result.returncode == 0, result.stderr
    rows = rows_of(result.stdout, "Hold-repair cells by the stage that added them")
    assert rows[-1][:3] == ["after the last stage given", "2", "1"]


def test_without_stages_no_stage_table(tmp_path):
    result = run(files(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "by the stage that added them" not in result.stdout


def test_missing_stage_def_fails(tmp_path):
    result = run(files(tmp_path) + ["--stage", f"gone={tmp_path / 'gone.def'}"])
    assert result.returncode != 0
    assert "is missing" in result.stderr


def test_def_without_components_fails(tmp_path):
    (tmp_path / "bad.def").write_text("DESIGN t ;\nEND DESIGN\n")
    result = run(files(tmp_path) + ["--stage", f"bad={tmp_path / 'bad.def'}"])
    assert result.returncode != 0
    assert "no COMPONENTS" in result.stderr


def test_stage_without_label_fails(tmp_path):
    result = run(files(tmp_path) + ["--stage", str(tmp_path / "early.def")])
    assert result.returncode != 0
    assert "LABEL=DEF" in result.stderr
