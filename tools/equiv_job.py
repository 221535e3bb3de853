#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

REFERENCE = "in/ref.v"
BOXES = "in/ref.v.boxes"
NETLIST = "in/net.v"
STAGES = "in/st"
HINTS = "in/st/hints.lec"
JOB = "job.yaml"
REPORT = "report.json"

# exit codes of the checker
EQUAL = 0
DIFFERENT = 1
NO_ANSWER = 2


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# hints.lec opens with comment lines, "# the job needs key: value" for each key that its hints rest on
def needed_keys(path):
    keys = {}
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            break
        text = line.lstrip("# ").strip()
        if text.startswith("generated-by:"):
            continue
        if not text.startswith("the job needs "):
            sys.exit(f"{path}: a line that the job writer does not read: {line}")
        key, colon, value = text.removeprefix("the job needs ").partition(":")
        if not colon or not key.strip() or not value.strip():
            sys.exit(f"{path}: a line that the job writer does not read: {line}")
        keys[key.strip()] = value.strip()
    return keys


def write_job(options):
    folder = Path(options.dir)
    for name in (REFERENCE, BOXES, NETLIST):
        if not (folder / name).is_file():
            sys.exit(f"{folder / name} is missing")

    holds = {}
    for item in options.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"input {name} must be held at 0 or 1")
        holds[name] = value

    lines = [
        "input_paths:",
        f"  - {quoted([REFERENCE, BOXES])}",
        f"  - {quoted([NETLIST, BOXES])}",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(options.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clocks)}",
    ]
    if holds:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}")

    # several asynchronous clocks: the crossings are covered by the constraints and the sign-off, not here
    if len(options.clocks) > 1:
        lines.append("control_rule: off")
    if (folder / STAGES).is_dir():
        if not (folder / HINTS).is_file():
            sys.exit(f"{folder / HINTS} is missing")
        for key, value in needed_keys(folder / HINTS).items():
            if any(line.startswith(f"{key}:") for line in lines):
                sys.exit(f"{folder / HINTS} asks for {key}: {value}, which the job already sets")
            lines.append(f"{key}: {value}")
            print(f"{key}: {value}, as the hints ask")
        lines.append(f"hints: {quoted([STAGES])}")
    lines += [
        f"budget_wall_s: {options.budget}",
        f"budget_rss_gb: {options.memory}",
        f"threads: {options.threads}",
        f"report_json: '{REPORT}'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / JOB).write_text("\n".join(lines) + "\n")
    print(f"job for {options.top}: {folder / JOB}")


def summary(report):
    resources = report.get("resources", {})
    counted = report.get("counted", {})
    comparison = report.get("comparison", {})
    lines = [
        f"verdict {report.get('verdict')} (exit {report.get('exit_code')})",
        f"wall {resources.get('wall_s', 0):.1f} s, cpu {resources.get('cpu_s', 0):.1f} s, "
        f"peak memory {resources.get('peak_rss_mb', 0)} MB",
        f"outputs compared {counted.get('outputs_compared')}, box pins compared {counted.get('box_pins_compared')}, "
        f"registers {counted.get('stores')}, instances dropped {counted.get('instances_dropped')}",
    ]
    if report.get("why"):
        lines.append(f"why: {report['why']}")
    for difference in comparison.get("differences", [])[:8]:
        lines.append(f"difference at {difference.get('golden')} after {difference.get('frames')} clock frames")
    if report.get("claim"):
        lines.append(f"claim: {report['claim']}")
    return lines


def run_job(options):
    folder = Path(options.dir).resolve()
    if not (folder / JOB).is_file():
        sys.exit(f"{folder / JOB} is missing")
    for name in (REPORT, "eqcheck.log"):
        (folder / name).unlink(missing_ok=True)

    # the checker refuses paths through symbolic links, so it runs in the resolved folder
    with open(folder / "run.log", "w") as log:
        result = subprocess.run([options.checker, "--config", JOB], cwd=folder, stdout=log, stderr=subprocess.STDOUT)

    report_path = folder / REPORT
    if report_path.is_file():
        report = json.loads(report_path.read_text())
        lines = summary(report)
    else:
        lines = [f"exit {result.returncode}, no report"] + (folder / "run.log").read_text().splitlines()[-10:]
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"  {line}")

    wanted = EQUAL if options.expect == "equal" else DIFFERENT
    if result.returncode == wanted:
        print(f"{options.name}: {'equal' if wanted == EQUAL else 'a difference was found'}, as expected")
        return 0
    if result.returncode == NO_ANSWER:
        print(f"{options.name}: no answer within the budget, which counts as a failure")
    else:
        print(f"{options.name}: exit {result.returncode}, expected {wanted}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write")
    write.add_argument("--dir", required=True)
    write.add_argument("--top", required=True)
    write.add_argument("--libs", nargs="+", required=True)
    write.add_argument("--clocks", nargs="+", required=True)
    write.add_argument("--hold", nargs="*", default=[])
    write.add_argument("--threads", type=int, default=3)
    write.add_argument("--budget", type=int, default=1800)
    write.add_argument("--memory", type=int, default=8)

    run = commands.add_parser("run")
    run.add_argument("--dir", required=True)
    run.add_argument("--name", required=True)
    run.add_argument("--checker", required=True)
    run.add_argument("--expect", choices=("equal", "different"), default="equal")

    options = parser.parse_args()
    if options.command == "write":
        write_job(options)
        return 0
    return run_job(options)


if __name__ == "__main__":
    sys.exit(main())
