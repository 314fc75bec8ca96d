#!/usr/bin/env python3
import argparse
import os
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

TAIL_LINES = 30
POLL_SECONDS = 0.5
STOP_SECONDS = 30


# PLAN
class Step:
    def __init__(self, name, threads, needs, groups):
        self.name = name
        self.threads = threads
        self.needs = needs
        self.groups = groups
        self.result = None
        self.start = None
        self.end = None


def read_pairs(items, option):
    table = {}
    for item in items:
        name, separator, value = item.partition("=")
        if not separator or not name or not value:
            raise SystemExit(f"ci: {option} {item!r}: expected STEP=VALUE")
        if name in table:
            raise SystemExit(f"ci: {option}: {name} is given twice")
        table[name] = value
    return table


def plan(names, threads, needs, apart, first, budget):
    """Steps in list order, with needs and groups cut down to the listed steps."""
    if len(set(names)) != len(names):
        raise SystemExit("ci: a step is listed twice")
    listed = set(names)
    steps = []
    for name in names:
        count = threads.get(name, "1")
        if not count.isdigit() or int(count) < 1:
            raise SystemExit(f"ci: {name}: thread count {count!r} is not a positive whole number")
        if int(count) > budget:
            raise SystemExit(f"ci: {name} takes {count} threads, more than the budget of {budget}")
        wanted = [need for need in needs.get(name, "").split(",") if need]
        if first and name != first:
            wanted.insert(0, first)
        step_needs = [need for need in wanted if need in listed]
        groups = [index for index, group in enumerate(apart) if name in group]
        steps.append(Step(name, int(count), step_needs, groups))
    return steps


# SCHEDULE
def schedule(steps, budget, launch, wait, say, on_failure=None, clock=time.monotonic):
    """Runs the steps; launch(step) starts one, wait() blocks until one ends and gives (step, passed)."""
    by_name = {step.name: step for step in steps}
    waiting = list(steps)
    running = []
    began = clock()

    def fail_followers(name):
        for step in list(waiting):
            if name in step.needs and step in waiting:
                waiting.remove(step)
                step.result = "not run"
                say(f"ci step {step.name}: not run")
                fail_followers(step.name)

    while waiting or running:
        free = budget - sum(step.threads for step in running)
        held = {group for step in running for group in step.groups}
        for step in list(waiting):
            if any(by_name[need].result != "passed" for need in step.needs):
                continue
            if step.threads > free or held.intersection(step.groups):
                continue
            waiting.remove(step)
            running.append(step)
            step.start = clock() - began
            free -= step.threads
            held.update(step.groups)
            say(f"ci step {step.name}: start ({step.threads} thread{'s' if step.threads > 1 else ''}, at {minutes(step.start)})")
            launch(step)
        if not running:
            # Nothing runs and nothing can start: the needs form a loop.
            for step in waiting:
                step.result = "not run"
                say(f"ci step {step.name}: not run")
            waiting.clear()
            break
        step, passed = wait()
        running.remove(step)
        step.end = clock() - began
        step.result = "passed" if passed else "failed"
        say(f"ci step {step.name}: {step.result}")
        if not passed:
            if on_failure:
                on_failure(step)
            fail_followers(step.name)
    return steps


def minutes(seconds):
    return f"{int(seconds) // 60}:{int(seconds) % 60:02d}"


# MAKE CALLS
class MakeSteps:
    def __init__(self, make, log_dir):
        self.make = shlex.split(make)
        self.log_dir = Path(log_dir)
        self.processes = {}
        self.status = {}

    def log(self, step):
        return self.log_dir / f"{step.name}.log"

    def launch(self, step):
        with open(self.log(step), "w") as log:
            # Each step gets a process group of its own, so that an interrupted run can stop
            # every tool below it.
            process = subprocess.Popen(self.make + ["--no-print-directory", step.name, f"THREADS={step.threads}"],
                                       stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        self.processes[step] = process

    def wait(self):
        while True:
            for step, process in self.processes.items():
                status = process.poll()
                if status is not None:
                    del self.processes[step]
                    self.status[step] = status
                    return step, status == 0
            time.sleep(POLL_SECONDS)

    # The log's lines are indented, so that none of them can pass for a result line.
    def show_tail(self, step):
        lines = self.log(step).read_text(errors="replace").splitlines()
        say(f"  end of {self.log(step)} (exit {self.status[step]}):")
        for line in lines[-TAIL_LINES:]:
            say(f"    {line}")

    def stop(self):
        for process in self.processes.values():
            signal_group(process, signal.SIGTERM)
        for process in self.processes.values():
            try:
                process.wait(timeout=STOP_SECONDS)
            except subprocess.TimeoutExpired:
                signal_group(process, signal.SIGKILL)
                process.wait()


def signal_group(process, number):
    try:
        os.killpg(process.pid, number)
    except ProcessLookupError:
        pass


def say(line):
    print(line, flush=True)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Runs CI steps as make calls, side by side within a thread budget.")
    parser.add_argument("steps", nargs="+", help="steps (make targets) in order of priority")
    parser.add_argument("--budget", type=int, required=True, help="threads of all running steps together")
    parser.add_argument("--threads", action="append", default=[], metavar="STEP=N",
                        help="threads of a step, given to it as THREADS (1 where not given)")
    parser.add_argument("--needs", action="append", default=[], metavar="STEP=NEED[,NEED]",
                        help="steps that must pass before STEP starts")
    parser.add_argument("--apart", action="append", default=[], metavar="STEP,STEP[,STEP]",
                        help="steps that never run at the same time")
    parser.add_argument("--first", help="step that every other step needs")
    parser.add_argument("--logs", required=True, help="folder of the steps' logs")
    parser.add_argument("--make", default="make", help="make command")
    arguments = parser.parse_args()
    if arguments.budget < 1:
        raise SystemExit("ci: the thread budget must be at least 1")

    apart = [set(group.split(",")) for group in arguments.apart]
    steps = plan(arguments.steps, read_pairs(arguments.threads, "--threads"), read_pairs(arguments.needs, "--needs"),
                 apart, arguments.first, arguments.budget)
    log_dir = Path(arguments.logs)
    log_dir.mkdir(parents=True, exist_ok=True)
    for step in steps:
        (log_dir / f"{step.name}.log").unlink(missing_ok=True)

    runner = MakeSteps(arguments.make, log_dir)
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))
    try:
        schedule(steps, arguments.budget, runner.launch, runner.wait, say, runner.show_tail)
    except BaseException:
        runner.stop()
        raise

    say("make ci: threads, start and time of each step (minutes)")
    for step in steps:
        if step.start is None:
            say(f"  {step.name:<24} {step.threads:>2}     -      -  {step.result}")
        else:
            say(f"  {step.name:<24} {step.threads:>2} {minutes(step.start):>5} {minutes(step.end - step.start):>6}  {step.result}")
    passed = sum(step.result == "passed" for step in steps)
    say(f"make ci: {passed} passed, {len(steps) - passed} failed")
    return 0 if passed == len(steps) else 1


if __name__ == "__main__":
    sys.exit(main())
