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
