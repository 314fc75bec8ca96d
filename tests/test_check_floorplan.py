import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings.tcl"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))

UNITS = 1000
ROW = 0.27
SRAM = (8.36, 42.0)
CHAINS = 8
CHAIN_LENGTH = 4
FLOP = "SDFHx1_ASAP7_75t_R"


def um(value):
    return int(round(value * UNITS))


def layout(mutation=None):
    """A small placed DEF that meets the settings, with one fault if mutation names it."""
    die_w, die_h = (125.0, 100.0) if mutation == "outline_grid" else (124.8, 99.84)
    margin = 2.16
    keepout = 24.0
    scale = 1.2 if mutation == "outline" else 1.0
    die_w, die_h = die_w * scale, die_h * scale
    components, pins, nets, blockages, rows, flops = [], [], [], [], [], []

    # rows, cut back east of the keep-out
    y = margin
    while y + ROW <= die_h - margin + 1e-6:
        x = keepout if y < keepout else margin
        if mutation == "row_in_keepout" and y < keepout:
            x = margin
        sites = int((die_w - margin - x) / 0.054)
        rows.append(f"ROW ROW_{len(rows)} asap7sc7p5t {um(x)} {um(y)} {'N' if len(rows) % 2 == 0 else 'FS'} DO {sites} BY 1 STEP 54 0 ;")
        y += ROW

    # macros
    for bank in range(8):
        orient = "FN" if bank % 2 == 0 else "N"
        if mutation == "orientation" and bank == 3:
            orient = "FN"
        components.append((f"g_bank\\[{bank}\\].u_bank.u_sram.u_ram", "fakeram7_256x32", 27.0 + bank * 9.0, margin, orient, "FIXED"))
    for bank in range(3):
        components.append((f"u_twiddle.g_bank\\[{bank}\\].u_ram.u_ram", "fakeram7_256x32", 40.0 + bank * 18.0, 50.0, "N", "FIXED"))

    # scan chains, with a buffer before each scan_out
    for k in range(CHAINS):
        previous = f"scan_in[{k}]"
        nets.append([previous, ("PIN", previous)])
        length = CHAIN_LENGTH + (2 if mutation == "unbalanced" and k == 0 else 0)
        for index in range(length):
            name = f"u_unit_{k}.q_reg_{index}"
            if mutation == "sync_tail" and k == 2 and index == length - 1:
                name = f"u_unit_{k}.u_sync.u_first"
            components.append((name, FLOP, 10.0 + index * 10.0, 30.0 + k * 7.0, "N", "PLACED"))
            nets[-1].append((name, "SI"))
            flops.append(name)
            nets.append([f"{name}_qn", (name, "QN")])
            # a repair's inverter pair on one link of chain 1, or a lone inverter;
            # the clock inverter CKINVDCx16 is an inverter to the chain walk too
            if k == 1 and index == 1:
                pair = ["a"] if mutation in ("chain_inverter", "chain_clock_inverter") else ["a", "b"]
                kind = "CKINVDCx16_ASAP7_75t_L" if mutation in ("clock_inverter_pair", "chain_clock_inverter") else "INVx1_ASAP7_75t_R"
                for tag in pair:
                    inverter = f"u_unit_{k}.rebuffer_{tag}"
                    components.append((inverter, kind, 15.0 + index * 10.0, 30.0 + k * 7.0, "N", "PLACED"))
                    nets[-1].append((inverter, "A"))
                    nets.append([f"{inverter}_y", (inverter, "Y")])
        buffer = f"scan_out_buffer_{k}"
        components.append((buffer, "BUFx2_ASAP7_75t_R", 110.0, 30.0 + k * 7.0, "N", "PLACED"))
        nets[-1].append((buffer, "A"))
        nets.append([f"scan_out[{k}]", (buffer, "Y"), ("PIN", f"scan_out[{k}]")])

    # scan-enable tree: two buffers of 16 flops each, or one of all 32
    groups = [flops] if mutation == "scan_enable_fanout" else [flops[:len(flops) // 2], flops[len(flops) // 2:]]
    root = ["scan_en", ("PIN", "scan_en")]
    for index, group in enumerate(groups):
        buffer = f"scan_enable_buffer_0_{index}"
        components.append((buffer, "BUFx4f_ASAP7_75t_R", 60.0, 20.0 + index * 30.0, "N", "PLACED"))
        root.append((buffer, "A"))
        nets.append([f"scan_enable_0_{index}", (buffer, "Y")] + [(flop, "SE") for flop in group])
    nets.append(root)

    # standard cells that bring the floorplan to the target utilization
    filler_area = 0.44 * (die_w - 2 * margin) * (die_h - 2 * margin) / scale ** 2 - 11 * SRAM[0] * SRAM[1]
    count = int(filler_area / (0.486 * ROW))
    for index in range(count):
        x = margin + 30.0 + (index * 0.54) % 90.0
        y = margin + 45.0 + ROW * int(index * 0.54 / 90.0)
        components.append((f"u_logic.g{index}", "XOR2xp5_ASAP7_75t_R", x, y, "N", "PLACED"))
    if mutation == "cell_in_keepout":
        components.append(("u_logic.stray", "INVx1_ASAP7_75t_R", 5.0, 5.0, "N", "PLACED"))

    # pins
    def pin(name, side, offset, layer):
        x, y = {"north": (offset, die_h), "west": (0.0, offset), "east": (die_w, offset), "south": (offset, 0.0)}[side]
        pins.append((name, layer, x, y))

    pin("clk", "north", die_w / 2, "M5")
    pin("hclk", "north", die_w / 2 + 5, "M5")
    pin("rst_n", "north", 30.0, "M5")
    pin("scan_en", "north", 40.0, "M5")
    pin("bundle_valid", "south" if mutation == "pin_side" else "north", 50.0, "M5")
    pin("s_axis_tvalid", "west", 60.0, "M8" if mutation == "pin_layer" else "M4")
    pin("m_axis_tvalid", "east", 60.0, "M4")
    for k in range(CHAINS):
        pin(f"scan_in[{k}]", "west", 30.0 + k * 7.0, "M4")
        pin(f"scan_out[{k}]", "east", 50.0 + k * 5.0, "M4")

    # blockages: keep-out and reserved tracks
    blockages.append("- PLACEMENT RECT ( 0 0 ) ( %d %d ) ;" % (um(keepout), um(keepout)))
    for layer in ("M1", "M2", "M3", "M4"):
        if mutation == "keepout_layer" and layer == "M3":
            continue
        blockages.append("- LAYER %s RECT ( 0 0 ) ( %d %d ) ;" % (layer, um(keepout), um(keepout)))
    first = 0.016 if mutation == "track_offset" else 0.16
    position = first
    while position < die_h:
        blockages.append("- LAYER M6 RECT ( 0 %d ) ( %d %d ) ;" % (um(position - 0.016), um(die_w), um(position + 0.016)))
        position += 0.32
    position = first
    while position < die_w:
        blockages.append("- LAYER M7 RECT ( %d 0 ) ( %d %d ) ;" % (um(position - 0.016), um(position + 0.016), um(die_h)))
        position += 0.32

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN vdsp_cluster ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(die_w)} {um(die_h)} ) ;"]
    lines += rows
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -20 -20 ) ( 20 20 ) + FIXED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines += ["    " + blockage for blockage in blockages]
    lines.append("END BLOCKAGES")
    lines.append("SPECIALNETS 2 ;")
    lines += ["    - VDD + USE POWER ;", "    - VSS + USE GROUND ;"]
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        terminals = " ".join(f"( {component} {terminal} )" for component, terminal in net[1:])
        lines.append(f"    - {net[0]} {terminals} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, mutation=None):
    path = tmp_path / f"{mutation or 'good'}.def"
    path.write_text(layout(mutation))
    result = subprocess.run([sys.executable, str(CHECK), "--settings", str(SETTINGS), "--platform", str(PLATFORM), str(path)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_platform_views_present():
    assert (PLATFORM / "lef" / "fakeram7_256x32.lef").is_file(), f"no ASAP7 platform at {PLATFORM}"


def test_good_layout_passes(tmp_path):
    status, output = run_check(tmp_path)
    assert status == 0, output
    assert "floorplan check: passed" in output


def test_clock_inverter_pair_on_a_chain_passes(tmp_path):
    status, output = run_check(tmp_path, "clock_inverter_pair")
    assert status == 0, output
    assert f"scan chains: {[CHAIN_LENGTH] * CHAINS}" in output, output
    assert "floorplan check: passed" in output


@pytest.mark.parametrize("mutation, message", [
    ("pin_side", "pin bundle_valid is on the south edge"),
    ("pin_layer", "signal pin s_axis_tvalid is on M8"),
    ("cell_in_keepout", "u_logic.stray lies in the keep-out"),
    ("row_in_keepout", "enters the keep-out"),
    ("keepout_layer", "no M3 blockage covers the keep-out"),
    ("orientation", "is MY, not R0"),
    ("unbalanced", "not balanced"),
    ("sync_tail", "ends on a synchronizer's first stage"),
    ("outline", "utilization"),
    ("outline_grid", "is not a whole number of 0.32 um reserved-track pitches"),
    ("track_offset", "reserved tracks on M6 are off the pattern"),
    ("scan_enable_fanout", "drives 32 loads, over the bound of 24"),
    ("chain_inverter", "scan chain 1 does not run from scan_in[1] to scan_out[1]"),
    ("chain_clock_inverter", "scan chain 1 does not run from scan_in[1] to scan_out[1]"),
])
def test_broken_layout_fails(tmp_path, mutation, message):
    status, output = run_check(tmp_path, mutation)
    assert status == 1, output
    assert message in output, output
