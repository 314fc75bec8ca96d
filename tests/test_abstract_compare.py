import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "abstract_compare.py"

LEF = """VERSION 5.8 ;
MACRO vdsp_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 198.08 BY 158.4 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 99.0 158.0 99.024 158.4 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 24 24 ;
    LAYER M3 ;
      RECT 30 30 40 40 ;
  END
END vdsp_cluster
END LIBRARY
"""


def run(tmp_path, new_text):
    old = tmp_path / "old.lef"
    new = tmp_path / "new.lef"
    old.write_text(LEF)
    new.write_text(new_text)
    return subprocess.run([sys.executable, str(SCRIPT), str(old), str(new)], capture_output=True, text=True)


def test_same_abstract_passes(tmp_path):
    result = run(tmp_path, LEF.replace("RECT 30 30 40 40", "RECT 31 30 40 40"))
    assert result.returncode == 0, result.stdout
    assert "differing elsewhere: M3" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run(tmp_path, LEF.replace("RECT 99.0 158.0 99.024 158.4", "RECT 99.032 158.0 99.056 158.4"))
    assert result.returncode == 1
    assert "pin clk differs" in result.stdout


def test_keepout_obstruction_fails(tmp_path):
    result = run(tmp_path, LEF.replace("RECT 0 0 24 24", "RECT 0 0 20 24"))
    assert result.returncode == 1
    assert "obstructions on M1 differ" in result.stdout


def test_outline_fails(tmp_path):
    result = run(tmp_path, LEF.replace("SIZE 198.08 BY 158.4", "SIZE 198.4 BY 158.4"))
    assert result.returncode == 1
    assert "SIZE" in result.stdout
