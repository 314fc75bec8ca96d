import glob
import subprocess
import sys
from pathlib import Path

import pytest

from make_variables import ROOT, make_variable

CHECK = Path(ROOT) / "scripts" / "reset_x.py"
BENCH_CELLS = sorted(glob.glob(str(Path(ROOT) / "tb" / "cells" / "*.sv")))

# Each fault takes the reset away from one control register of the RTL.
FAULTS = {
    "tlast_reset": ("rtl/axis_out.sv",
                    "        if (!rst_n) begin\n            m_axis_tlast <= 1'b0;\n        end else if (head_from_ring) begin",
                    "        if (head_from_ring) begin",
                    "m_axis_tlast: unknown"),
    "hresp_reset": ("rtl/ahb_port.sv",
                    "            hreadyout <= 1'b1;\n            hresp <= 1'b0;\n        end else if (take) begin",
                    "            hreadyout <= 1'b1;\n        end else if (take) begin",
                    "hresp in reset: wrong"),
}


def run_check(tmp_path, substitutes=()):
    command = [sys.executable, str(CHECK), "--design", str(Path(ROOT) / "design.json"), "--cells", *BENCH_CELLS,
               "--simulator", make_variable("SIM_FOUR_STATE"), "--out", str(tmp_path / "out"), "--timeout", "300"]
    for original, copy in substitutes:
        command += ["--substitute", original, str(copy)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_rtl_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "reset x: PASS" in result.stdout


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_lost_reset_fails(tmp_path, fault):
    source, original, replacement, symptom = FAULTS[fault]
    text = (Path(ROOT) / source).read_text()
    assert original in text, f"{source} no longer has the register that this fault changes"
    copy = tmp_path / Path(source).name
    copy.write_text(text.replace(original, replacement))
    result = run_check(tmp_path, [(source, copy)])
    assert result.returncode == 1, result.stdout
    assert "reset x: FAIL" in result.stdout
    assert symptom in result.stdout


def test_missing_cell_model_fails(tmp_path):
    command = [sys.executable, str(CHECK), "--design", str(Path(ROOT) / "design.json"),
               "--cells", str(tmp_path / "none.sv"), "--simulator", make_variable("SIM_FOUR_STATE"),
               "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "reset x: FAIL" in result.stdout
