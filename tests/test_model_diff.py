import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DIFF = ROOT / "scripts" / "model_diff.py"

MODEL = """library (block_lib) {
  time_unit : "1ps";
  lu_table_template (check) { variable_1 : related_pin_transition; variable_2 : constrained_pin_transition; }
  lu_table_template (delay) { variable_1 : input_net_transition; variable_2 : total_output_net_capacitance; }
  cell (vdsp_cluster) {
    pin (clk) { direction : input; capacitance : 1.0; }
    pin (d) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check) { index_1 ("0, 40"); index_2 ("0, 40"); values ("SETUP, 21", "22, 23"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay) { index_1 (INDEX); index_2 ("0, 10"); values ("100, 110", "120, 130"); }
      }
    }
  }
}
"""


def model(tmp_path, name, setup="20", index='"0, 40"'):
    path = tmp_path / name
    path.write_text(MODEL.replace("SETUP", setup).replace("INDEX", index))
    return path


def run(old, new):
    result = subprocess.run([sys.executable, str(DIFF), str(old), str(new)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_equal_models_pass(tmp_path):
    status, output = run(model(tmp_path, "a.lib"), model(tmp_path, "b.lib"))
    assert status == 0, output
    assert "largest change of a setup: +0.0 ps" in output


def test_changed_entry_is_reported(tmp_path):
    status, output = run(model(tmp_path, "a.lib"), model(tmp_path, "b.lib", setup="36"))
    assert status == 0, output
    # read at 20 ps, midway on both indices: 21.5 ps against 25.5 ps
    assert "largest change of a setup: +4.0 ps at d from clk" in output


def test_other_indices_are_read_at_the_point(tmp_path):
    status, output = run(model(tmp_path, "a.lib"), model(tmp_path, "b.lib", index='"0, 10, 100"'))
    assert status == 1, output
    assert "values that do not fit its indices" in output


def test_unreadable_model_fails(tmp_path):
    bad = tmp_path / "bad.lib"
    bad.write_text("library (x) { cell (a) { pin (b) { direction : input; } }")
    status, output = run(model(tmp_path, "a.lib"), bad)
    assert status == 1, output
    assert "FAIL" in output
