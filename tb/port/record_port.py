#!/usr/bin/env python3
import argparse
import glob
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# replayed runs of the top's bench, each named after its test
RUNS = {
    "workload": "+test=workload +seed=1",
    "offsets": "+test=offsets +seed=1",
    "seed": "+test=seed +seed=1",
    "fresh": "+test=fresh +seed=1",
    "nodelim": "+test=nodelim +seed=1",
    "resets": "+test=resets +seed=1",
    "ahb": "+test=ahb +seed=1",
    "time": "+test=time +seed=1",
    "reports": "+test=reports +seed=1",
    "hold": "+test=hold +seed=1",
}

PERIOD = "+period_ns=0.709"
STREAMS = ["core_in.hex", "pon.hex", "samples.hex", "rx_clock.hex", "rx_reset.hex", "expect.hex", "reports.hex",
           "params.hex"]


def file_list(work):
    design = json.loads((ROOT / "designs" / "bmrx_top.json").read_text())
    names = []
    for pattern in design["files"] + ["rtl/models/*.sv", "tb/models/*.sv"] + design["bench"]["files"]:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            sys.exit(f"record_port: no file for {pattern}")
        names += [str(Path(name).relative_to(ROOT)) for name in found]
    names.append("tb/port/port_record.sv")
    path = work / "record.f"
    path.write_text("\n".join(names) + "\n")
    return path


def clean(text):
    # the top's registers are unknown for a few cycles before its reset acts; the partition ignores them in reset
    return re.sub(r"[xXzZ]", "0", text)


def record(name, plusargs, simulator, files, work, out):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    command = shlex.split(simulator.format(files=files, top="port_record"))
    command += shlex.split(plusargs) + [PERIOD, f"+record={folder}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.strip().splitlines()
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        return f"{name}: the top's run did not pass, see {folder / 'sim.log'}"
    if "RECORD FAULT" in result.stdout:
        return f"{name}: recording fault, see {folder / 'sim.log'}"

    target = out / name
    target.mkdir(parents=True, exist_ok=True)
    for stream in STREAMS:
        (target / stream).write_text(clean((folder / stream).read_text()))
    size = sum((target / stream).stat().st_size for stream in STREAMS)
    return f"{name}: {plusargs}, {size // 1024} kB"


def main():
    parser = argparse.ArgumentParser(description="record the pins of the top's port 0 for the partition's replays")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", default="build/port_tb/record")
    parser.add_argument("--out", default="tests/cases/port")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("runs", nargs="*", help="runs to record again, all when none is named")
    args = parser.parse_args()

    names = args.runs or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        sys.exit(f"record_port: unknown runs {' '.join(unknown)}")
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    out = ROOT / args.out
    files = file_list(work)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: record(name, RUNS[name], args.simulator, files, work, out), names))
    failed = [line for line in results if "did not pass" in line or "fault" in line]
    for line in results:
        print(line)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
