import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
REPORT = ROOT / "scripts" / "rule_report.py"
SETTINGS = ROOT / "flow" / "settings.tcl"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))

sys.path.insert(0, str(ROOT / "scripts"))
import rule_report  # noqa: E402

UNITS = 1000
SITE = 54
ROW_Y = 1080
ROW_SITES = 200
TRACK_PITCH = 80  # M6 and M7; every fifth track, from 0, is reserved
BUFFER = "BUFx4_ASAP7_75t_L"
FLOP = "SDFHx1_ASAP7_75t_R"
GATE = "ICGx1_ASAP7_75t_R"
FILLER = "FILLERxp5_ASAP7_75t_R"


def width(master):
    _, _, macros = rule_report.read_lef(rule_report.default_lefs(str(PLATFORM)))
    return int(round(macros[master]["size"][0] * UNITS))


def layout(mutation=None):
    """A small routed DEF that keeps the three rules, with one fault if mutation names it."""
    buffer_w, flop_w, gate_w = width(BUFFER), width(FLOP), width(GATE)
    x_root = 20 * SITE
    x_gate = x_root + buffer_w + 10 * SITE
    x_leaf = x_gate + gate_w + 10 * SITE
    x_flop0 = x_leaf + buffer_w + 10 * SITE
    x_flop1 = x_flop0 + flop_w + (0 if mutation == "abutted" else 2 * SITE)
    components = [
        ("root", BUFFER, x_root),
        ("gate", GATE, x_gate),
        ("leaf", BUFFER, x_leaf),
        ("flop0", FLOP, x_flop0),
        ("flop1", FLOP, x_flop1),
        ("fill0", FILLER, x_flop0 - SITE),
        ("hflop", FLOP, x_flop1 + flop_w + 20 * SITE),
    ]
    if mutation == "row_end":
        components.append(("flop2", FLOP, 0))

    y_trunk = 17 * TRACK_PITCH  # 1.36 um, not a reserved track
    y_leaf = 16 * TRACK_PITCH if mutation != "reserved" else 15 * TRACK_PITCH
    x_m7 = 3 * TRACK_PITCH

    def stack(x, y):
        return f"NEW M6 ( {x} {y} ) VIA56"

    clk_route = [f"M6 ( {x_m7} {y_trunk} ) ( {x_root + 100} * )", stack(x_root + 100, y_trunk),
                 f"NEW M7 ( {x_m7} 2000 ) ( * {y_trunk} )", f"NEW M7 ( {x_m7} {y_trunk} ) VIA67"]
    trunk_route = [f"M6 ( {x_root + 300} {y_trunk} ) ( {x_gate + 100} * )",
                   stack(x_root + 300, y_trunk), stack(x_gate + 100, y_trunk)]
    if mutation == "trunk_below":
        trunk_route.append(f"NEW M4 ( {x_root + 300} 1200 ) ( {x_gate + 100} * )")
    gated_route = [f"M6 ( {x_gate + 300} {y_trunk} ) ( {x_leaf + 100} * )",
                   stack(x_gate + 300, y_trunk), stack(x_leaf + 100, y_trunk)]
    leaf_route = [f"M6 ( {x_leaf + 300} {y_leaf} ) ( {x_flop1 + 100} * )",
                  stack(x_leaf + 300, y_leaf), stack(x_flop0 + 100, y_leaf), stack(x_flop1 + 100, y_leaf)]
    nets = [
        ("clk", "( PIN clk ) ( root A )", clk_route),
        ("clk_trunk", "( root Y ) ( gate CLK )", trunk_route),
        ("clk_gated", "( gate GCLK ) ( leaf A )", gated_route),
        ("clk_leaf", "( leaf Y ) ( flop0 CLK ) ( flop1 CLK )", leaf_route),
        ("hclk", "( PIN hclk ) ( hflop CLK )", []),
    ]
    if mutation == "unrouted":
        nets[1] = ("clk_trunk", "( root Y ) ( gate CLK )", [])

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 12000 4000 ) ;",
             f"ROW ROW_0 asap7sc7p5t 0 {ROW_Y} N DO {ROW_SITES} BY 1 STEP {SITE} 0 ;"]
    if mutation != "no_tracks":
        lines.append(f"TRACKS Y 0 DO 50 STEP {TRACK_PITCH} LAYER M6 ;")
    lines.append(f"TRACKS X 0 DO 150 STEP {TRACK_PITCH} LAYER M7 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x in components:
        lines.append(f"- {name} {master} + PLACED ( {x} {ROW_Y} ) N ;")
    lines.append("END COMPONENTS")
    pins = [("clk", f"+ LAYER M7 ( -16 -20 ) ( 16 20 ) + PLACED ( {x_m7} 2000 ) N")]
    if mutation != "no_clock_port":
        pins.append(("hclk", "+ LAYER M7 ( -16 -20 ) ( 16 20 ) + PLACED ( 8000 4000 ) S"))
    lines.append(f"PINS {len(pins)} ;")
    for name, shape in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION INPUT + USE CLOCK {shape} ;")
    lines.append("END PINS")
    if mutation != "no_nets":
        kept = [net for net in nets if not (mutation == "no_clock_port" and net[0] == "hclk")]
        if mutation == "no_clock_port":
            kept.append(("hclk", "( hflop CLK )", []))
        lines.append(f"NETS {len(kept)} ;")
        for name, connections, route in kept:
            text = f"- {name} {connections} + USE CLOCK"
            if route:
                text += "\n  + ROUTED " + "\n    ".join(route)
            lines.append(text + " ;")
        lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run(tmp_path, mutation=None):
    path = tmp_path / "small.def"
    path.write_text(layout(mutation))
    result = subprocess.run([sys.executable, str(REPORT), str(path), "--settings", str(SETTINGS),
                             "--platform", str(PLATFORM)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def count(output, title):
    for line in output.splitlines():
        if line.startswith(title + ":"):
            return int(line.split(":")[1])
    raise AssertionError(f"no line '{title}' in:\n{output}")


def test_clean_layout_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "clock trunk nets 3, leaf nets 2" in output
    assert count(output, "clock trunk segments below M6") == 0
    assert count(output, "listed cells without a free site on each side") == 0
    assert count(output, "block wires and vias in reserved M6/M7 tracks") == 0


@pytest.mark.parametrize("mutation, title", [
    ("trunk_below", "clock trunk segments below M6"),
    ("unrouted", "unrouted clock trunk nets"),
    ("abutted", "listed cells without a free site on each side"),
    ("row_end", "listed cells without a free site on each side"),
    ("reserved", "block wires and vias in reserved M6/M7 tracks"),
])
def test_each_fault_fails(tmp_path, mutation, title):
    code, output = run(tmp_path, mutation)
    assert code == 1, output
    assert count(output, title) > 0, output


@pytest.mark.parametrize("mutation", ["no_tracks", "no_nets", "no_clock_port"])
def test_unreadable_layout_fails(tmp_path, mutation):
    code, output = run(tmp_path, mutation)
    assert code == 2, output
    assert "cannot check" in output
