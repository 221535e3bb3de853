import os
import shlex
import signal
import subprocess
import time
from pathlib import Path


class SimulationError(Exception):
    pass


def run(command_template, files, top, work_dir, log_path, timeout):
    """Runs the simulator on a file list; the template holds {files} and {top}."""
    work_dir = Path(work_dir)
    file_list = work_dir / f"{top}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = [word.format(files=file_list, top=top) for word in shlex.split(command_template)]
    if not command:
        raise SimulationError("no simulator command was given")

    started = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, cwd=work_dir, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise SimulationError(f"the simulator did not start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise SimulationError(f"the simulation was stopped after {timeout} s")
    return code, time.monotonic() - started
