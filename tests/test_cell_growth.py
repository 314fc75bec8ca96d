import subprocess
import sys
from pathlib import Path

import pytest

from make_variables import ROOT

SCRIPT = Path(ROOT) / "scripts" / "cell_growth.py"

SYNTH = """\
module small (clk, a, y);
 input clk;
 input a;
 output y;
 DFFHQNx1_ASAP7_75t_R flop0 (.CLK(clk), .D(a), .QN(q0));
 DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk), .D(q0), .QN(q1));
 INVx1_ASAP7_75t_R inverter0 (.A(q1), .Y(y));
 fakeram7_256x32 ram (.clk(clk));
endmodule
"""

# Final database: name, master
KEPT = [("flop0", "SDFHx1_ASAP7_75t_R"), ("flop1", "SDFHx1_ASAP7_75t_R"), ("inverter0", "INVx1_ASAP7_75t_R"),
        ("ram", "fakeram7_256x32")]
ADDED = [("hold0", "BUFx2_ASAP7_75t_R"), ("hold1", "BUFx2_ASAP7_75t_R"), ("u_core_enable_0", "TIELOx1_ASAP7_75t_R"),
         ("FILLER_0_0", "FILLER_ASAP7_75t_R"), ("TAPCELL_0", "TAPCELL_ASAP7_75t_R")]
SPARES = [("spare_g00_inv1_0", "INVx1_ASAP7_75t_R"), ("spare_g00_flop_0", "SDFHx1_ASAP7_75t_R"),
          ("spare_g00_tiehi_0", "TIEHIx1_ASAP7_75t_R"), ("spare_g00_tielo_0", "TIELOx1_ASAP7_75t_R"),
          ("spare_g12_buf2_0", "BUFx2_ASAP7_75t_R")]


def final_def(spares):
    components = KEPT + ADDED + spares
    lines = ["VERSION 5.8 ;", "DESIGN small ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(tmp_path, spares, hold_limit=2):
    (tmp_path / "small.v").write_text(SYNTH)
    (tmp_path / "final.def").write_text(final_def(spares))
    command = [sys.executable, str(SCRIPT), "--synth", str(tmp_path / "small.v"), "--final", str(tmp_path / "final.def"),
               "--out", str(tmp_path / "growth.rst"), "--hold-limit", str(hold_limit)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def count(table, kind):
    lines = table.splitlines()
    return lines[lines.index(f"   * - {kind}") + 1].split("- ")[1]


def test_spares_have_their_own_row(tmp_path):
    result = run(tmp_path, SPARES)
    assert result.returncode == 0, result.stderr
    table = (tmp_path / "growth.rst").read_text()
    assert count(table, "Spare cells") == "+5"
    assert count(table, "Hold repair") == "+2"
    assert count(table, "Tie cells") == "+1"
    assert count(table, "Final database") == "11"
    assert "hold repair: 2 cells added, at most 2: PASS" in result.stdout


@pytest.mark.parametrize("name, master", [
    ("spare_g0_tielo_0", "TIELOx1_ASAP7_75t_R"),
    ("spare_g00_nand2", "NAND2x1_ASAP7_75t_R"),
])
def test_off_pattern_spare_fails(tmp_path, name, master):
    result = run(tmp_path, SPARES + [(name, master)])
    assert result.returncode == 1
    assert "match no rule or more than one" in result.stderr and name in result.stderr


def test_hold_limit_still_fails(tmp_path):
    result = run(tmp_path, SPARES, hold_limit=1)
    assert result.returncode == 1
    assert "hold repair: 2 cells added, at most 1: FAIL" in result.stdout
