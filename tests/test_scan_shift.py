import subprocess
import sys
from pathlib import Path

import pytest

from make_variables import CELL_MODELS, ROOT, make_variable

CHECK = Path(ROOT) / "scripts" / "scan_shift.py"
CHAINS = 8
LENGTH = 4
FLAVOURS = ["R", "L", "SL", "R"]


def small_netlist(mutation=None):
    """Eight chains of four scan flops with the structures of the cluster's chains.

    Chain 1 has an inverter pair after its second flop, chain 2 is clocked through a
    clock gate, chain 3 leaves through an inverter, and chain 7 starts with two hclk
    flops and a lockup latch.
    """
    wires, cells = [], []

    def flop(name, clock, scan_input, output, flavour, enable="scan_en"):
        wires.append(output)
        cells.append(f" SDFHx1_ASAP7_75t_{flavour} {name} (.CLK({clock}), .QN({output}), .D(data), "
                     f".SE({enable}), .SI({scan_input}));")

    for k in range(CHAINS):
        clock = "clk"
        if k == 2:
            wires.append("gated_clk")
            test_enable = "data" if mutation == "gate_enable" else "scan_en"
            cells.append(f" ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(data), .SE({test_enable}), .GCLK(gated_clk));")
            clock = "gated_clk"
        previous = f"scan_in[{k}]"
        length = LENGTH + (1 if mutation == "unbalanced" and k == 0 else 0)
        for i in range(length):
            output = f"chain{k}_q{i}"
            enable = "data" if mutation == "scan_enable" and (k, i) == (5, 2) else "scan_en"
            scan_input = previous
            if mutation == "rewired" and (k, i) == (4, 2):
                scan_input = "chain4_q0"
            flop(f"chain{k}_flop{i}", "hclk" if k == 7 and i < 2 else clock, scan_input, output,
                 FLAVOURS[(k + i) % 4], enable)
            previous = output
            if k == 7 and i == 1:
                wires.append("held")
                if mutation == "no_lockup":
                    cells.append(f" BUFx2_ASAP7_75t_R lockup (.A({previous}), .Y(held));")
                else:
                    latch = "DHLx1" if mutation == "transparent_high" else "DLLx1"
                    latch_clock = "clk" if mutation == "latch_on_clk" else "hclk"
                    cells.append(f" {latch}_ASAP7_75t_R lockup (.CLK({latch_clock}), .D({previous}), .Q(held));")
                previous = "held"
            if k == 1 and i == 1:
                wires += ["inverted_a", "inverted_b"]
                cells.append(f" INVx1_ASAP7_75t_R invert_a (.A({previous}), .Y(inverted_a));")
                cells.append(" INVx2_ASAP7_75t_SL invert_b (.A(inverted_a), .Y(inverted_b));")
                previous = "inverted_b"
        if k == 3:
            cells.append(f" INVx1_ASAP7_75t_R scan_out_invert_{k} (.A({previous}), .Y(scan_out[{k}]));")
        else:
            cells.append(f" BUFx2_ASAP7_75t_R scan_out_buffer_{k} (.A({previous}), .Y(scan_out[{k}]));")
    cells.append(" AND2x2_ASAP7_75t_R result_gate (.A(chain0_q3), .B(chain4_q3), .Y(result));")

    lines = ["module scan_small (clk, hclk, rst_n, hresetn, scan_en, data, scan_in, scan_out, result);",
             " input clk;", " input hclk;", " input rst_n;", " input hresetn;", " input scan_en;", " input data;",
             " input [7:0] scan_in;", " output [7:0] scan_out;", " output result;"]
    lines += [f" wire {name};" for name in wires] + cells + ["endmodule"]
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text, extra=()):
    netlist = tmp_path / "scan_small.v"
    if text is not None:
        netlist.write_text(text)
    command = [sys.executable, str(CHECK), "--top", "scan_small", "--netlist", str(netlist),
               "--out", str(tmp_path / "out"), "--models", *CELL_MODELS,
               "--simulator", make_variable("SIM_GATES"), "--timeout", "300", *extra]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_models_found():
    assert len(CELL_MODELS) == 5


def test_chains_shift(tmp_path):
    result = run_check(tmp_path, small_netlist())
    assert result.returncode == 0, result.stdout
    assert "scan shift: PASS, 8 chains of 4 to 4 flops shifted" in result.stdout
    assert "balance 0.00%" in result.stdout


@pytest.mark.parametrize("mutation, symptom", [
    ("rewired", "chain 4 forks at net chain4_q0"),
    ("scan_enable", "chain 5: "),
    ("gate_enable", "chain 2: "),
    ("unbalanced", "chain lengths differ by 24.2% of their mean"),
    ("no_lockup", "chain 7 passes from hclk to clk at chain7_flop2 without a lockup latch"),
    ("transparent_high", "chain 7 lockup latch lockup is not open while hclk is low"),
    ("latch_on_clk", "chain 7 lockup latch lockup is not open while hclk is low"),
])
def test_faults_fail(tmp_path, mutation, symptom):
    result = run_check(tmp_path, small_netlist(mutation))
    assert result.returncode == 1, result.stdout
    assert "scan shift: FAIL" in result.stdout
    assert symptom in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run_check(tmp_path, None)
    assert result.returncode == 1
    assert "scan shift: FAIL" in result.stdout and "is missing" in result.stdout


def test_simulator_missing_fails(tmp_path):
    netlist = tmp_path / "scan_small.v"
    netlist.write_text(small_netlist())
    command = [sys.executable, str(CHECK), "--top", "scan_small", "--netlist", str(netlist),
               "--out", str(tmp_path / "out"), "--models", *CELL_MODELS,
               "--simulator", "no-such-simulator -f {files} --top {top}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "the simulator did not start" in result.stdout


# SRAM MACRO CLOCK
SRAM_MODEL = str(Path(ROOT) / "tb" / "cells" / "fakeram7_256x32.sv")


def with_macro(text, clock):
    """The small netlist with one SRAM macro, its clock pin behind a clock gate whose
    enable is low while scan_en is high, as in the cluster's SRAM wrapper.

    clock = "gated" keeps that gate, "test_enable" puts its test enable on scan_en,
    "open" wires the pin to clk and "floating" leaves the pin's net undriven.
    """
    wires = [" wire scan_en_low;", " wire ram_enable;", " wire ram_clk;"]
    cells = [" INVx1_ASAP7_75t_R ram_scan_invert (.A(scan_en), .Y(scan_en_low));",
             " AND2x2_ASAP7_75t_R ram_enable_gate (.A(data), .B(scan_en_low), .Y(ram_enable));"]
    if clock in ("gated", "test_enable"):
        test_enable = "scan_en" if clock == "test_enable" else "data"
        cells.append(f" ICGx1_ASAP7_75t_R ram_gate (.CLK(clk), .ENA(ram_enable), .SE({test_enable}), .GCLK(ram_clk));")
    pin = "clk" if clock == "open" else "ram_clk"
    cells.append(f" fakeram7_256x32 ram (.clk({pin}), .ce_in(ram_enable), .we_in(ram_enable), "
                 ".addr_in(), .wd_in(), .rd_out());")
    return text.replace("endmodule\n", "\n".join(wires + cells) + "\nendmodule\n")


def test_gated_macro_passes(tmp_path):
    result = run_check(tmp_path, with_macro(small_netlist(), "gated"), ["--macro-models", SRAM_MODEL])
    assert result.returncode == 0, result.stdout
    assert "8 chains of 4 to 4 flops shifted, 1 SRAM macros with no clock edge" in result.stdout
    log = (tmp_path / "out" / "simulation.log").read_text()
    assert "macro_clock scan_shift_tb.dut.dut.ram.u_shift_clock edges 0 not_low 0" in log


@pytest.mark.parametrize("clock, symptom", [
    ("open", "1 of 1 SRAM macros clocked while scan_en is high, 260 edges and 260 cycles not low"),
    ("test_enable", "1 of 1 SRAM macros clocked while scan_en is high, 260 edges and 260 cycles not low"),
    ("floating", "1 of 1 SRAM macros clocked while scan_en is high, 0 edges and 260 cycles not low"),
])
def test_clocked_macro_fails(tmp_path, clock, symptom):
    result = run_check(tmp_path, with_macro(small_netlist(), clock), ["--macro-models", SRAM_MODEL])
    assert result.returncode == 1, result.stdout
    assert "scan shift: FAIL" in result.stdout
    assert symptom in result.stdout
    assert "the simulation exited with status 1" in result.stdout


def test_macro_without_count_fails(tmp_path):
    # A macro model whose module the testbench binds no counter into.
    model = tmp_path / "other_ram.sv"
    model.write_text(open(SRAM_MODEL).read().replace("module fakeram7_256x32", "module other_ram"))
    netlist = with_macro(small_netlist(), "gated").replace("fakeram7_256x32 ram", "other_ram ram")
    result = run_check(tmp_path, netlist, ["--macro-models", str(model)])
    assert result.returncode == 1, result.stdout
    assert "1 of 1 macros have no clock count (first: ram)" in result.stdout


def macro_clock_counts(lines, macros):
    sys.path.insert(0, str(Path(ROOT) / "scripts"))
    try:
        import scan_shift
    finally:
        sys.path.pop(0)
    return scan_shift.macro_clock_counts(lines, macros)


MACRO_COUNT = "macro_clock scan_shift_tb.dut.dut.ram.u_shift_clock edges 0 not_low 0"
MACRO_SUMMARY = "macro clocks: 1 macros, 0 rising edges and 0 cycles not low while scan_en is high"


def test_macro_count_lines_read():
    assert macro_clock_counts([MACRO_COUNT, MACRO_SUMMARY], ["ram"]) == ({"ram": (0, 0)}, [])


@pytest.mark.parametrize("lines, symptom", [
    (["macro_clock scan_shift_tb.dut.dut.ram.u_shift_clock edges 0", MACRO_SUMMARY], "unparsed macro clock line"),
    (["macro_clock scan_shift_tb.dut.ram.u_shift_clock edges 0 not_low 0", MACRO_SUMMARY], "unparsed macro clock line"),
    (["macro_clock scan_shift_tb.dut.dut.rom.u_shift_clock edges 0 not_low 0", MACRO_SUMMARY], "rom, which is not a macro"),
    ([MACRO_COUNT, MACRO_COUNT, MACRO_SUMMARY], "two macro clock lines for ram"),
    ([MACRO_COUNT, "macro clocks: 1 macros, 0 rising edges while scan_en is high"], "unparsed macro clock line"),
    ([MACRO_COUNT, MACRO_SUMMARY.replace("1 macros", "2 macros")], "differs from the macro lines"),
    ([MACRO_COUNT], "the simulation log has no macro clock summary"),
    ([MACRO_SUMMARY], "1 of 1 macros have no clock count (first: ram)"),
])
def test_macro_count_line_faults(lines, symptom):
    _, faults = macro_clock_counts(lines, ["ram"])
    assert any(symptom in fault for fault in faults), faults
