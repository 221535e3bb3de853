import re
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
PARTITION_COUNT = 8


class MeasureError(Exception):
    pass


def need_file(path, what):
    if not Path(path).is_file():
        raise MeasureError(f"missing input: {path} ({what})")
    return str(path)


def newer_or_equal(first, second):
    return Path(first).stat().st_mtime >= Path(second).stat().st_mtime


def resolve_level(directory, scratch, writer, rules, timeout, stage="final"):
    """Netlist and SPEF of a routed level: the flow's own if they are not older than its database, else written here."""
    directory = Path(directory)
    netlist = directory / f"{stage}.v"
    spef = directory / f"{stage}.spef"
    database = directory / f"{stage}.odb"
    if netlist.is_file() and spef.is_file():
        if not database.is_file() or (newer_or_equal(netlist, database) and newer_or_equal(spef, database)):
            return str(netlist), str(spef), f"{netlist}, {spef}"
    if not database.is_file():
        raise MeasureError(f"missing input: {database}, and no {netlist} with {spef} (the level is not routed)")

    out = Path(scratch) / directory.name
    out.mkdir(parents=True, exist_ok=True)
    written_netlist = out / f"{stage}.v"
    written_spef = out / f"{stage}.spef"
    fresh = all(path.is_file() and newer_or_equal(path, database) for path in (written_netlist, written_spef))
    if not fresh:
        if not writer:
            raise MeasureError(f"{database} has no netlist and SPEF beside it, and no command to write them")
        need_file(rules, "extraction rules")
        environment = dict(os.environ, MEASURE_DB=str(database), MEASURE_NETLIST=str(written_netlist),
                           MEASURE_SPEF=str(written_spef), MEASURE_RCX_RULES=str(rules))
        log = out / f"{stage}_parasitics.log"
        run_command(shlex.split(writer) + [str(SCRIPT_DIR / "write_parasitics.tcl")], environment, log, timeout)
        for path in (written_netlist, written_spef):
            if not path.is_file() or path.stat().st_size == 0:
                raise MeasureError(f"{path} was not written (log {log})")
    return str(written_netlist), str(written_spef), f"{written_netlist}, {written_spef} (written from {database})"


def run_command(command, environment, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise MeasureError(f"{' '.join(command)} ran past {timeout} s (log {log})")
        except FileNotFoundError:
            raise MeasureError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise MeasureError(f"{' '.join(command)} ended with {result.returncode} (log {log})")


def tcl_list(values):
    words = []
    for value in values:
        text = str(value)
        if any(character in text for character in "{}\n") or text.endswith("\\"):
            raise MeasureError(f"cannot pass {text!r} to the timing session")
        words.append("{" + text + "}")
    return " ".join(words)


def run_session(script, settings, out, timer, timeout):
    """Run a measurement script in a timing session and return its 'measure' lines, split into words."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    settings_path = out / "settings.tcl"
    with open(settings_path, "w") as handle:
        for key, value in settings.items():
            if isinstance(value, (list, tuple)):
                handle.write(f"set measure({key}) [list {tcl_list(value)}]\n")
            else:
                handle.write(f"set measure({key}) {tcl_list([value])}\n")
    log = out / "session.log"
    environment = dict(os.environ, MEASURE_SETTINGS=str(settings_path), MEASURE_REPORTS=str(out))
    started = time.monotonic()
    run_command(shlex.split(timer) + [str(SCRIPT_DIR / script)], environment, log, timeout)
    lines = []
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "measure":
                continue
            if words[1:] == ["done"]:
                done = True
            else:
                lines.append(words[1:])
    if not done:
        raise MeasureError(f"the session stopped before its end (log {log})")
    print(f"session: {script} in {time.monotonic() - started:.0f} s, log {log}")
    return lines


def read_annotation(out):
    """The session's annotation report: the timer's counts, the nets given an empty network, the open outputs and the
    drivers left without parasitics."""
    path = Path(out) / "annotation.rpt"
    report = {"counts": [], "empty": None, "open": [], "missing": []}
    with open(need_file(path, "annotation report")) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("Found"):
                report["counts"].append(line)
            elif line.startswith("empty nets annotated: "):
                report["empty"] = int(line.split(": ", 1)[1])
            elif line.startswith("open output: "):
                report["open"].append(line.split(": ", 1)[1])
            elif line.startswith("without parasitics: "):
                report["missing"].append(line.split(": ", 1)[1])
    if not report["counts"] or report["empty"] is None:
        raise MeasureError(f"{path} has no count of annotated drivers")
    return report


def annotation(out):
    """Figure lines on the parasitics of the session."""
    report = read_annotation(out)
    figures = [f"parasitics: {line}" for line in report["counts"]]
    figures.append(f"parasitics: nets that reach no other pin annotated with no wire {report['empty']}, "
                   f"outputs on no net {len(report['open'])}, drivers without parasitics {len(report['missing'])}")
    return figures


def spef_references(path):
    """The instance pins (instance, pin) and the ports named in the connections of a SPEF, names unescaped."""
    names = {}
    pins = []
    ports = []
    with open(need_file(path, "SPEF")) as handle:
        for line in handle:
            if line.startswith("*I "):
                pins.append(line.split()[1])
            elif line.startswith("*P "):
                ports.append(line.split()[1])
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]

    def plain(name):
        return names.get(name, name).replace("\\", "")

    found = set()
    for reference in pins:
        instance, _, pin = reference.rpartition(":")
        found.add((plain(instance), plain(pin)))
    return found, {plain(port) for port in ports}


def unloaded_pins(netlist, instances):
    """Pins (instance, pin) of the named instances whose net in the top's netlist reaches no other pin or port. Such
    a net has no parasitics in the top's SPEF, and it has no half to miss."""
    text = open(need_file(netlist, "top netlist")).read()
    body = re.sub(r"^\s*(wire|input|output|inout)\b[^;]*;", "", text, flags=re.M)
    counts = {}
    for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", body):
        counts[token] = counts.get(token, 0) + 1
    found = set()
    for instance in instances:
        match = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            raise MeasureError(f"{netlist} has no instance {instance}")
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", match.group(1), re.S):
            nets = [item.strip() for item in expression.strip("{}").split(",")] if expression.startswith("{") \
                else [expression]
            for index, net in enumerate(nets):
                name = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 or expression.startswith("{") else pin
                if net and counts.get(net, 0) <= 1:
                    found.add((instance, name))
    return found


def boundary_gaps(parasitics, netlist=None):
    """Partition pins whose net has parasitics on one side of the boundary only, from the SPEFs of a flat session.
    The timer counts such a net as annotated, so only the two files can show a missing half. A partition output that
    the top leaves unconnected is counted apart, given the top's netlist."""
    pairs = list(zip(parasitics[::2], parasitics[1::2]))
    top = [spef for instance, spef in pairs if instance == ""]
    if len(top) != 1:
        raise MeasureError("a flat session needs exactly one SPEF of the top")
    outside, _ = spef_references(top[0])
    inside = {}
    gaps = []
    joined = 0
    instances = [instance for instance, _ in pairs if instance != ""]
    unloaded = unloaded_pins(netlist, instances) if netlist else set()
    unconnected = set()
    for instance, spef in pairs:
        if instance == "":
            continue
        if spef not in inside:
            inside[spef] = spef_references(spef)[1]
        top_pins = {pin for owner, pin in outside if owner == instance}
        unconnected.update(pin for pin in inside[spef] - top_pins if (instance, pin) in unloaded)
        gaps += [f"{instance}/{pin} (no top net)" for pin in sorted(inside[spef] - top_pins)
                 if (instance, pin) not in unloaded]
        gaps += [f"{instance}/{pin} (no partition net)" for pin in sorted(top_pins - inside[spef])]
        joined += len(top_pins & inside[spef])
    return joined, gaps, sorted(unconnected)


def max_delay_ps(limits_path):
    with open(need_file(limits_path, "locked limits"), "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return 1000.0 * float(limits["timing"]["max_delay_ns"])
    except KeyError:
        raise MeasureError(f"{limits_path} has no [timing] max_delay_ns")


def library_settings(options):
    settings = {"corners": ["SS", "FF"], "libs,SS": options.libs_ss, "libs,FF": options.libs_ff}
    for path in options.libs_ss + options.libs_ff:
        need_file(path, "Liberty")
    return settings


def add_library_options(parser):
    parser.add_argument("--libs-ss", nargs="+", required=True, help="slow corner Liberty, SRAM included")
    parser.add_argument("--libs-ff", nargs="+", required=True, help="fast corner Liberty, SRAM included")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in a timing session")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)


def add_flat_options(parser):
    parser.add_argument("--top", help="build folder of the routed top")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-module", default="bmrx_top")
    parser.add_argument("--port", required=True, help="build folder of the routed partition")
    parser.add_argument("--port-netlist", help="the partition's netlist, in place of the build folder's")
    parser.add_argument("--port-spef", help="the partition's SPEF, with --port-netlist")
    parser.add_argument("--partitions", type=int, default=PARTITION_COUNT)
    parser.add_argument("--crossings", required=True, help="the partition's crossing constraints")
    parser.add_argument("--limits", required=True, help="the top's locked limits, for max_delay_ns")
    parser.add_argument("--writer", default="", help="command that runs a Tcl script on a routed database")
    parser.add_argument("--rcx-rules", default="")


def port_level(options, scratch):
    if options.port_netlist or options.port_spef:
        netlist = need_file(options.port_netlist or "", "partition netlist")
        spef = need_file(options.port_spef or "", "partition SPEF")
        return netlist, spef, f"{netlist}, {spef}"
    return resolve_level(options.port, scratch, options.writer, options.rcx_rules, options.timeout)


def flat_settings(options, modes, crossings=True):
    """Inputs of a flat session: the top's netlist and SPEF, each partition's, and the constraints of each mode."""
    inputs = []
    scratch = Path(options.out).parent / "levels"
    if options.top_netlist or options.top_spef:
        top_netlist = need_file(options.top_netlist or "", "top netlist")
        top_spef = need_file(options.top_spef or "", "top SPEF")
        inputs.append(f"top: {top_netlist}, {top_spef}")
    else:
        if not options.top:
            raise MeasureError("no top given")
        top_netlist, top_spef, note = resolve_level(options.top, scratch, options.writer, options.rcx_rules,
                                                    options.timeout)
        inputs.append(f"top: {note}")
    port_netlist, port_spef, note = port_level(options, scratch)
    inputs.append(f"partition: {note}")

    instances = [f"u_port{index}" for index in range(options.partitions)]
    parasitics = ["", top_spef]
    for instance in instances:
        parasitics += [instance, port_spef]

    mode_list = []
    for mode, sdc in modes:
        mode_list += [mode, need_file(sdc, f"{mode} constraints")]
        inputs.append(f"{mode}: {sdc}")
    if crossings:
        need_file(options.crossings, "partition crossings")
        inputs.append(f"crossings in each partition: {options.crossings}")

    settings = library_settings(options)
    settings.update({
        "top": options.top_module,
        "netlists": [top_netlist, port_netlist],
        "parasitics": parasitics,
        "modes": mode_list,
        "instances": instances,
        "partitions": instances if crossings else [],
        "crossings": options.crossings,
        "boundary_limit": max_delay_ps(options.limits),
    })
    return settings, inputs


def port_settings(options, modes):
    """Inputs of a session on the partition alone."""
    scratch = Path(options.out).parent / "levels"
    netlist, spef, note = port_level(options, scratch)
    inputs = [f"partition: {note}"]
    mode_list = []
    for mode, sdc in modes:
        mode_list += [mode, need_file(sdc, f"{mode} constraints")]
        inputs.append(f"{mode}: {sdc}")
    settings = library_settings(options)
    settings.update({
        "top": "bmrx_port",
        "netlists": [netlist],
        "parasitics": ["", spef],
        "modes": mode_list,
        "instances": [],
        "partitions": [],
        "crossings": "",
        "boundary_limit": 0,
    })
    return settings, inputs


def report(inputs, figures):
    for line in inputs:
        print(f"input {line}")
    for line in figures:
        print(line)


def finish(name, inputs, figures, failures):
    report(inputs, figures)
    if failures:
        for failure in failures:
            print(f"  over the limit: {failure}")
        print(f"{name}: FAIL ({len(failures)} over the limit)")
        sys.exit(1)
    print(f"{name}: PASS")
    sys.exit(0)


def cannot_run(name, error, inputs=(), figures=()):
    report(inputs, figures)
    print(f"{name}: FAIL, cannot run: {error}")
    sys.exit(1)
