import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "sram_clock.py"

SAMPLE_BANKS = [f"vdsp_tb.dut.g_bank[{b}].u_bank.u_sram" for b in range(8)]
TWIDDLE_BANKS = [f"vdsp_tb.dut.u_twiddle.g_bank[{k}].u_ram" for k in range(3)]
CYCLES = 5724


def count_lines(edges=None, reads=1792, writes=1792, wrappers=None):
    """Monitor lines of the eleven macros, each clocked on its accesses unless edges is given."""
    lines = []
    for wrapper in (wrappers or SAMPLE_BANKS + TWIDDLE_BANKS):
        accesses = reads + writes
        lines.append(f"SRAM_CLOCK macro {wrapper}.u_ram.u_clock_macro edges {edges if edges is not None else accesses} "
                     f"reads {reads} writes {writes}")
        lines.append(f"SRAM_CLOCK wrapper {wrapper}.u_clock_wrapper cycles {CYCLES} accesses {accesses}")
    return lines


def run(tmp_path, lines, status=0, macros=11):
    log = tmp_path / "run.log"
    log.write_text("\n".join(lines) + "\n")
    command = [sys.executable, str(SCRIPT), "--log", str(log), "--status", str(status),
               "--macros", str(macros), "--timeout", "300"]
    return subprocess.run(command, capture_output=True, text=True)


def verdict(result):
    return result.stdout.strip().splitlines()[-1]


def test_gated_macros_pass(tmp_path):
    result = run(tmp_path, ["FIGURE cycles 5723", "BENCH PASS"] + count_lines())
    assert result.returncode == 0, result.stdout
    assert verdict(result) == "sram clock: PASS, 11 macros, clock edges = reads + writes = accesses"
    assert result.stdout.count("  ok") == 11


def test_open_gate_fails_on_edges_alone(tmp_path):
    result = run(tmp_path, ["BENCH PASS"] + count_lines(edges=CYCLES))
    assert result.returncode == 1
    assert verdict(result) == "sram clock: FAIL (edges exceed accesses at 11 of 11 macros)"
    assert "vdsp_tb.dut.g_bank[0].u_bank.u_sram.u_ram" in result.stdout


@pytest.mark.parametrize("lines, status, symptom", [
    (["BENCH FAIL: 3 mismatches in test workload"], 0, "the bench failed"),
    ([], 0, "the bench gave no BENCH PASS line"),
    (["BENCH PASS", "%Error: vdsp_tb.sv:12: bad"], 1, "simulator error: %Error"),
    (["BENCH PASS"], 124, "the simulation ran past 300 s"),
    (["BENCH PASS"], 139, "the simulation exited with status 139"),
])
def test_bench_faults_fail(tmp_path, lines, status, symptom):
    result = run(tmp_path, lines + count_lines(), status)
    assert result.returncode == 1
    assert verdict(result).startswith("sram clock: FAIL (")
    assert symptom in verdict(result)


def test_edges_short_and_lost_accesses_fail(tmp_path):
    lines = count_lines()
    lines[0] = f"SRAM_CLOCK macro {SAMPLE_BANKS[0]}.u_ram.u_clock_macro edges 3000 reads 1500 writes 1500"
    result = run(tmp_path, ["BENCH PASS"] + lines)
    assert result.returncode == 1
    assert "edges short of accesses at 1 of 11 macros" in verdict(result)
    assert "reads + writes differ from accesses at 1 of 11 macros" in verdict(result)


def test_missing_count_lines_fail(tmp_path):
    lines = count_lines()
    del lines[1]
    del lines[-2]
    result = run(tmp_path, ["BENCH PASS"] + lines)
    assert result.returncode == 1
    assert f"no wrapper count line for macro {SAMPLE_BANKS[0]}.u_ram" in verdict(result)
    assert f"no macro count line for wrapper {TWIDDLE_BANKS[2]}" in verdict(result)
    assert "10 macros with count lines, 11 expected" in verdict(result)


def test_wrong_macro_count_fails(tmp_path):
    result = run(tmp_path, ["BENCH PASS"] + count_lines(wrappers=SAMPLE_BANKS))
    assert result.returncode == 1
    assert verdict(result) == "sram clock: FAIL (8 macros with count lines, 11 expected)"


@pytest.mark.parametrize("bad", [
    "SRAM_CLOCK macro vdsp_tb.dut.x.u_clock_macro edges 5 reads 5",
    "SRAM_CLOCK wrapper vdsp_tb.dut.x.u_clock_wrapper cycles -1 accesses 4",
    "SRAM_CLOCK_macro",
])
def test_unparsed_line_fails(tmp_path, bad):
    result = run(tmp_path, ["BENCH PASS"] + count_lines() + [bad])
    assert result.returncode == 1
    assert f"unparsed line: {bad}" in verdict(result)


def test_duplicate_line_fails(tmp_path):
    lines = count_lines()
    result = run(tmp_path, ["BENCH PASS"] + lines + lines[:1])
    assert result.returncode == 1
    assert f"two count lines for macro {SAMPLE_BANKS[0]}.u_ram" in verdict(result)


def test_missing_log_fails(tmp_path):
    command = [sys.executable, str(SCRIPT), "--log", str(tmp_path / "none.log"), "--status", "0", "--macros", "11"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert verdict(result).startswith("sram clock: FAIL (no log at ")
