import json
import os
import subprocess
import sys

from make_variables import ROOT

REPORT = os.path.join(ROOT, "scripts", "stage_report.py")
HEADER = "end\tstart\tlaunch_clock\tcapture_clock\tslack\tarrival\tdepth\tlvt\trvt\tslvt\tsmallest_drive\tx1_cells\tcell_delay\twire_delay"


def load(name):
    with open(os.path.join(ROOT, name)) as source:
        return json.load(source)


# DESIGN DESCRIPTIONS
def test_grade_description_differs_only_in_clocks_and_settings():
    product, grade = load("design.json"), load("design_900.json")
    assert {clock["port"]: clock["period_ns"] for clock in grade["clocks"]} == {"clk": 1.111, "hclk": 2.222}
    assert grade["flow"]["config"] == "flow/settings_900.tcl"
    for description in (product, grade):
        description.pop("clocks")
        description["flow"].pop("config")
    assert product == grade


# STAGE REPORT
def ends_table(tmp_path, rows):
    path = tmp_path / "ends.tsv"
    path.write_text("# parasitics placement\n" + HEADER + "\n" + "".join("\t".join(row) + "\n" for row in rows))
    return path


BUTTERFLY = ["u_bfy.z_q[0]$_DFF_P_/D", "u_slots.chain_s6[15]$_DFF_P_/QN", "clk", "clk", "-12.50", "1100.0",
             "20", "10", "6", "4", "1", "8", "900.0", "10.0"]
MULTIPLY = ["g_four.g_lane[1].u_cmul.y_im[17]$_DFF_P_/D", "operand_b_q[3]$_DFF_P_/QN", "clk", "clk", "30.00", "1000.0",
            "16", "4", "12", "0", "1", "3", "800.0", "12.0"]


def test_stage_report_groups_endpoints(tmp_path):
    bare = list(BUTTERFLY)
    bare[12] = "810.0"
    bare[13] = "0.0"
    result = subprocess.run([sys.executable, REPORT, str(ends_table(tmp_path, [BUTTERFLY, MULTIPLY])),
                             "--bare", str(ends_table(tmp_path / "..", [bare]))], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    lines = {line.split(" | ")[0]: line.split(" | ") for line in result.stdout.splitlines() if " | " in line}
    assert lines["butterfly adders, E7 and E8"][1:5] == ["1", "-12.5", "1", "-12"]
    assert lines["butterfly adders, E7 and E8"][8] == "11"
    assert lines["multiply, E5 and E6"][2] == "30.0"


def test_stage_report_fails_on_unread_line(tmp_path):
    broken = list(BUTTERFLY)
    broken[6] = "deep"
    result = subprocess.run([sys.executable, REPORT, str(ends_table(tmp_path, [broken]))], capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.startswith("stage report: FAIL") and "unread line" in result.stdout


def test_stage_report_fails_without_endpoints(tmp_path):
    result = subprocess.run([sys.executable, REPORT, str(ends_table(tmp_path, []))], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no timed endpoint" in result.stdout
