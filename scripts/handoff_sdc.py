#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
SESSION = SCRIPT_DIR / "handoff_sdc.tcl"
LEVELS = ("bmrx_port", "bmrx_top")
MODES = ("func", "scan_shift")
CORNERS = ("SS", "FF")
TOLERANCE_PS = 0.05
WIDTH = 118

QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}
QUERY_OF_KIND = {"Port": "get_ports", "Pin": "get_pins", "Instance": "get_cells", "Net": "get_nets",
                 "Clock": "get_clocks", "LibertyCell": "get_lib_cells"}
NOUN_OF_KIND = {"Port": "port", "Pin": "pin", "Instance": "cell", "Net": "net", "Clock": "clock",
                "LibertyCell": "library cell"}
SILENT = {"set", "proc", "source", "package", "namespace", "array", "variable", "global", "puts"}
# procedures of the project's SDC that constrain only in synthesis (SDC_CROSSINGS_AS_GROUPS), and so write nothing here
SYNTHESIS_ONLY = {"group_crossing_clocks"}
DELAY_KEYS = {"-clock", "-reference_pin"}
EXCEPTIONS = ("set_case_analysis", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
              "set_data_check", "set_clock_groups", "set_disable_timing")


STATEMENTS = {}


class HandoffError(Exception):
    pass


# constraint files as statements, each with the comment lines above it

class Statement:
    def __init__(self, path, start, end, text, comment, blank):
        self.path = path
        self.start = start
        self.end = end
        self.text = text
        self.comment = comment
        self.blank = blank
        self.first = text.split()[0]


def complete(text):
    depth = 0
    brackets = 0
    quoted = False
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == '"' and depth == 0:
            quoted = not quoted
        elif character == "{" and not quoted:
            depth += 1
        elif character == "}" and not quoted:
            depth -= 1
        elif character == "[" and depth == 0:
            brackets += 1
        elif character == "]" and depth == 0:
            brackets -= 1
        index += 1
    return depth <= 0 and brackets <= 0 and not quoted and not text.endswith("\\")


def read_statements(path):
    if path in STATEMENTS:
        return STATEMENTS[path]
    lines = Path(path).read_text().splitlines()
    found = []
    comment = []
    blank = False
    index = 0
    while index < len(lines):
        stripped = lines[index].strip()
        if not stripped:
            if comment:
                comment.append("")
            else:
                blank = True
            index += 1
            continue
        if stripped.startswith("#"):
            comment.append(stripped)
            index += 1
            continue
        start = index
        text = lines[index]
        while not complete(text) and index + 1 < len(lines):
            index += 1
            text += "\n" + lines[index]
        while comment and comment[-1] == "":
            comment.pop()
            blank = True
        statement = Statement(path, start + 1, index + 1, text, comment, blank)
        statement.reason = comment[len(comment) - comment[::-1].index(""):] if "" in comment else comment
        if not comment and not blank and found:
            statement.reason = found[-1].reason
        found.append(statement)
        comment = []
        blank = False
        index += 1
    STATEMENTS[path] = found
    return found


def statement_at(path, line):
    for statement in read_statements(path):
        if statement.start <= line <= statement.end:
            return statement
    raise HandoffError(f"{path}:{line} is inside no statement")


def place(call):
    """The statement that made a call, and the source statements that led to its file."""
    sites = call["sites"]
    includes = []
    index = 0
    while True:
        path, line = sites[index]
        statement = statement_at(path, line)
        following = [site for site in sites[index + 1:] if site[0] != path]
        if statement.first == "source" and following:
            includes.append(statement)
            index = sites.index(following[0])
            continue
        return includes, statement


# Tcl words

def tcl_word(text):
    if text and re.fullmatch(r"[A-Za-z0-9_.+\-:/*?,=<>!]+", text):
        return text
    if "\\" in text or text.count("{") != text.count("}"):
        raise HandoffError(f"cannot quote {text!r}")
    return "{" + text + "}"


def list_element(name):
    """A name as it stands inside a braced list, where nothing is substituted."""
    if re.search(r"[\s{}\\]", name):
        raise HandoffError(f"cannot write the name {name!r} in a list")
    return name


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compress_ports(names, all_ports):
    """Whole buses as base[*], other ports by name."""
    buses = {}
    for name in all_ports:
        match = re.fullmatch(r"(.+)\[\d+\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(name)
    chosen = set(names)
    result = []
    done = set()
    for name in sorted(names, key=natural_key):
        match = re.fullmatch(r"(.+)\[\d+\]", name)
        if match and buses.get(match.group(1), set()) <= chosen:
            if match.group(1) not in done:
                done.add(match.group(1))
                result.append(match.group(1) + "[*]")
            continue
        result.append(name)
    return result


def object_words(groups, all_ports):
    parts = []
    for kind, names in groups:
        if kind not in QUERY_OF_KIND:
            raise HandoffError(f"no query for objects of kind {kind}")
        if kind == "Port":
            names = compress_ports(names, all_ports)
        elif kind == "LibertyCell":
            names = [f"*/{name}" for name in names]
        else:
            names = sorted(names, key=natural_key)
        parts.append((QUERY_OF_KIND[kind], [list_element(name) for name in names]))
    return parts


def format_query(query, names):
    single = f"[{query} {{{' '.join(names)}}}]"
    if len(single) + 4 <= WIDTH:
        return single
    lines = []
    current = "  "
    for name in names:
        if len(current) + len(name) + 1 > WIDTH and current.strip():
            lines.append(current.rstrip())
            current = "  "
        current += name + " "
    lines.append(current.rstrip())
    return f"[{query} {{\n" + "\n".join(lines) + "\n}]"


def format_objects(groups, all_ports):
    parts = object_words(groups, all_ports)
    if len(parts) == 1:
        return format_query(*parts[0])
    return "[concat " + " ".join(format_query(query, names) for query, names in parts) + "]"


# port delays that count from a register's clock arrival become numbers of each corner

def delay_sides(command, words):
    """The delay value's index, the clock, the min/max sides and the clock edge of a port delay."""
    flags = set()
    clock = None
    value_at = None
    index = 0
    while index < len(words):
        word = words[index]
        text = word.get("text")
        if text in DELAY_KEYS:
            if text == "-clock":
                following = words[index + 1]
                clock = following.get("text") or following["objects"][0][1][0]
            index += 2
            continue
        if text is not None and text.startswith("-") and not re.fullmatch(r"-[\d.]+", text):
            flags.add(text)
        elif text is not None and value_at is None:
            value_at = index
        index += 1
    if clock is None or value_at is None:
        raise HandoffError(f"{command} with -reference_pin needs -clock and a delay")
    sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
    edge = "fall" if "-clock_fall" in flags else "rise"
    return value_at, clock, sides, edge


class Renderer:
    def __init__(self, level, record, all_ports):
        self.all_ports = all_ports
        self.array = f"{level}_arrival"
        self.register_array = f"{level}_register"
        self.registers = set()
        self.arrivals = {}
        for item in record["arrivals"]:
            if item["clock"] in self.arrivals and self.arrivals[item["clock"]]["pin"] != item["pin"]:
                raise HandoffError(f"{item['clock']} has port delays from two registers, {item['pin']} and "
                                   f"{self.arrivals[item['clock']]['pin']}")
            self.arrivals[item["clock"]] = item
        self.used = set()

    def render_call(self, call):
        command = call["command"]
        words = list(call["args"])
        if command == "set_driving_cell":
            words = self.corner_free_driver(words)
        names = [word.get("text") for word in words]
        if command in ("set_input_delay", "set_output_delay") and "-reference_pin" in names:
            return self.render_delay(command, words)
        return [self.join(command, words)]

    def corner_free_driver(self, words):
        """A driver named by its cell alone, so that each corner takes it from its own library."""
        kept = []
        index = 0
        while index < len(words):
            text = words[index].get("text")
            if text == "-library":
                index += 2
                continue
            if text == "-lib_cell" and "/" in words[index + 1].get("text", ""):
                kept += [words[index], {"text": words[index + 1]["text"].split("/")[-1]}]
                index += 2
                continue
            kept.append(words[index])
            index += 1
        return kept

    def render_delay(self, command, words):
        at = [word.get("text") for word in words].index("-reference_pin")
        pin = words[at + 1]["objects"][0][1][0]
        value_at, clock, sides, edge = delay_sides(command, words)
        arrival = self.arrivals.get(clock)
        if arrival is None or arrival["pin"] != pin:
            raise HandoffError(f"no arrival of {clock} at {pin}")

        # an output path shares part of its clock path with the register, which only the register itself credits
        if command == "set_output_delay":
            self.registers.add(clock)
            words[at + 1] = {"raw": f"[get_pins ${self.register_array}({clock})]"}
            return [self.join(command, words)]

        if arrival[edge] is None:
            raise HandoffError(f"{clock} has no {edge} edge at {pin}")
        del words[at:at + 2]
        value_at -= 2 if value_at > at else 0
        value = float(words[value_at]["text"])
        result = []
        for side in sides:
            # an input launches on the late arrival for setup and on the early one for hold
            late = side == "max"
            key = f"{clock},{'fall_' if edge == 'fall' else ''}{'late' if late else 'early'}"
            self.used.add(key)
            reference = f"${self.array}({key})"
            number = reference if value == 0 else f"[expr {{{words[value_at]['text']} + {reference}}}]"
            side_words = [dict(word) for word in words]
            side_words[value_at] = {"raw": number}
            if len(sides) > 1:
                side_words.insert(value_at, {"text": f"-{side}"})
            result.append(self.join(command, side_words))
        return result

    def join(self, command, words):
        lines = [command]
        for word in words:
            if "raw" in word:
                piece = word["raw"]
            elif "objects" in word:
                piece = format_objects(word["objects"], self.all_ports)
            else:
                piece = tcl_word(word["text"])
            single = "\n" not in piece
            if single and len(lines[-1]) + 1 + len(piece) + 2 > WIDTH and len(piece) + 4 <= WIDTH:
                lines[-1] += " \\"
                lines.append("  " + piece)
            elif not single and len(lines[-1]) + 1 + len(piece.split("\n")[0]) + 2 > WIDTH:
                lines[-1] += " \\"
                lines.append("  " + piece)
            else:
                lines[-1] += " " + piece
        return "\n".join(lines)


def plain(statement, calls, procs):
    if len(calls) != 1 or "$" in statement.text or statement.first != calls[0]["command"]:
        return False
    called = re.findall(r"\[\s*([A-Za-z_:][\w:]*)", statement.text)
    if any(name not in QUERIES or name in procs for name in called):
        return False
    if calls[0]["command"] == "set_driving_cell" and ("-library" in statement.text or
                                                     re.search(r"-lib_cell\s+\S+/", statement.text)):
        return False
    return True


class Block:
    def __init__(self, blank, comment, lines, clocks):
        self.blank = blank
        self.comment = comment
        self.lines = lines
        self.clocks = clocks


def render_body(level, record, all_ports):
    """The constraints as blocks of plain commands, each under its comment, and the arrivals they use."""
    renderer = Renderer(level, record, all_ports)
    procs = set(record["procs"])
    by_statement = {}
    included = {}
    for call in record["calls"]:
        includes, statement = place(call)
        by_statement.setdefault(id(statement), (statement, []))[1].append(call)
        for outer, inner in zip(includes, includes[1:] + [statement]):
            included[id(outer)] = inner.path

    blocks = []
    state = {"comment": [], "blank": False}

    def walk(path, seen):
        if path in seen:
            raise HandoffError(f"{path} includes itself")
        for statement in read_statements(path):
            if statement.comment:
                state["comment"] = statement.comment
            state["blank"] = state["blank"] or statement.blank
            if id(statement) in included:
                if state["comment"]:
                    blocks.append(Block(state["blank"], state["comment"], [], False))
                    state["comment"] = []
                    state["blank"] = False
                walk(included[id(statement)], seen | {path})
                state["comment"] = []
                state["blank"] = True
                continue
            if statement.first in SYNTHESIS_ONLY and id(statement) in by_statement:
                raise HandoffError(f"{statement.path}:{statement.start}: '{statement.first}' constrains only in "
                                   "synthesis, but made a constraint here")
            if id(statement) not in by_statement:
                if statement.first not in SILENT | SYNTHESIS_ONLY:
                    raise HandoffError(f"{statement.path}:{statement.start}: '{statement.first}' made no constraint")
                if statement.first in SYNTHESIS_ONLY:
                    state["comment"] = []
                continue
            calls = by_statement[id(statement)][1]
            if plain(statement, calls, procs):
                lines = [statement.text.strip()]
            else:
                # a loop over several commands gets a blank line before each new round
                lines = []
                rounds = len({call["sites"][-1][1] for call in calls}) > 1
                previous = None
                for call in calls:
                    inner = call["sites"][-1][1]
                    if rounds and previous is not None and inner < previous:
                        lines.append("")
                    previous = inner
                    lines += renderer.render_call(call)
            clocks = any(call["command"] == "create_clock" for call in calls)
            blocks.append(Block(state["blank"], state["comment"], lines, clocks))
            state["comment"] = []
            state["blank"] = False

    walk(record["sdc"], frozenset())
    return blocks, renderer


def propagate_clocks(blocks):
    """Clocks are propagated through the routed trees, right after the group that defines the last clock."""
    last = max((index for index, block in enumerate(blocks) if block.clocks), default=None)
    if last is None:
        raise HandoffError("no clock is defined")
    at = last + 1
    while at < len(blocks) and not blocks[at].blank:
        at += 1
    lines = ["set_propagated_clock [all_clocks]"]
    comment = ["# port delays below count from the routed trees, so every clock is propagated"]
    blocks.insert(at, Block(True, comment, lines, False))


def arrival_table(level, renderers):
    keys = sorted(set().union(*(renderer.used for renderer in renderers.values())), key=natural_key)
    clocks = {key.split(",")[0] for key in keys}.union(*(renderer.registers for renderer in renderers.values()))
    clocks = sorted(clocks, key=natural_key)
    lines = [
        "# Port budgets count from the clock arrival at the register nearest the mean arrival of its domain, and",
        "# that register differs between corners. Inputs take its arrival as a number, in ps, timed on the routed",
        "# netlist and its SPEF with the derates below (late for -max, early for -min). Outputs name the register as",
        "# -reference_pin, because the timer then credits the clock path that it shares with the launching register,",
        "# which no number can give. Set bmrx_corner to FF before this file is read to time the fast corner.",
        "if {![info exists bmrx_corner]} {",
        "  set bmrx_corner SS",
        "}",
        "switch $bmrx_corner {",
    ]
    for corner, renderer in renderers.items():
        lines.append(f"  {corner} {{")
        lines.append(f"    array set {level}_register {{")
        for clock in clocks:
            lines.append(f"      {clock} {{{list_element(renderer.arrivals[clock]['pin'])}}}")
        lines.append("    }")
        if keys:
            lines.append(f"    array set {level}_arrival {{")
            for key in keys:
                clock, rest = key.split(",")
                edge = "fall" if rest.startswith("fall") else "rise"
                value = renderer.arrivals[clock][edge][1 if rest.endswith("late") else 0]
                lines.append(f"      {key} {value:.3f}")
            lines.append("    }")
        lines.append("  }")
    lines += [
        "  default {",
        '    error "bmrx_corner is $bmrx_corner, but only SS and FF are given"',
        "  }",
        "}",
    ]
    return lines


def write_sdc(level, records, all_ports, path):
    texts = {}
    renderers = {}
    for corner, record in records.items():
        blocks, renderer = render_body(level, record, all_ports)
        propagate_clocks(blocks)
        text = []
        for block in blocks:
            if text and block.blank:
                text.append("")
            text += block.comment
            text += block.lines
        texts[corner] = text
        renderers[corner] = renderer
    first, *others = CORNERS
    for corner in others:
        if texts[corner] != texts[first]:
            for ours, theirs in zip(texts[first], texts[corner]):
                if ours != theirs:
                    raise HandoffError(f"{level}: the constraints differ between {first} and {corner}:\n"
                                       f"  {ours}\n  {theirs}")
            raise HandoffError(f"{level}: the constraints differ in length between {first} and {corner}")
    lines = []
    if renderers[first].used or renderers[first].registers:
        lines += arrival_table(level, renderers) + [""]
    lines += texts[first]
    body = "\n".join(lines) + "\n"
    stand_alone(body, set().union(*(set(record["procs"]) for record in records.values())), level)
    Path(path).write_text(body)


def stand_alone(text, procs, level):
    """The written file must use no file, helper or procedure outside itself."""
    code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    code = re.sub(r"\[(get_\w+) \{[^{}]*\}\]", r"[\1 {}]", code)
    code = re.sub(r"\{[^{}\s]*\}", "{}", code)
    for word in ("source", "/opt/", "read_sdc", "include"):
        if re.search(rf"(^|[\s\[]){re.escape(word)}", code):
            raise HandoffError(f"{level}: the written constraints still use '{word}'")
    for name in procs:
        if re.search(rf"(^|[\s\[]){re.escape(name)}(\s|\]|$)", code):
            raise HandoffError(f"{level}: the written constraints still call {name}")
    variables = set(re.findall(r"\$(\w+)", code))
    if variables - {"bmrx_corner", f"{level}_arrival", f"{level}_register"}:
        raise HandoffError(f"{level}: the written constraints use variables {sorted(variables)}")


# the table of exceptions

def summary(groups):
    """Names folded to patterns, with a count."""
    parts = []
    for kind, names in groups:
        patterns = []
        for name in names:
            pattern = re.sub(r"\$_[A-Za-z0-9_]+?_(?=/|$)", "", name)
            pattern = re.sub(r"\[\d+\]", "[*]", pattern)
            if pattern not in patterns:
                patterns.append(pattern)
        if len(patterns) > 3:
            folded = []
            for pattern in patterns:
                pattern = re.sub(r"\d+", "*", pattern)
                if pattern not in folded:
                    folded.append(pattern)
            patterns = folded
        shown = ", ".join(f"``{pattern}``" for pattern in patterns[:3])
        if len(patterns) > 3:
            shown += f" and {len(patterns) - 3} more"
        if len(names) > 1:
            shown += f" ({len(names)} {NOUN_OF_KIND.get(kind, kind)}s)"
        parts.append(shown)
    return "; ".join(parts)


def option_objects(words, option):
    groups = {}
    for index, word in enumerate(words[:-1]):
        if word.get("text") == option and "objects" in words[index + 1]:
            for kind, names in words[index + 1]["objects"]:
                for name in names:
                    groups.setdefault(kind, [])
                    if name not in groups[kind]:
                        groups[kind].append(name)
    return list(groups.items())


def positional_objects(words):
    groups = {}
    for index, word in enumerate(words):
        previous = words[index - 1].get("text", "") if index else ""
        if "objects" in word and not previous.startswith("-"):
            for kind, names in word["objects"]:
                groups.setdefault(kind, []).extend(names)
    return list(groups.items())


def phrase(call):
    command = call["command"]
    texts = [word["text"] for word in call["args"] if "text" in word]
    values = [text for text in texts if not text.startswith("-") or re.fullmatch(r"-[\d.]+", text)]
    value = values[0] if values else ""
    flags = [text for text in texts if text.startswith("-") and not re.fullmatch(r"-[\d.]+", text)]
    if command == "set_max_delay":
        return f"max delay {value} ps" + (" without clock latency" if "-ignore_clock_latency" in flags else "")
    if command == "set_min_delay":
        return f"min delay {value} ps"
    if command == "set_false_path":
        if "-hold" in flags:
            return "no hold check"
        if "-setup" in flags:
            return "no setup check"
        return "false path"
    if command == "set_case_analysis":
        return f"case analysis {value}"
    if command == "set_multicycle_path":
        side = " (hold)" if "-hold" in flags else ""
        return f"multicycle {value}{side}"
    if command == "set_data_check":
        side = "hold " if "-hold" in flags else "setup " if "-setup" in flags else ""
        return f"{side}data check {value} ps"
    return " ".join([command] + texts)


def exception_rows(records):
    """One row for each statement that makes exceptions, with the modes where it makes the same ones."""
    found = {}
    order = []
    for mode, record in records.items():
        for call in record["calls"]:
            if call["command"] not in EXCEPTIONS and "skew" not in call["command"]:
                continue
            _, statement = place(call)
            key = (statement.path, statement.start)
            if (key, mode) not in found:
                found[(key, mode)] = {"statement": statement, "calls": []}
                if key not in order:
                    order.append(key)
            calls = found[(key, mode)]["calls"]
            if not any(call["command"] == other["command"] and call["args"] == other["args"] for other in calls):
                calls.append(call)

    rows = {}
    for key in order:
        for mode in records:
            if (key, mode) not in found:
                continue
            statement = found[(key, mode)]["statement"]
            calls = found[(key, mode)]["calls"]
            phrases = []
            for call in calls:
                text = phrase(call)
                if text not in phrases:
                    phrases.append(text)
            words = [word for call in calls for word in call["args"]]
            if calls[0]["command"] == "set_case_analysis":
                start, end = summary(positional_objects(words)), ""
            else:
                start = summary(option_objects(words, "-from")) or "any"
                end = summary(option_objects(words, "-to")) or "any"
                through = summary(option_objects(words, "-through"))
                if through:
                    end += f", through {through}"
            reason = " ".join(line.lstrip("# ").strip() for line in statement.reason if line)
            if not reason:
                raise HandoffError(f"{statement.path}:{statement.start} has an exception without a reason")
            command = calls[0]["command"]
            rank = EXCEPTIONS.index(command) if command in EXCEPTIONS else len(EXCEPTIONS)
            row = (rank, order.index(key), ", ".join(phrases), start, end, reason)
            rows.setdefault(row, []).append(mode)
    result = sorted(rows.items(), key=lambda item: item[0][:2])
    return [(row[2], row[3], row[4], ", ".join(modes), row[5]) for row, modes in result]


def write_table(records, path):
    lines = [
        "Timing exceptions",
        "-----------------",
        "",
        "Every path between two of the block's clocks goes through a synchronizer, a Gray-coded pointer or a bus",
        "held behind a request and acknowledge. Each such crossing is bounded by a maximum delay from the launching",
        "clock pin (``set_max_delay -ignore_clock_latency``) and has no hold check, because the clocks are",
        "asynchronous. No crossing is cut by a full false path. In scan shift the same bounds stay on paths that the",
        "shift clock now launches and captures, and their hold checks stay off because no scan flop captures D while",
        "``scan_en`` is high. The scan outputs carry no data in functional mode, so the top cuts their paths, while",
        "the partition times each against its own chain's clock with the north budget.",
        "",
    ]
    skew = any(call["command"] == "set_data_check" or "skew" in call["command"]
               for level in records.values() for record in level.values() for call in record["calls"])
    if skew:
        lines += [
            "Bus-skew bounds are setup data checks (``set_data_check``) between pins of one crossing, each with the",
            "reason of its crossing.",
            "",
        ]
    else:
        lines += [
            "The constraints hold no bus-skew bound yet. The spread of each Gray bus is measured on the routed design",
            "instead.",
            "",
        ]
    lines += ["The tables give every exception of both modes with the reason written beside it in the constraints.",
              ""]
    titles = {"bmrx_port": "Partition ``bmrx_port``", "bmrx_top": "Top ``bmrx_top``"}
    for level, modes in records.items():
        lines += [titles[level], "~" * len(titles[level]), "", ".. list-table::", "   :header-rows: 1",
                  "   :widths: 18 22 22 10 28", "",
                  "   * - exception", "     - from", "     - to", "     - modes", "     - reason"]
        for row in exception_rows(modes):
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}".rstrip() for cell in row[1:]]
        lines.append("")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


# layout sessions

def run_session(timer, environment, log, timeout):
    command = shlex.split(timer) + [str(SESSION)]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **environment), timeout=timeout)
        except subprocess.TimeoutExpired:
            raise HandoffError(f"the session ran past {timeout} s (log {log})")
    lines = Path(log).read_text().splitlines()
    if result.returncode != 0 or "handoff done" not in lines:
        sys.stdout.write("\n".join(lines[-15:]) + "\n")
        raise HandoffError(f"the session stopped before its end (log {log})")
    return lines


class Level:
    def __init__(self, name, build, libs, options):
        self.name = name
        self.netlist = Path(build) / "final.v"
        self.spef = Path(build) / "final.spef"
        self.libs = libs
        for path in [self.netlist, self.spef] + [lib for corner in libs.values() for lib in corner]:
            if not Path(path).is_file():
                raise HandoffError(f"missing input: {path}")
        self.options = options

    def session(self, role, corner, sdc, out, extra=None):
        out.mkdir(parents=True, exist_ok=True)
        environment = {
            "HANDOFF_ROLE": role, "HANDOFF_OUT": str(out), "HANDOFF_LIBS": " ".join(map(str, self.libs[corner])),
            "HANDOFF_NETLIST": str(self.netlist), "HANDOFF_SPEF": str(self.spef), "HANDOFF_TOP": self.name,
            "HANDOFF_SDC": str(sdc), "HANDOFF_CONSTRAINTS": str(self.options.constraints),
        }
        environment.update(extra or {})
        started = time.monotonic()
        lines = run_session(self.options.timer, environment, out / "session.log", self.options.timeout)
        print(f"session: {role} {self.name} {Path(sdc).name} {corner} in {time.monotonic() - started:.0f} s")
        return lines


def all_ports(netlist, module):
    """Port names of a module in a written netlist, buses by bit."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise HandoffError(f"{netlist} has no module {module}")
    body = text[start.start():text.index("endmodule", start.start())]
    names = []
    for _, width, rest in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in rest.split(","):
            name = name.strip().lstrip("\\").strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                names += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names.append(name)
    return names


def timing(lines, out):
    """Worst slacks, warnings while reading, check_setup's findings and every endpoint's slack."""
    result = {"warnings": [], "worst": {}}
    reading = False
    for line in lines:
        if line == "handoff read begin":
            reading = True
        elif line == "handoff read end":
            reading = False
        elif reading and re.search(r"warning|error", line, re.I):
            result["warnings"].append(line)
        elif line.startswith("handoff worst "):
            side, value = line.split()[2:4]
            result["worst"][side] = float(value) if value != "INF" else None
    findings = []
    heading = None
    for line in (out / "check_setup.rpt").read_text().splitlines():
        if line.startswith("Warning"):
            heading = re.sub(r"^Warning: There (is|are) \d+ (.*?)s?\.$", r"\2", line)
        elif line.startswith("  ") and heading:
            findings.append(f"{heading} {line.strip()}")
        elif line.strip():
            findings.append(line.strip())
    result["check_setup"] = findings
    slacks = {}
    for line in (out / "endpoints.txt").read_text().splitlines():
        side, pin, slack = line.split()
        slacks[(side, pin)] = float(slack) if slack != "INF" else None
    result["endpoints"] = slacks
    return result


def compare(level, mode, corner, project, written, failures):
    key = f"{level} {mode} {corner}"
    print(f"{key}:")
    for side, name in (("max", "setup"), ("min", "hold")):
        ours = project["worst"].get(side)
        theirs = written["worst"].get(side)
        shown = [f"{value:.1f}" if value is not None else "none" for value in (ours, theirs)]
        print(f"  worst {name} slack: project {shown[0]} ps, written {shown[1]} ps")
        if (ours is None) != (theirs is None) or (ours is not None and abs(ours - theirs) > TOLERANCE_PS):
            failures.append(f"{key}: worst {name} slack {shown[1]} ps, the project's constraints give {shown[0]} ps")
    ends = set(project["endpoints"]) | set(written["endpoints"])
    missing = [end for end in ends if end not in written["endpoints"]]
    extra = [end for end in ends if end not in project["endpoints"]]
    moved = []
    for end in ends:
        ours = project["endpoints"].get(end)
        theirs = written["endpoints"].get(end)
        if end in missing or end in extra:
            continue
        if (ours is None) != (theirs is None) or (ours is not None and abs(ours - theirs) > TOLERANCE_PS):
            moved.append((end, ours, theirs))
    print(f"  endpoints: {len(project['endpoints'])} timed, {len(moved)} with another slack, "
          f"{len(missing)} untimed and {len(extra)} newly timed by the written constraints")
    for (side, pin), ours, theirs in sorted(moved, key=lambda item: -abs((item[1] or 0) - (item[2] or 0)))[:5]:
        failures.append(f"{key}: {'setup' if side == 'max' else 'hold'} slack at {pin} is {theirs} ps, "
                        f"the project's constraints give {ours} ps")
    for side, pin in sorted(missing)[:5]:
        failures.append(f"{key}: {pin} has no {'setup' if side == 'max' else 'hold'} path with the written constraints")
    for side, pin in sorted(extra)[:5]:
        failures.append(f"{key}: {pin} has a {'setup' if side == 'max' else 'hold'} path only with the written "
                        f"constraints")
    for line in written["warnings"]:
        failures.append(f"{key}: reading the written constraints: {line}")
    new = [finding for finding in written["check_setup"] if finding not in project["check_setup"]]
    for finding in new:
        failures.append(f"{key}: check_setup: {finding}")
    shared = {}
    for finding in written["check_setup"]:
        if finding in project["check_setup"]:
            heading, name = finding.rsplit(" ", 1)
            shared.setdefault(heading, []).append(name)
    for heading, names in shared.items():
        bounded = [name for name in names if project["endpoints"].get(("max", name)) is not None]
        note = f", {len(bounded)} of them bounded by a max delay alone" if bounded else ""
        plural = "s" if len(names) > 1 else ""
        print(f"  check_setup: {len(names)} {heading}{plural}, as with the project's constraints{note}: "
              f"{summary([('Pin', names)]).replace('``', '')}")
    if not written["check_setup"]:
        print("  check_setup: clean")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--port-build", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--libs-ss", nargs="+", required=True, help="slow corner Liberty, SRAM included")
    parser.add_argument("--libs-ff", nargs="+", required=True, help="fast corner Liberty, SRAM included")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in a layout session")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True, help="folder of the written constraints")
    parser.add_argument("--work", required=True, help="folder of the sessions")
    parser.add_argument("--table", help="reStructuredText section of the exceptions")
    parser.add_argument("--only", nargs="+", metavar="LEVEL.MODE", help="these files alone")
    parser.add_argument("--check-only", action="store_true", help="check the files in --out, write nothing")
    options = parser.parse_args()
    options.constraints = Path(options.constraints).resolve()
    out = Path(options.out)
    work = Path(options.work)

    failures = []
    try:
        wanted = [(level, mode) for level in LEVELS for mode in MODES]
        if options.only:
            wanted = [tuple(item.split(".", 1)) for item in options.only]
            if any(item not in [(level, mode) for level in LEVELS for mode in MODES] for item in wanted):
                raise HandoffError(f"--only takes LEVEL.MODE of {LEVELS} and {MODES}")
        libs = {corner: getattr(options, f"libs_{corner.lower()}") for corner in CORNERS}
        port = Level("bmrx_port", options.port_build, libs, options)
        top_libs = {corner: libs[corner] + [Path(options.port_build) / f"bmrx_port_{corner}.lib"]
                    for corner in CORNERS}
        levels = {"bmrx_port": port, "bmrx_top": Level("bmrx_top", options.top_build, top_libs, options)}

        records = {}
        if not options.check_only:
            out.mkdir(parents=True, exist_ok=True)
            for level, mode in wanted:
                project = options.constraints / f"{level}.{mode}.sdc"
                corners = {}
                for corner in CORNERS:
                    folder = work / "record" / f"{level}.{mode}.{corner}"
                    levels[level].session("record", corner, project, folder)
                    corners[corner] = json.loads((folder / "record.json").read_text())
                records.setdefault(level, {})[mode] = corners["SS"]
                write_sdc(level, corners, all_ports(levels[level].netlist, level), out / f"{level}.{mode}.sdc")
                print(f"written: {out / f'{level}.{mode}.sdc'}")
            if options.table:
                if options.only:
                    raise HandoffError("the table needs every level and mode")
                write_table(records, options.table)
                print(f"written: {options.table}")

        for level, mode in wanted:
            project = options.constraints / f"{level}.{mode}.sdc"
            written = out / f"{level}.{mode}.sdc"
            if not written.is_file():
                raise HandoffError(f"missing input: {written}")
            for corner in CORNERS:
                base = work / "time" / f"{level}.{mode}.{corner}"
                lines = levels[level].session("time", corner, project, base / "project")
                ours = timing(lines, base / "project")
                lines = levels[level].session("time", corner, written, base / "written", {"HANDOFF_CORNER": corner})
                theirs = timing(lines, base / "written")
                compare(level, mode, corner, ours, theirs, failures)
    except HandoffError as error:
        print(f"hand-off constraints: FAIL, cannot run: {error}")
        sys.exit(1)

    if failures:
        for failure in failures:
            print(f"  differs: {failure}")
        print(f"hand-off constraints: FAIL ({len(failures)} differences)")
        sys.exit(1)
    print("hand-off constraints: PASS")


if __name__ == "__main__":
    main()
