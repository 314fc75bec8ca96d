import os
import shlex
import subprocess


class SimulationError(Exception):
    pass


def run(template, files, top, plusargs, folder, timeout):
    """Run the simulator's command line from make, with {files} and {top} filled in.

    Returns the exit status and the log's lines. The command line and log are kept
    in the folder so that a run can be repeated by hand.
    """
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = [word.format(files=file_list, top=top) for word in shlex.split(template)] + list(plusargs)
    with open(os.path.join(folder, "simulation.cmd"), "w") as out:
        out.write(shlex.join(command) + "\n")
    log_path = os.path.join(folder, "simulation.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise SimulationError(f"the simulation ran past {timeout} s")
    except OSError as error:
        raise SimulationError(f"the simulator did not start: {error}")
    return status, open(log_path).read().splitlines()
