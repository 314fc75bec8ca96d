import math
import subprocess
import sys
from pathlib import Path

import pytest

from make_variables import ROOT

CHECK = Path(ROOT) / "scripts" / "check_targets.py"
FLOPS = 3000
INVERTERS = 3200
SLVT_INVERTERS = 400
AOI22_CELLS = 10
AOI21_CELLS = 100

# Test masters: name, type, width, inputs
MASTERS = {
    "SDFHx1_ASAP7_75t_R": ("CORE", 1.35, 4),
    "DFFHQNx1_ASAP7_75t_R": ("CORE", 1.08, 2),
    "INVx1_ASAP7_75t_R": ("CORE", 0.162, 1),
    "INVx1_ASAP7_75t_SL": ("CORE", 0.162, 1),
    "INVx2_ASAP7_75t_R": ("CORE", 0.216, 1),
    "BUFx2_ASAP7_75t_R": ("CORE", 0.27, 1),
    "BUFx4_ASAP7_75t_R": ("CORE", 0.378, 1),
    "NAND2x1_ASAP7_75t_R": ("CORE", 0.324, 2),
    "NOR2x1_ASAP7_75t_R": ("CORE", 0.324, 2),
    "AOI22x1_ASAP7_75t_R": ("CORE", 0.54, 4),
    "OAI22x1_ASAP7_75t_R": ("CORE", 0.54, 4),
    "AOI21x1_ASAP7_75t_R": ("CORE", 0.27, 3),
    "XOR2x1_ASAP7_75t_R": ("CORE", 0.648, 2),
    "TIEHIx1_ASAP7_75t_R": ("CORE_TIEHIGH", 0.162, 0),
    "TIELOx1_ASAP7_75t_R": ("CORE_TIELOW", 0.162, 0),
    "TAPCELL_ASAP7_75t_R": ("CORE_WELLTAP", 0.108, 0),
}

# SPARE GROUPS
# Kind: master and signal inputs. Three by three groups stand over the core, and
# the north row, beside the bus port, also holds an hclk flop.
SPARES = {
    "inv1": ("INVx1_ASAP7_75t_R", ["A"]),
    "inv2": ("INVx2_ASAP7_75t_R", ["A"]),
    "buf2": ("BUFx2_ASAP7_75t_R", ["A"]),
    "buf4": ("BUFx4_ASAP7_75t_R", ["A"]),
    "nand2": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
    "nor2": ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "aoi22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "oai22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "xor2": ("XOR2x1_ASAP7_75t_R", ["A", "B"]),
    "flop": ("SDFHx1_ASAP7_75t_R", []),
    "hflop": ("SDFHx1_ASAP7_75t_R", []),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", []),
    "tielo": ("TIELOx1_ASAP7_75t_R", []),
}
COMMON_KINDS = [kind for kind in SPARES if kind != "hflop"]
CORNER_GROUP = 0
INTERIOR_GROUP = 4
BUS_GROUPS = (6, 7, 8)
ECO_GROUP = 2


def spare_group(number, side, mutation):
    """Spare and spare_pin lines of one group, with the masters that it places."""
    kinds = list(COMMON_KINDS) + (["hflop"] if number in BUS_GROUPS else [])
    if mutation == "kind_gone" or (mutation == "missing_kind" and number == 5):
        kinds.remove("xor2")
    if mutation == "share":
        kinds += ["flop"] * 5
    if mutation == "wrong_master" and number == 3:
        kinds.remove("inv2")
    group = f"g{number:02d}" if mutation != "misnamed" or number != 8 else f"g{number}"
    count = {}
    instances = []
    for kind in kinds:
        instances.append((f"spare_{group}_{kind}_{count.get(kind, 0)}", kind))
        count[kind] = count.get(kind, 0) + 1
    if mutation == "wrong_master" and number == 3:
        instances.append((f"spare_{group}_inv2_0", "inv1"))
    eco = mutation == "eco_used" and number == ECO_GROUP

    # Pins: inputs and flop D on the group's TIELO, outputs open
    tie_net = f"spare_{group}_low"
    ties = [(f"spare_{group}_tielo_0", "L", "OUTPUT")]
    pins = {name: [] for name, _ in instances}
    for name, kind in instances:
        for pin in SPARES[kind][1]:
            if eco and name.endswith("_aoi22_0") and pin == "A1":
                pins[name].append(f"{pin} INPUT eco2_n3 0 1")
            else:
                ties.append((name, pin, "INPUT"))
        if kind in ("flop", "hflop"):
            if eco and kind == "flop":
                pins[name].append("D INPUT eco2_n4 0 1")
            else:
                ties.append((name, "D", "INPUT"))
            clock = "hclk_leaf_0" if kind == "hflop" else "clk_leaf_0"
            pins[name] += [f"CLK INPUT {clock} 0 12", "SE INPUT scan_enable_buffer_2_0 0 20",
                           f"SI INPUT {name}_si 0 1", f"QN OUTPUT {name}_qn 0 1"]
        elif kind == "tiehi":
            pins[name].append("H OUTPUT eco2_n5 0 1" if eco else "H OUTPUT - 0 0")
        elif kind != "tielo":
            pins[name].append("Y OUTPUT eco2_n1 0 1" if eco and kind == "nand2" else "Y OUTPUT - 0 0")
    for instance, pin, direction in ties:
        others = [other for other in ties if other[:2] != (instance, pin)]
        tied = 0 if direction == "OUTPUT" else 1
        pins[instance].append(f"{pin} {direction} {tie_net} {tied} {len(others)} {' '.join(other[0] for other in others)}".rstrip())

    # Places: the group's spares in one row about its centre
    column, row = number % 3, number // 3
    x, y = (2 * column + 1) * side / 6, (2 * row + 1) * side / 6
    lines, masters = [], {}
    for index, (name, kind) in enumerate(instances):
        master = SPARES[kind][0]
        masters[master] = masters.get(master, 0) + 1
        lines.append(f"spare {name} {master} {x + 0.5 * (index - len(instances) / 2):.4f} {y:.4f}")
        lines += [f"spare_pin {name} {pin}" for pin in pins[name]]
    return lines, masters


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
    slvt = INVERTERS if mutation == "slvt" else SLVT_INVERTERS
    lines = []
    if mutation == "polygon":
        lines.append(f"die_polygon 0 0 {width} 0 {width} {height / 2} {width / 2} {height / 2} {width / 2} {height} 0 {height} 0 0")
    else:
        lines.append(f"die_polygon 0 0 {width} 0 {width} {height} 0 {height} 0 0")
    lines.append(f"die 0 0 {width} {height}")
    lines.append(f"core 0 0 {side} {side}")
    lines.append("site 0.054 0.27")

    # Functional cells spread evenly over the core
    functional = [("SDFHx1_ASAP7_75t_R", f"flop{i}") for i in range(FLOPS)]
    functional += [("INVx1_ASAP7_75t_R", f"inverter{i}") for i in range(INVERTERS - slvt)]
    functional += [("INVx1_ASAP7_75t_SL", f"inverter{i}") for i in range(INVERTERS - slvt, INVERTERS)]
    functional += [("AOI22x1_ASAP7_75t_R", f"aoi22_{i}") for i in range(AOI22_CELLS)]
    functional += [("AOI21x1_ASAP7_75t_R", f"aoi21_{i}") for i in range(AOI21_CELLS)]
    columns = 80
    rows = math.ceil(len(functional) / columns)
    cells = []
    counts = {"TAPCELL_ASAP7_75t_R": 30}
    for index, (master, name) in enumerate(functional):
        if mutation == "unplaced" and index == 0:
            counts[master] = counts.get(master, 0) + 1
            continue
        x, y = (index % columns + 0.5) * side / columns, (index // columns + 0.5) * side / rows
        cells.append(f"cell {name} {master} {x:.4f} {y:.4f}")
        counts[master] = counts.get(master, 0) + 1

    spares = []
    for number in range(9):
        if mutation == "no_spares" or (mutation == "corner_group" and number == CORNER_GROUP) or \
                (mutation == "interior_group" and number == INTERIOR_GROUP):
            continue
        group_lines, group_masters = spare_group(number, side, mutation)
        spares += group_lines
        for master, count in group_masters.items():
            counts[master] = counts.get(master, 0) + count

    for master, (kind, width_um, inputs) in MASTERS.items():
        lines.append(f"master {master} {kind} {width_um} 0.27 {inputs} {counts.get(master, 0)}")
    lines.append("master fakeram7_256x32 BLOCK 8.36 42.0 42 1")
    lines += cells + spares
    if mutation == "unknown_master":
        lines.append("cell stray FOOx1_ASAP7_75t_R 1.0 1.0")
    lines.append("clock_port_loads 12 12" if mutation == "no_tree" else "clock_port_loads 1 0")
    lines.append("parasitics placement_estimate")
    lines.append("time_unit 1e-12")
    if mutation != "no_constraints":
        lines.append(f"constraints {constraints_path}")
    arrivals = [200.0, 230.0, 290.0 if mutation == "skew" else 250.0, 360.0 if mutation == "insertion" else 240.0]
    for i, value in enumerate(arrivals):
        lines.append(f"sink flop{i}/CLK {value}")
    for line in spares:
        words = line.split()
        if words[0] != "spare":
            continue
        if ("_flop_" in words[1] and not (mutation == "flop_clock" and words[1] == "spare_g01_flop_0")) or \
                (mutation == "hflop_clock" and words[1] == "spare_g07_hflop_0"):
            lines.append(f"sink {words[1]}/CLK 240.0")
    if mutation == "unread":
        lines.append("sink flop9/CLK INF?")
    if mutation != "truncated":
        lines.append("end")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text, with_netlist=True, eco=False):
    path = tmp_path / "database.txt"
    path.write_text(text)
    command = [sys.executable, str(CHECK), "--report", str(path), "--top", "small", "--table", str(tmp_path / "table.txt")]
    if eco:
        command.append("--eco")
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
    assert "6.2 % (400 of 6421)" in row(result.stdout, "SLVT share")
    assert "50.0 ps (200.0 to 250.0)" in row(result.stdout, "clock skew on clk")
    assert "44.0 %" in row(result.stdout, "starting utilization")
    # flops, the four-input AOI22 and OAI22 and the XOR2 are padded, the three-input AOI21 is not
    assert "padding 89 um2" in row(result.stdout, "utilization of the database")
    assert "1 bounds, longest 1111.0 ps" in row(result.stdout, "clk-to-hclk delay bounds")
    assert (tmp_path / "table.txt").read_text().splitlines()[-1] == "targets: PASS"


def test_spares_pass(tmp_path):
    result = run_check(tmp_path, report(constraints_path=constraints(tmp_path)))
    assert result.returncode == 0, result.stdout
    assert "111 in 9 groups" in row(result.stdout, "spare cells ")
    for kind in COMMON_KINDS:
        assert "PASS" in row(result.stdout, f"spare {kind} count")
        line = row(result.stdout, f"spare {kind} reach")
        assert "PASS" in line and "9 spares, 6310 cells" in line
    assert "PASS" in row(result.stdout, "spare hflop count")
    # 9 groups of 5.076 um of cells and 3 hclk flops, over the 1,242 um2 of functional cells
    assert "1.08 % (13.4 of 1242 um2)" in row(result.stdout, "spare area share")
    # cells at the east edge between groups are the farthest, 12.6 + 9.9 um from the nearest inv1
    assert "22.50 um at flop2159" in row(result.stdout, "spare inv1 reach")


@pytest.mark.parametrize("mutation, target, symptom", [
    ("slvt", "SLVT share", "49.8 % (3200 of 6421)"),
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


# Removing the corner group leaves the core's corner 36 um or more from every kind,
# while the neighbours of the middle group still reach all of its cells.
@pytest.mark.parametrize("mutation, target, symptom", [
    ("corner_group", "spare inv1 reach", "36.25 um at flop0"),
    ("corner_group", "spare tielo reach", "41.75 um at flop0"),
    ("share", "spare area share", "2.40 %"),
    ("missing_kind", "spare xor2 count", "none in g05"),
    ("kind_gone", "spare xor2 count", "none"),
    ("kind_gone", "spare xor2 reach", "no free xor2 spare"),
    ("wrong_master", "spare inv2 count", "spare_g03_inv2_0 not INVx2_ASAP7_75t_R"),
    ("flop_clock", "spare flop count", "spare_g01_flop_0 not on clk"),
    ("hflop_clock", "spare hflop count", "spare_g07_hflop_0 on clk"),
    ("misnamed", "spare cells ", "not spare_g<NN>_<kind>_<i>: spare_g8_aoi22_0"),
    ("no_spares", "spare cells ", "no spare_* cells"),
    ("no_spares", "spare hflop count", "none"),
    ("no_spares", "spare area share", "no spare_* cells"),
    ("no_spares", "spare nand2 reach", "no free nand2 spare"),
    ("eco_used", "spare nand2 count", "spare_g02_nand2_0 not free"),
    ("eco_used", "spare aoi22 count", "spare_g02_aoi22_0 not free"),
    ("eco_used", "spare flop count", "spare_g02_flop_0 not free"),
    ("eco_used", "spare tiehi count", "spare_g02_tiehi_0 not free"),
    ("eco_used", "spare tielo count", "spare_g02_tielo_0 not free"),
    ("eco_used", "spare nand2 reach", "40.25 um at flop79"),
])
def test_spare_fault_fails(tmp_path, mutation, target, symptom):
    result = run_check(tmp_path, report(mutation, constraints(tmp_path)))
    assert result.returncode == 1, result.stdout
    line = row(result.stdout, target)
    assert "FAIL" in line and symptom in line


def test_interior_group_removed_still_reaches(tmp_path):
    result = run_check(tmp_path, report("interior_group", constraints(tmp_path)))
    assert result.returncode == 0, result.stdout
    assert "99 in 8 groups" in row(result.stdout, "spare cells ")
    for kind in COMMON_KINDS:
        line = row(result.stdout, f"spare {kind} reach")
        assert "PASS" in line and "8 spares" in line


def test_eco_counts_used_spares(tmp_path):
    result = run_check(tmp_path, report("eco_used", constraints(tmp_path)), eco=True)
    assert result.returncode == 0, result.stdout
    # an output with a load, an input off its tie, an untied D, a tie with a cell that is
    # not a spare, and the TIELO that still holds the used AOI22's other inputs
    for kind in ("nand2", "aoi22", "flop", "tiehi", "tielo"):
        assert "9, 1 used, 8 free" in row(result.stdout, f"spare {kind} count")
    for kind in ("inv1", "nor2", "xor2"):
        assert "9, 0 used, 9 free" in row(result.stdout, f"spare {kind} count")
    assert "3, 0 used, 3 free" in row(result.stdout, "spare hflop count")
    assert "PASS" in row(result.stdout, "spare area share")
    assert "not held on an ECO" in row(result.stdout, "spare reach")


def test_eco_does_not_hold_reach(tmp_path):
    result = run_check(tmp_path, report("corner_group", constraints(tmp_path)), eco=True)
    assert result.returncode == 0, result.stdout
    assert not any(line.startswith("spare") and "reach" in line and "FAIL" in line for line in result.stdout.splitlines())


def test_eco_still_fails_share_and_kinds(tmp_path):
    for mutation, target in (("share", "spare area share"), ("missing_kind", "spare xor2 count"), ("no_spares", "spare cells ")):
        result = run_check(tmp_path, report(mutation, constraints(tmp_path)), eco=True)
        assert result.returncode == 1, result.stdout
        assert "FAIL" in row(result.stdout, target)


def test_starting_utilization_fails_without_netlist(tmp_path):
    result = run_check(tmp_path, report(constraints_path=constraints(tmp_path)), with_netlist=False)
    assert result.returncode == 1
    assert "FAIL" in row(result.stdout, "starting utilization")


@pytest.mark.parametrize("mutation, symptom", [
    ("truncated", "stops before its end line"),
    ("no_constraints", "has no constraints line"),
    ("unread", "unread line"),
    ("unplaced", "counts 3012 cells of SDFHx1_ASAP7_75t_R and places 3011"),
    ("unknown_master", "places cells of FOOx1_ASAP7_75t_R, which it lists no master for"),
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
