import os
import shlex
import subprocess
import sys


def run(script_text, script_path, log_path):
    """Write a layout script and run it in a session of its own."""
    with open(script_path, "w") as handle:
        handle.write(script_text)
    command = shlex.split(os.environ["FLOW_PNR_COMMAND"]) + [script_path]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            sys.stdout.write("".join(log.readlines()[-40:]))
        sys.exit(f"layout session failed: {script_path} (log {log_path})")


def read_cells_tcl():
    """Tcl lines that read the kit's LEF and the slow corner's Liberty."""
    lines = [f"read_lef {os.environ['FLOW_TECH_LEF']}"]
    lines += [f"read_lef {lef}" for lef in os.environ["FLOW_CELL_LEFS"].split()]
    lines += [f"read_liberty {lib}" for lib in os.environ["FLOW_LIBS_SS"].split()]
    return "\n".join(lines) + "\n"
