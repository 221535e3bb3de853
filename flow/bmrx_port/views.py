#!/usr/bin/env python3
import os
import shlex
import subprocess
import sys

# one session a corner, so that no view takes another corner's delays
command = shlex.split(os.environ["FLOW_PNR_COMMAND"]) + ["flow/bmrx_port/views.tcl"]
for corner in ("SS", "TT", "FF"):
    environment = dict(os.environ, VIEW_CORNER=corner)
    if subprocess.run(command, env=environment).returncode != 0:
        sys.exit(f"views: the {corner} session failed")
