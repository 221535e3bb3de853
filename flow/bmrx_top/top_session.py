import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import pnr_session  # noqa: E402

build = os.environ["TOP_BUILD"]
scripts = os.environ["TOP_SCRIPTS"]
reports = os.path.join(build, "reports")
os.makedirs(reports, exist_ok=True)


def setting(name):
    return float(os.environ[name])


# every view of the top, then the netlist or a database
def open_tcl(db=None):
    lines = []
    if db is not None:
        lines.append(f"set db_in {db}")
    lines.append(f"source {scripts}/load.tcl")
    return "\n".join(lines) + "\n"


def run(name, body, db=None):
    pnr_session.run(
        open_tcl(db) + body,
        os.path.join(build, f"{name}.tcl"),
        os.path.join(reports, f"{name}.log"),
    )


# the session writes one line of words per object to $query_out
def query(name, body, db=None):
    out = os.path.join(build, f"{name}.txt")
    run(name, f"set query_out [open {out} w]\n{body}\nclose $query_out\n", db)
    with open(out) as handle:
        return [line.split() for line in handle if line.strip()]
