import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "sram_power.py"

LIBERTY = """library(ram) {
    pin(clk)   {
        direction : input;
        internal_power(){
            rise_power(template) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
            fall_power(template) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
        }
    }
    pin(ce_in) {
        direction : input;
    }
}
"""


def make_run(tmp_path, enable_line=True):
    run = tmp_path / "run"
    (run / "power").mkdir(parents=True)
    (run / "activity").mkdir()
    (run / "power" / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        "g_bank[0].u_ram\tfakeram7_256x32\t0.00216\t0.0\t0.00013\t0.00229\n"
        "u_other\tBUFx2_ASAP7_75t_R\t1e-6\t1e-6\t0.0\t2e-6\n")
    lines = ['set "::so::activity(clk)" {1.6e+09 0.5}', 'set "::so::activity(g_bank\\[0\\].u_ram.clk)" {1.6e+09 0.5}']
    if enable_line:
        lines.append('set "::so::activity(g_bank\\[0\\].u_ram.ce_in)" {7e+07 0.25}')
    (run / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    (tmp_path / "ram.lib").write_text(LIBERTY)
    (tmp_path / "limits.toml").write_text("[power]\nmacro_mw.fakeram7_256x32 = 1.5\n")
    return run


def run_script(tmp_path, run):
    return subprocess.run([sys.executable, str(SCRIPT), str(run), "--liberty", str(tmp_path / "ram.lib"),
                           "--limits", str(tmp_path / "limits.toml"), "--out", str(tmp_path / "out.rst")],
                          capture_output=True, text=True)


def test_split_and_saving(tmp_path):
    result = run_script(tmp_path, make_run(tmp_path))
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.rst").read_text()
    # 800 MHz of clock at 2.69 pJ a cycle is 2.152 mW; a quarter of it if gated.
    assert "     - 2.152" in text
    assert "     - 0.538" in text
    assert "Clock pins over what they would draw if clocked only with the chip enable high: 1.614 mW." in text


def test_missing_enable_activity_fails(tmp_path):
    result = run_script(tmp_path, make_run(tmp_path, enable_line=False))
    assert result.returncode != 0
    assert "gives no activity" in result.stderr


def test_slew_dependent_energy_fails(tmp_path):
    run = make_run(tmp_path)
    (tmp_path / "ram.lib").write_text(LIBERTY.replace('values ("1.345, 1.345")', 'values ("1.345, 1.5")', 1))
    result = run_script(tmp_path, run)
    assert result.returncode != 0
    assert "depends on the slew" in result.stderr


def test_gated_pin_counts_cycles_of_the_port(tmp_path):
    run = make_run(tmp_path)
    activity = run / "activity" / "activity.tcl"
    activity.write_text(activity.read_text().replace("u_ram.clk)\" {1.6e+09 0.5}", "u_ram.clk)\" {4e+08 0.125}"))
    result = run_script(tmp_path, run)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.rst").read_text()
    # A pin already clocked on a quarter of the cycles draws what the gating would leave.
    assert "     - 0.538" in text
    assert "chip enable high: 0.000 mW." in text
