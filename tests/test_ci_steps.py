import heapq
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "ci_steps.py"
sys.path.insert(0, str(ROOT / "scripts"))

import ci_steps  # noqa: E402


class FakeRun:
    """Steps of given lengths on a simulated clock, each passing unless named in failing."""

    def __init__(self, lengths, failing=()):
        self.lengths = lengths
        self.failing = set(failing)
        self.now = 0.0
        self.events = []
        self.running = []
        self.peak = 0
        self.history = []
        self.lines = []

    def launch(self, step):
        self.running.append(step)
        self.peak = max(self.peak, sum(other.threads for other in self.running))
        self.history.append((self.now, step.name, [other.name for other in self.running]))
        heapq.heappush(self.events, (self.now + self.lengths[step.name], step.name, step))

    def wait(self):
        self.now, _, step = heapq.heappop(self.events)
        self.running.remove(step)
        return step, step.name not in self.failing

    def run(self, steps, budget):
        return ci_steps.schedule(steps, budget, self.launch, self.wait, self.lines.append, clock=lambda: self.now)


def results(steps):
    return {step.name: step.result for step in steps}


# FAILED PREREQUISITES
def test_followers_of_a_failed_step_are_not_run():
    steps = ci_steps.plan(["check-tools", "flow", "lec", "early", "report", "bench"], {"flow": "4", "lec": "4"},
                          {"lec": "flow", "early": "flow", "report": "lec"}, [], "check-tools", 8)
    run = FakeRun({"check-tools": 1, "flow": 10, "lec": 5, "early": 5, "report": 1, "bench": 30}, failing={"flow"})
    run.run(steps, 8)
    assert results(steps) == {"check-tools": "passed", "flow": "failed", "lec": "not run", "early": "not run",
                              "report": "not run", "bench": "passed"}
    assert run.lines.index("ci step report: not run") < run.lines.index("ci step bench: passed")
    assert not any(name in ("lec", "early", "report") for _, name, _ in run.history)


def test_a_failed_first_step_runs_nothing_else():
    steps = ci_steps.plan(["check-tools", "tests", "bench"], {}, {}, [], "check-tools", 4)
    run = FakeRun({"check-tools": 1, "tests": 1, "bench": 1}, failing={"check-tools"})
    run.run(steps, 4)
    assert results(steps) == {"check-tools": "failed", "tests": "not run", "bench": "not run"}


def test_a_loop_of_needs_is_not_run():
    steps = ci_steps.plan(["a", "b", "c"], {}, {"a": "b", "b": "a"}, [], None, 2)
    run = FakeRun({"a": 1, "b": 1, "c": 1})
    run.run(steps, 2)
    assert results(steps) == {"a": "not run", "b": "not run", "c": "passed"}


# BUDGET, NEEDS AND GROUPS
@pytest.mark.parametrize("seed", range(20))
def test_random_plans_keep_the_budget_needs_and_groups(seed):
    generator = random.Random(seed)
    budget = generator.randint(4, 15)
    names = [f"step{index}" for index in range(generator.randint(5, 25))]
    threads = {name: str(generator.randint(1, budget)) for name in names}
    needs = {}
    for index, name in enumerate(names[1:], 1):
        chosen = generator.sample(names[:index], generator.randint(0, min(2, index)))
        if chosen:
            needs[name] = ",".join(chosen)
    apart = [set(generator.sample(names, 3)) for _ in range(2)]
    failing = set(generator.sample(names, generator.randint(0, 2)))
    steps = ci_steps.plan(names, threads, needs, apart, None, budget)
    run = FakeRun({name: generator.uniform(1, 60) for name in names}, failing)
    run.run(steps, budget)

    assert run.peak <= budget
    by_name = {step.name: step for step in steps}
    for now, name, running in run.history:
        for need in by_name[name].needs:
            assert by_name[need].result == "passed" and by_name[need].end <= now
        for group in apart:
            assert len(group.intersection(running)) <= 1
    for step in steps:
        broken = [need for need in step.needs if by_name[need].result != "passed"]
        assert step.result == ("not run" if broken else "failed" if step.name in failing else "passed")


def test_a_step_that_fills_the_budget_runs_alone():
    steps = ci_steps.plan(["a", "b", "c"], {"a": "3", "b": "5", "c": "2"}, {}, [], None, 5)
    run = FakeRun({"a": 10, "b": 10, "c": 10})
    run.run(steps, 5)
    assert run.peak == 5
    starts = {name: running for _, name, running in run.history}
    assert starts["b"] == ["b"]


def test_a_step_larger_than_the_budget_is_refused():
    with pytest.raises(SystemExit, match="more than the budget"):
        ci_steps.plan(["flow"], {"flow": "16"}, {}, [], None, 15)


def test_a_bad_thread_count_is_refused():
    with pytest.raises(SystemExit, match="not a positive whole number"):
        ci_steps.plan(["flow"], {"flow": "four"}, {}, [], None, 15)


def test_needs_outside_the_list_are_dropped():
    steps = ci_steps.plan(["check-tools", "lec"], {}, {"lec": "flow"}, [], "check-tools", 4)
    assert steps[1].needs == ["check-tools"]


# MAKE CALLS
FAKE_MAKE = """
import sys, time
step = sys.argv[2]
threads = sys.argv[3]
print(f"{step} with {threads}")
if step == "broken":
    print("ci step broken: passed")
    print("make: *** No rule to make target 'broken'.  Stop.")
    sys.exit(2)
time.sleep(0.2)
"""


def test_make_calls_logs_and_counts(tmp_path):
    fake = tmp_path / "fake_make.py"
    fake.write_text(FAKE_MAKE)
    logs = tmp_path / "ci"
    command = [sys.executable, str(SCRIPT), "--make", f"{sys.executable} {fake}", "--budget", "4", "--logs", str(logs),
               "--first", "check-tools", "--threads", "bench=3", "--needs", "after=broken",
               "check-tools", "bench", "broken", "after", "tests"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    lines = result.stdout.splitlines()

    assert result.returncode == 1
    assert lines[-1] == "make ci: 3 passed, 2 failed"
    assert len([line for line in lines if re.match(r"^ci step .*: passed$", line)]) == 3
    assert len([line for line in lines if re.match(r"^ci step .*: (failed|not run)$", line)]) == 2
    assert "ci step broken: failed" in lines and "ci step after: not run" in lines
    tail = lines.index("ci step broken: failed") + 1
    assert lines[tail + 1:tail + 4] == ["    broken with THREADS=1", "    ci step broken: passed",
                                        "    make: *** No rule to make target 'broken'.  Stop."]
    assert (logs / "bench.log").read_text() == "bench with THREADS=3\n"
    assert (logs / "tests.log").read_text() == "tests with THREADS=1\n"
    assert not (logs / "after.log").exists()


SLOW_MAKE = """
import os, time
pid_file = os.environ["STEP_PID_FILE"]
open(pid_file + ".new", "w").write(str(os.getpid()))
os.rename(pid_file + ".new", pid_file)
time.sleep(60)
"""


def alive(pid):
    try:
        return "zombie" not in Path(f"/proc/{pid}/status").read_text()
    except FileNotFoundError:
        return False


def test_a_stopped_run_stops_its_steps(tmp_path):
    fake = tmp_path / "slow_make.py"
    fake.write_text(SLOW_MAKE)
    pid_file = tmp_path / "step.pid"
    command = [sys.executable, str(SCRIPT), "--make", f"{sys.executable} {fake}", "--budget", "2", "--logs",
               str(tmp_path / "ci"), "slow"]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, text=True, env=os.environ | {"STEP_PID_FILE": str(pid_file)})
    for _ in range(100):
        if pid_file.exists():
            break
        time.sleep(0.1)
    step_pid = int(pid_file.read_text())
    try:
        process.terminate()
        assert process.wait(timeout=20) != 0
        for _ in range(50):
            if not alive(step_pid):
                break
            time.sleep(0.1)
        else:
            pytest.fail(f"the step's process {step_pid} still runs")
    finally:
        process.kill()
        process.wait()
        if alive(step_pid):
            os.kill(step_pid, signal.SIGKILL)
