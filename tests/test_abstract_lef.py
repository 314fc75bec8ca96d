import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "abstract_lef.py"
SETTINGS = ROOT / "flow" / "settings.tcl"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))

# A 40 x 32 um block. M6 tracks run from y = 0.160 and M7 tracks from x = 0.160,
# 0.064 apart, so every fifth is reserved at 0.160 + 0.320k.
DIE = (40000, 32000)


def design(extra_net=""):
    return f"""VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;
TRACKS Y 160 DO 498 STEP 64 LAYER M6 ;
TRACKS X 160 DO 623 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
- a ( PIN a )
  + ROUTED M6 ( 1000 224 ) ( 9000 224 ) ;
{extra_net}END NETS
END DESIGN
"""


def abstract(obs=None):
    obs = obs if obs is not None else [
        "    LAYER M2 ;",
        "      RECT 0 0 40 32 ;",
        "    LAYER M6 ;",
        "      RECT 0 0 40 32 ;",
        "    LAYER M7 ;",
        "      RECT 0 0 40 32 ;",
        "    LAYER M8 ;",
        "      RECT 1 1 2 30 ;",
    ]
    return "\n".join([
        "VERSION 5.8 ;",
        "MACRO blk",
        "  CLASS BLOCK ;",
        "  SIZE 40 BY 32 ;",
        "  PIN a",
        "    DIRECTION INPUT ;",
        "    PORT",
        "      LAYER M4 ;",
        "        RECT 39.9 10 40 10.02 ;",
        "    END",
        "  END a",
        "  OBS",
    ] + obs + ["  END", "END blk", "END LIBRARY", ""])


def run(tmp_path, lef_text, def_text):
    (tmp_path / "drawn.lef").write_text(lef_text)
    (tmp_path / "final.def").write_text(def_text)
    out = tmp_path / "blk.lef"
    result = subprocess.run([sys.executable, str(SCRIPT), "--top", "blk", "--settings", str(SETTINGS),
                             "--platform", str(PLATFORM), str(tmp_path / "drawn.lef"), str(tmp_path / "final.def"),
                             str(out)], capture_output=True, text=True)
    return result, out


def obstructions(path):
    shapes, layer, inside = [], None, False
    for line in path.read_text().splitlines():
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            break
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and words[0] == "RECT":
            shapes.append((layer, tuple(float(v) for v in words[1:5])))
    return shapes


def test_tracks_and_keepout_open(tmp_path):
    result, out = run(tmp_path, abstract(), design())
    assert result.returncode == 0, result.stderr
    assert "0 block shapes kept in their corridors" in result.stdout
    shapes = obstructions(out)
    m6 = [box for layer, box in shapes if layer == "M6"]
    m7 = [box for layer, box in shapes if layer == "M7"]
    assert len(m6) == 101 and len(m7) == 126
    for box in m6:
        for track in (0.160 + 0.320 * k for k in range(100)):
            assert box[3] <= track - 0.048 + 1e-6 or box[1] >= track + 0.048 - 1e-6
    for layer, box in shapes:
        if layer == "M2":
            assert box[0] >= 24 - 1e-6 or box[1] >= 24 - 1e-6
    assert ("M8", (1.0, 1.0, 2.0, 30.0)) in shapes


def test_shape_in_a_corridor_stays_blocked(tmp_path):
    net = "- b ( PIN b )\n  + ROUTED M6 ( 1000 180 ) ( 5000 180 ) ;\n"
    result, out = run(tmp_path, abstract(), design(net))
    assert result.returncode == 0, result.stderr
    assert "1 block shapes kept in their corridors" in result.stdout
    assert ("M6", (0.984, 0.164, 5.016, 0.196)) in obstructions(out)


@pytest.mark.parametrize("obs, message", [
    (["    LAYER M2 ;", "      POLYGON 0 0 1 0 1 1 ;"], "is not a LAYER or RECT statement"),
    (None, "no OBS section"),
])
def test_bad_abstract_fails(tmp_path, obs, message):
    text = abstract(obs) if obs is not None else abstract().replace("  OBS\n", "").replace("  END\nEND blk", "END blk")
    result, out = run(tmp_path, text, design())
    assert result.returncode == 1
    assert message in result.stderr
    assert not out.exists()


def test_def_without_reserved_tracks_fails(tmp_path):
    result, out = run(tmp_path, abstract(), design().replace("TRACKS X 160 DO 623 STEP 64 LAYER M7 ;\n", ""))
    assert result.returncode == 1
    assert "no X tracks on M7" in result.stderr
