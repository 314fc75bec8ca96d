import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_MODELS = sorted(
    os.path.join(PLATFORM, "verilog", "stdcell", name)
    for name in os.listdir(os.path.join(PLATFORM, "verilog", "stdcell"))
    if name.startswith("asap7sc7p5t_") and "_RVT_TT_" in name and name.endswith(".v")
) if os.path.isdir(os.path.join(PLATFORM, "verilog", "stdcell")) else []


def make_variable(name):
    """The value of a variable of the tool make includes, as the checks' rules see it."""
    rule = f"show:\n\t@echo '$({name})'\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "tools/sim.mk", "-f", "-", "show"],
                            input=rule, capture_output=True, text=True, cwd=ROOT, check=True)
    value = result.stdout.strip()
    assert value, f"make gives no value for {name}"
    return value
