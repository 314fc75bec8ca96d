import math
import subprocess
import sys
from pathlib import Path

import pytest

from make_variables import ROOT

CHECK = Path(ROOT) / "scripts" / "check_targets.py"
FLOPS = 100
INVERTERS = 100
SLVT_INVERTERS = 20


def netlist():
    """A synthesized netlist of plain flops, inverters and one SRAM."""
    lines = ["module small (clk, a, y);", " input clk;", " input a;", " output y;"]
    for i in range(FLOPS):
        lines.append(f" DFFHQNx1_ASAP7_75t_R flop{i} (.CLK(clk), .D(a), .QN(q{i}));")
    for i in range(INVERTERS):
        lines.append(f" INVx1_ASAP7_75t_R inverter{i} (.A(a), .Y(n{i}));")
    lines.append(" fakeram7_256x32 ram (.clk(clk));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


CONSTRAINTS = """\
create_clock -name clk -period 1111.0000 [get_ports {clk}]
create_clock -name hclk -period 2222.0000 [get_ports {hclk}]
set_input_delay 1100.0000 -clock [get_clocks {hclk}] -max -add_delay [get_ports {hresetn}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_max_delay -ignore_clock_latency\\
    -from [get_clocks {clk}]\\
    -to [get_clocks {hclk}] CORE_TO_BUS
set_max_delay -ignore_clock_latency\\
    -from [get_clocks {hclk}]\\
    -to [get_clocks {clk}] 1250.0000
set_max_delay -ignore_clock_latency\\
    -from [get_ports {hresetn}]\\
    -to [get_clocks {clk}] 1250.0000
set_max_delay -ignore_clock_latency\\
    -from [get_ports {rst_n}]\\
    -to [get_clocks {clk}] 1250.0000
"""


def constraints(tmp_path, mutation=None):
    """The 900 MHz grade's crossing bounds as the timer writes them, or the 800 MHz bound of 1.25 ns."""
    path = tmp_path / "constraints.sdc"
    text = CONSTRAINTS.replace("CORE_TO_BUS", "1250.0000" if mutation == "crossing" else "1111.0000")
    if mutation == "no_crossing":
        text = text.replace("-to [get_clocks {hclk}]", "-to [get_clocks {clk}]")
    if mutation == "reset_to_all":
        text = text.replace("-from [get_ports {rst_n}]\\\n    -to [get_clocks {clk}]", "-from [get_ports {rst_n}]")
    path.write_text(text)
    return path


def report(mutation=None, constraints_path=None):
    """A database report that meets every target, with one fault if mutation names it."""
    start_area = FLOPS * 1.35 * 0.27 + INVERTERS * 0.162 * 0.27 + 8.36 * 42.0
    side = math.sqrt(start_area / 0.44)
    height = side * 0.8
    width = height * (1.3 if mutation == "aspect" else 1.25)
    slvt = 100 if mutation == "slvt" else SLVT_INVERTERS
    lines = []
    if mutation == "polygon":
        lines.append(f"die_polygon 0 0 {width} 0 {width} {height / 2} {width / 2} {height / 2} {width / 2} {height} 0 {height} 0 0")
    else:
        lines.append(f"die_polygon 0 0 {width} 0 {width} {height} 0 {height} 0 0")
    lines.append(f"die 0 0 {width} {height}")
    lines.append(f"core 0 0 {side} {side}")
    lines.append("site 0.054 0.27")
    lines.append(f"master SDFHx1_ASAP7_75t_R CORE 1.35 0.27 4 {FLOPS}")
    lines.append("master DFFHQNx1_ASAP7_75t_R CORE 1.08 0.27 2 0")
    lines.append(f"master INVx1_ASAP7_75t_R CORE 0.162 0.27 1 {INVERTERS - slvt}")
    lines.append(f"master INVx1_ASAP7_75t_SL CORE 0.162 0.27 1 {slvt}")
    lines.append("master AOI22x1_ASAP7_75t_R CORE 0.324 0.27 4 10")
    lines.append("master AOI21x1_ASAP7_75t_R CORE 0.27 0.27 3 100")
    lines.append("master TAPCELL_ASAP7_75t_R CORE_WELLTAP 0.108 0.27 0 30")
    lines.append("master fakeram7_256x32 BLOCK 8.36 42.0 42 1")
    lines.append("clock_port_loads 12 12" if mutation == "no_tree" else "clock_port_loads 1 0")
    lines.append("parasitics placement_estimate")
    lines.append("time_unit 1e-12")
    if mutation != "no_constraints":
        lines.append(f"constraints {constraints_path}")
    arrivals = [200.0, 230.0, 290.0 if mutation == "skew" else 250.0, 360.0 if mutation == "insertion" else 240.0]
    for i, value in enumerate(arrivals):
        lines.append(f"sink flop{i}/CLK {value}")
    if mutation == "unread":
        lines.append("sink flop9/CLK INF?")
    if mutation != "truncated":
        lines.append("end")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text, with_netlist=True):
    path = tmp_path / "database.txt"
    path.write_text(text)
    command = [sys.executable, str(CHECK), "--report", str(path), "--top", "small", "--table", str(tmp_path / "table.txt")]
    if with_netlist:
        (tmp_path / "small.v").write_text(netlist())
        command += ["--netlist", str(tmp_path / "small.v")]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def row(output, target):
    for line in output.splitlines():
        if line.startswith(target):
            return line
    raise AssertionError(f"no row {target} in:\n{output}")


def test_targets_pass(tmp_path):
    result = run_check(tmp_path, report(constraints_path=constraints(tmp_path)))
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "targets: PASS"
    assert "6.5 % (20 of 310)" in row(result.stdout, "SLVT share")
    assert "50.0 ps (200.0 to 250.0)" in row(result.stdout, "clock skew on clk")
    assert "44.0 %" in row(result.stdout, "starting utilization")
    # flops and the four-input AOI22 are padded, the three-input AOI21 is not
    assert "padding 3 um2" in row(result.stdout, "utilization of the database")
    assert "1 bounds, longest 1111.0 ps" in row(result.stdout, "clk-to-hclk delay bounds")
    assert (tmp_path / "table.txt").read_text().splitlines()[-1] == "targets: PASS"


@pytest.mark.parametrize("mutation, target, symptom", [
    ("slvt", "SLVT share", "32.3 %"),
    ("no_tree", "clock skew on clk", "no clock tree yet"),
    ("no_tree", "insertion delay on clk", "no clock tree yet"),
    ("skew", "clock skew on clk", "90.0 ps"),
    ("insertion", "insertion delay on clk", "360.0 ps"),
    ("aspect", "outline aspect ratio", "1.3000"),
    ("polygon", "outline shape", "polygon of 6 corners"),
    ("crossing", "clk-to-hclk delay bounds", "longest 1250.0 ps"),
    ("no_crossing", "clk-to-hclk delay bounds", "no bound from clk to hclk"),
    ("reset_to_all", "clk-to-hclk delay bounds", "longest 1250.0 ps"),
])
def test_missed_target_fails(tmp_path, mutation, target, symptom):
    result = run_check(tmp_path, report(mutation, constraints(tmp_path, mutation)))
    assert result.returncode == 1, result.stdout
    line = row(result.stdout, target)
    assert "FAIL" in line and symptom in line
    assert result.stdout.splitlines()[-1].startswith("targets: FAIL")


def test_starting_utilization_fails_without_netlist(tmp_path):
    result = run_check(tmp_path, report(constraints_path=constraints(tmp_path)), with_netlist=False)
    assert result.returncode == 1
    assert "FAIL" in row(result.stdout, "starting utilization")


@pytest.mark.parametrize("mutation, symptom", [
    ("truncated", "stops before its end line"),
    ("no_constraints", "has no constraints line"),
    ("unread", "unread line"),
])
def test_unread_report_fails(tmp_path, mutation, symptom):
    result = run_check(tmp_path, report(mutation, constraints(tmp_path)))
    assert result.returncode == 1
    assert result.stdout.startswith("targets: FAIL") and symptom in result.stdout


def test_missing_database_fails(tmp_path):
    command = [sys.executable, str(CHECK), "--database", str(tmp_path / "none.odb"), "--report", str(tmp_path / "r.txt"),
               "--pnr", "true", "--liberty", str(tmp_path / "none.lib")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "targets: FAIL" in result.stdout and "is missing" in result.stdout
