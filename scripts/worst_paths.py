#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
KINDS = (
    ("func", SLOW, "setup", 5),
    ("scan", SLOW, "setup", 1),
    ("func", FAST, "hold", 5),
    ("scan", FAST, "hold", 1),
)
REVISIONS = {"nbfe": "A", "nbfe_b": "B"}
MODES = {"func": "functional", "scan": "scan"}
UNITS = (
    (r"u_core_reset_sync", "core reset synchronizer"),
    (r"u_dfe_rx", "DFE input"),
    (r"u_pt_pipe", "pass-through stages"),
    (r"g_channel\[(\d+)\]\.u_channel", "channel {}"),
    (r"g_capture\[(\d+)\]\.u_port", "capture port {}"),
    (r"u_fft", "FFT"),
    (r"u_set_control", "set control"),
    (r"u_combiner", "combiner"),
    (r"g_accumulator\[(\d+)\]\.u_accumulator", "accumulator {}"),
    (r"u_demod_tx", "demodulator output"),
    (r"u_ctrl", "grant control"),
    (r"u_ring_node", "ring node"),
)
REPEATER = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")

# the reports print four decimals and sta.tsv six
MATCH = 0.00006


class Failure(Exception):
    pass


class Row:
    def __init__(self, number, line, fanout, cap, slew, delay, time, text):
        self.number = number
        self.line = line
        self.fanout = fanout
        self.cap = cap
        self.slew = slew
        self.delay = delay
        self.time = time
        self.text = text
        self.edge = None
        self.pin = None
        self.cell = None
        found = re.fullmatch(r"([\^v]) (.+)", text)
        body = found.group(2) if found else text
        if found:
            self.edge = found.group(1)
        pin = re.fullmatch(r"(\S+) \(([^()\s]+)\)", body)
        if pin and not body.startswith("slack "):
            self.pin, self.cell = pin.groups()
        self.body = body

    @property
    def instance(self):
        return self.pin.rsplit("/", 1)[0] if "/" in self.pin and self.cell not in ("in", "out") else self.pin


SPECIAL = re.compile(
    r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
    r"|(input|output) external delay|max_delay|min_delay|clock uncertainty|clock reconvergence pessimism"
    r"|library (setup|hold|recovery|removal) time|data (arrival|required) time|slack \((MET|VIOLATED)\)")


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


def number(text, where, kind=float):
    try:
        return kind(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}")


def columns(header, where):
    names = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]
    if header.split() != names:
        raise Failure(f"{where}: unexpected column header: {header.strip()}")
    ends = [header.index(name) + len(name) for name in names[:-1]]
    return ends


def parse_row(line_number, line, ends, where):
    fields = []
    start = 0
    for end in ends:
        fields.append(line[start:end].strip())
        start = end
    text = line[start:].strip()
    if not text:
        raise Failure(f"{where}: row without description: {line.rstrip()}")
    values = [number(value, where, int if column == 0 else float) if value else None
              for column, value in enumerate(fields)]
    row = Row(line_number, line.rstrip("\n"), *values, text)
    if not SPECIAL.fullmatch(row.body) and row.pin is None:
        raise Failure(f"{where}: cannot parse row: {line.rstrip()}")
    if row.time is None:
        raise Failure(f"{where}: row without time: {line.rstrip()}")
    return row


def read_report(path):
    with open(need(path)) as handle:
        lines = handle.readlines()
    paths = []
    at = 0
    while at < len(lines):
        line = lines[at].rstrip("\n")
        if not line.strip() or (not paths and re.match(r"\[(WARNING|INFO) ", line)):
            at += 1
            continue
        if not line.startswith("Startpoint: "):
            raise Failure(f"{path}:{at + 1}: expected a path, found: {line}")
        path_data, at = read_path(path, lines, at)
        paths.append(path_data)
    if not paths:
        raise Failure(f"{path}: no path in the report")
    return paths


def point(lines, at, label, path):
    where = f"{path}:{at + 1}"
    found = re.fullmatch(label + r": (\S+)(?: \((.*)\))?", lines[at].rstrip("\n")) if at < len(lines) else None
    if not found:
        raise Failure(f"{where}: expected '{label}:'")
    name, remark = found.groups()
    at += 1
    if remark is None:
        more = re.fullmatch(r"\s+\((.*)\)", lines[at].rstrip("\n")) if at < len(lines) else None
        if not more:
            raise Failure(f"{path}:{at + 1}: expected the kind of {label.lower()} {name}")
        remark = more.group(1)
        at += 1
    return name, remark, at


def read_path(path, lines, at):
    first = at
    start, start_remark, at = point(lines, at, "Startpoint", path)
    end, end_remark, at = point(lines, at, "Endpoint", path)
    fields = {}
    for label in ("Path Group", "Path Type"):
        found = re.fullmatch(label + r": (.+)", lines[at].rstrip("\n")) if at < len(lines) else None
        if not found:
            raise Failure(f"{path}:{at + 1}: expected '{label}:'")
        fields[label] = found.group(1)
        at += 1
    while at < len(lines) and not lines[at].strip():
        at += 1
    if at + 1 >= len(lines):
        raise Failure(f"{path}:{at + 1}: report ends inside the path to {end}")
    ends = columns(lines[at], f"{path}:{at + 1}")
    header = at
    at += 1
    rows = []
    while True:
        if at >= len(lines):
            raise Failure(f"{path}: report ends inside the path to {end}, before its slack")
        line = lines[at]
        at += 1
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        row = parse_row(at, line, ends, f"{path}:{at}")
        rows.append(row)
        if row.body.startswith("slack "):
            break
    return {
        "file": path, "first": first, "header": header, "lines": lines,
        "start": start, "start_remark": start_remark, "end": end, "end_remark": end_remark,
        "group": fields["Path Group"], "type": fields["Path Type"], "rows": rows,
    }, at


def unit(name):
    if "/" not in name:
        return None
    top = name.split("/", 1)[0]
    for pattern, label in UNITS:
        found = re.fullmatch(pattern, top)
        if found:
            return label.format(*found.groups())
    raise Failure(f"{name}: no unit is known for {top}")


def first(rows, test, what, path):
    for index, row in enumerate(rows):
        if test(row):
            return index
    raise Failure(f"{path['file']}:{path['rows'][0].number}: path to {path['end']} has no {what}")


def analyse(path):
    rows = path["rows"]
    where = f"{path['file']}:{rows[0].number}"
    arrival_at = first(rows, lambda row: row.body == "data arrival time", "data arrival time", path)
    required_at = first(rows, lambda row: row.body == "data required time", "data required time", path)
    launch, capture = rows[:arrival_at], rows[arrival_at + 1:required_at]
    slack_row = rows[-1]
    result = {"slack": slack_row.time, "met": "MET" in slack_row.body, "arrival": rows[arrival_at].time}

    edges = [row for row in launch if row.body.startswith("clock ") and row.body.endswith(" edge)")]
    launch_edge = edges[0].time if edges else 0.0
    external = [index for index, row in enumerate(launch) if row.body == "input external delay"]
    if external:
        index = external[0]
        before = launch[index - 1] if index else None
        result["launch_latency"] = before.time - launch_edge if before is not None and before.pin else 0.0
        result["input_delay"] = launch[index].delay
        data_from = index + 1
        result["launch_point"] = launch[index]
        result["launch_rows"] = ([before] if before is not None and before.pin else []) + [launch[index]]
    else:
        index = first(launch, lambda row: row.pin and row.instance == path["start"] and row.fanout is None,
                      f"clock pin of {path['start']}", path)
        result["launch_latency"] = launch[index].time - launch_edge
        result["input_delay"] = 0.0
        data_from = index + 1
        result["launch_point"] = launch[index]
        result["launch_rows"] = [launch[index]]
    data = [row for row in launch[data_from:] if row.pin]
    if not data:
        raise Failure(f"{where}: path to {path['end']} has no data rows")
    last = data[-1]
    if not (last.pin == path["end"] or last.pin.startswith(path["end"] + "/")):
        raise Failure(f"{where}: last data row {last.pin} is not on the endpoint {path['end']}")
    result["data"] = data
    result["delay"] = result["arrival"] - result["launch_point"].time

    stages, repeaters, logic, wire, start_delay = [], [], 0.0, 0.0, 0.0
    macro = {}
    for row in data:
        if row.delay is None:
            raise Failure(f"{path['file']}:{row.number}: data row without delay")
        if row.cell in ("in", "out") or row.fanout is None:
            wire += row.delay
        elif row.instance == path["start"]:
            start_delay += row.delay
            if not row.cell.startswith("sg13g2_"):
                macro["start"] = (row.cell, row.delay)
        elif REPEATER.match(row.cell):
            repeaters.append(row)
            wire += row.delay
        else:
            stages.append(row)
            logic += row.delay
            if not row.cell.startswith("sg13g2_"):
                macro.setdefault("through", (row.cell, row.delay))
    result.update(stages=stages, repeaters=repeaters, logic=logic, wire=wire, start_delay=start_delay)

    edges = [row for row in capture if row.body.startswith("clock ") and row.body.endswith(" edge)")]
    bound = [row for row in capture if row.body in ("max_delay", "min_delay")]
    capture_edge = edges[0].time if edges else 0.0
    result["bound"] = bound[0].delay if bound else None
    output = [index for index, row in enumerate(capture) if row.body == "output external delay"]
    clock_pins = [row for row in capture if row.pin and row.instance == path["end"] and row.fanout is None]
    if output:
        before = capture[output[0] - 1] if output[0] else None
        result["capture_latency"] = before.time - capture_edge if before is not None and before.pin else 0.0
        result["output_delay"] = capture[output[0]].delay
        result["capture_point"] = capture[output[0]]
    elif clock_pins:
        result["capture_latency"] = clock_pins[0].time - capture_edge
        result["output_delay"] = 0.0
        result["capture_point"] = clock_pins[0]
    elif bound:
        result["capture_latency"] = 0.0
        result["output_delay"] = 0.0
        result["capture_point"] = bound[0]
    else:
        raise Failure(f"{where}: path to {path['end']} has no capture clock pin, output delay or path bound")
    checks = [row for row in capture if row.body.startswith("library ")]
    if output and not checks:
        # an output port has no library check: its output delay, counted above, stands in for it
        result["check"] = "output"
        result["check_time"] = 0.0
        result["check_row"] = result["capture_point"]
    elif len(checks) != 1:
        raise Failure(f"{where}: path to {path['end']} has {len(checks)} library check rows")
    else:
        result["check"] = checks[0].body.split()[1]
        result["check_time"] = checks[0].delay
        result["check_row"] = checks[0]
    end_cell = last.cell
    if not end_cell.startswith("sg13g2_") and end_cell not in ("in", "out"):
        macro["end"] = (end_cell, checks[0].delay)
    pessimism = [row.delay for row in capture if row.body == "clock reconvergence pessimism"]
    result["pessimism"] = pessimism[0] if pessimism else 0.0
    result["skew"] = result["capture_latency"] - result["launch_latency"]
    result["macro"] = macro
    result["units"] = crossed([path["start"]] + [row.instance for row in data])
    return result


def crossed(names):
    units = []
    for name in names:
        label = unit(name)
        if label and (not units or units[-1] != label):
            units.append(label)
    return units


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def limiter(path, facts):
    cells = facts["stages"] + facts["repeaters"]
    count = len(cells)
    if path["type"] == "max":
        skew_cost = max(0.0, -(facts["skew"] + facts["pessimism"]))
        terms = {
            "logic": facts["logic"],
            "wire": facts["wire"],
            "skew": skew_cost,
            "macro": sum(value for _, value in facts["macro"].values()),
            "interface": facts["input_delay"] + facts["output_delay"],
        }
        cause = max(terms, key=terms.get)
        total = facts["delay"]
        if cause == "logic":
            weak = sum(1 for row in cells if row.cell.endswith("_1"))
            text = (f"logic depth ({plural(count, 'stage')}, {len(facts['stages'])} logic, {weak} of drive 1, "
                    f"{facts['logic']:.2f} of {total:.2f} ns in logic)")
        elif cause == "wire":
            fanout = sum(row.fanout for row in facts["repeaters"]) / max(1, len(facts["repeaters"]))
            tree = ", fanout tree" if fanout >= 4 else ""
            text = (f"long net ({plural(len(facts['repeaters']), 'buffer')}, {facts['wire']:.2f} of {total:.2f} ns "
                    f"in buffers and wires{tree})")
        elif cause == "skew":
            text = f"clock skew (capture {skew_cost:.3f} ns earlier than launch)"
        elif cause == "macro":
            text = ", ".join(macro_text(side, cell, value) for side, (cell, value) in facts["macro"].items())
        else:
            text = f"external delay ({terms['interface']:.2f} ns)"
        if facts["bound"] is not None:
            text += f", {facts['bound']:.2f} ns bound"
        if cause != "skew" and skew_cost >= 0.1:
            text += f", skew costs {skew_cost:.3f} ns"
        facts["skew_cost"] = skew_cost
        return cause, text
    skew_cost = max(0.0, facts["skew"] + facts["pessimism"])
    facts["skew_cost"] = skew_cost
    hold_time = facts["check_time"]
    through = f"{plural(count, 'stage')}, {facts['delay']:.3f} ns"
    if "end" in facts["macro"] and hold_time >= skew_cost:
        cell, value = facts["macro"]["end"]
        return "macro", f"macro ({cell} hold time {value:.3f} ns), {through}"
    if skew_cost > 0.0 and skew_cost >= hold_time:
        reference = "the input delay's reference" if path["start_remark"].startswith("input") else "launch"
        return "skew", f"clock skew (capture {skew_cost:.3f} ns after {reference}), {through}"
    return "logic", f"short path ({through})"


def macro_text(side, cell, value):
    if side == "start":
        return f"macro ({cell} clock-to-output {value:.2f} ns)"
    if side == "end":
        return f"macro ({cell} setup {value:.2f} ns)"
    return f"macro ({cell} in the path, {value:.2f} ns)"


TABLES = {}


def read_tsv(path):
    if path in TABLES:
        return TABLES[path]
    worst, slacks = {}, {"max": [], "min": []}
    with open(need(path)) as handle:
        for index, line in enumerate(handle, 1):
            where = f"{path}:{index}"
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in slacks:
                    raise Failure(f"{where}: cannot parse: {line.rstrip()}")
                worst[fields[1]] = number(fields[2], where)
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    raise Failure(f"{where}: cannot parse: {line.rstrip()}")
                slacks[fields[1]].append((number(fields[4], where), fields[5], fields[6]))
    for side in slacks:
        if side not in worst:
            raise Failure(f"{path}: no worst {side} slack")
        slacks[side].sort()
    TABLES[path] = worst, slacks
    return worst, slacks


def collect(run, mode, corner, side, count, figures):
    folder = os.path.join(run, "timing", mode, corner)
    report = os.path.join(folder, f"{side}.rpt")
    paths = read_report(report)
    kind = "max" if side == "setup" else "min"
    for path in paths:
        if path["type"] != kind:
            raise Failure(f"{report}:{path['first'] + 1}: path type {path['type']} in a {side} report")
        path["facts"] = analyse(path)
    paths.sort(key=lambda path: path["facts"]["slack"])
    chosen = paths[:count]
    if len(chosen) < count:
        raise Failure(f"{report}: {len(chosen)} paths, {count} needed")

    worst, slacks = read_tsv(os.path.join(folder, "sta.tsv"))
    listed = slacks[kind][:count]
    if len(listed) < count:
        raise Failure(f"{folder}/sta.tsv: fewer than {count} {kind} slacks")
    for path, (slack, pin, _) in zip(chosen, listed):
        endpoint = path["facts"]["data"][-1].pin
        known = [value for value, other, _ in slacks[kind] if other == endpoint]
        if abs(path["facts"]["slack"] - slack) > MATCH or not any(abs(value - path["facts"]["slack"]) <= MATCH
                                                                  for value in known):
            raise Failure(f"{report}: path to {endpoint} at {path['facts']['slack']:.4f} ns does not match the "
                          f"endpoint slacks in sta.tsv ({slack:.6f} ns at {pin}); the report may hold too few paths")
    name = f"{side}_slack_{mode}_{corner}_ns"
    if name not in figures:
        raise Failure(f"{run}/report.json: no figure {name}")
    check = {
        "report": chosen[0]["facts"]["slack"], "tsv": worst[kind], "json": figures[name],
        "equal": abs(chosen[0]["facts"]["slack"] - worst[kind]) <= MATCH
        and abs(worst[kind] - figures[name]) <= 1e-6,
    }
    if not check["equal"]:
        raise Failure(f"{report}: worst slack {check['report']:.4f} ns, sta.tsv {worst[kind]:.6f} ns, "
                      f"report.json {figures[name]:.6f} ns")
    return chosen, check


def literal(name):
    return f"``{name}``"


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for cells in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def excerpt(path):
    facts = path["facts"]
    lines = path["lines"]
    data = facts["data"]
    head = facts["launch_rows"] + data[:2]
    tail = data[-2:] if len(data) > 4 else data[2:]
    skipped = len(data) - 2 - len(tail)
    wanted = ("data arrival time", "clock uncertainty", "clock reconvergence pessimism", "data required time")
    capture = [row for row in path["rows"] if row.body in wanted or row is facts["capture_point"]
               or row is facts["check_row"]]
    arrival = capture.index(next(row for row in capture if row.body == "data arrival time"))
    required = capture.index(next(row for row in capture if row.body == "data required time"))
    text = [lines[number].rstrip("\n") for number in range(path["first"], path["header"] + 2)
            if not lines[number].startswith("Path Type")]
    text += [row.line for row in head]
    if skipped > 0:
        text.append(f"    [{skipped} rows left out]")
    text += [row.line for row in tail]
    text += [row.line for row in capture[arrival:required + 1]]
    text.append(path["rows"][-1].line)
    return text


def register(name):
    return re.sub(r"(\[\d+\])?(\$\S*)?$", "", name.rsplit("/", 1)[-1])


def ordered(items):
    seen = []
    for item in items:
        if item not in seen:
            seen.append(item)
    return seen


def words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def advice(kinds):
    groups = {}
    for (mode, _, side, _), (paths, _) in kinds:
        for path in paths:
            groups.setdefault((side, path["cause"]), []).append((mode, path))
    sentences = []
    for (side, cause), members in groups.items():
        modes = ordered(mode for mode, _ in members)
        paths = [path for _, path in members]
        units = ordered(label if label[-1].isdigit() else "the " + label
                        for path in paths for label in path["facts"]["units"]) or ["the top level"]
        many = len(paths) > 1
        subject = (f"The {' and '.join(MODES[mode] for mode in modes)} {side} "
                   f"{'paths' if many else 'path'} in {words(units)}")
        sentences.append(remedy(side, cause, subject, many, paths))
    return " ".join(sentences)


def remedy(side, cause, subject, many, paths):
    are = "are" if many else "is"
    starts = words(ordered(register(path["start"]) for path in paths))
    ends = words(ordered(register(path["end"]) for path in paths))
    if side == "setup" and cause == "logic":
        text = (f"{subject} {are} limited by logic depth. The logic from {starts} to {ends} would be restructured "
                "first, by computing part of it a cycle earlier or by a faster form of its arithmetic, and a "
                "pipeline stage would follow if the unit's latency allows one. Upsizing the drive-1 cells on the "
                "path is the step that leaves the RTL alone.")
        if sum(1 for path in paths if path["facts"]["skew_cost"] >= 0.1) * 2 > len(paths):
            text += (f" Useful skew would also help, because the clock of {ends} arrives earlier than that of "
                     f"{starts}.")
        return text
    if side == "setup" and cause == "wire":
        return (f"{subject} {are} limited by a long buffered net from {starts}. Its driver would be replicated per "
                "unit or placed nearer its loads, so that each branch is shorter, and the long segments would get "
                "stronger buffers.")
    if side == "setup" and cause == "skew":
        return (f"{subject} {are} limited by clock skew, and useful skew would be tried first, a later clock on "
                f"{ends} or an earlier one on {starts}.")
    if cause == "macro":
        return (f"{subject} {are} limited by the macro's own timing. The macro or its pins would be moved toward "
                "the logic it talks to, or a register stage added on the macro's side of the path.")
    if cause == "interface":
        return (f"{subject} {are} set by the external delay, which belongs to the interface specification "
                "rather than to the layout.")
    margins = [path["facts"].get("setup_slack") for path in paths]
    room = ""
    if all(value is not None for value in margins):
        room = (f", which fits because the same endpoints keep at least {min(margins):.3f} ns of setup slack at "
                "the slow corner")
    if cause == "skew":
        return (f"{subject} {are} limited by clock skew, the capture clock arriving after the launch clock or the "
                f"input delay's reference. A delay cell at each endpoint would be tried first{room}. Balancing "
                "the two clock branches is the alternative that leaves the data path alone.")
    return f"{subject} {are} short paths, and a delay cell on each would be tried first{room}."


def summary(runs, mode, side):
    values = []
    for _, _, kinds in runs:
        for (kind_mode, _, kind_side, _), (paths, _) in kinds:
            if (kind_mode, kind_side) == (mode, side):
                values.append(paths[0]["facts"]["slack"])
    labels = [os.path.basename(os.path.normpath(run)) for run, _, _ in runs]
    if len(set(f"{value:+.4f}" for value in values)) == 1:
        where = "in both" if len(values) == 2 else ("in every run" if len(values) > 2 else f"in {labels[0]}")
        return f"{values[0]:+.4f} ns {where}"
    return words(f"{value:+.4f} ns in {label}" for value, label in zip(values, labels))


def render(runs):
    labels = [os.path.basename(os.path.normpath(run)) for run, _, _ in runs]
    revisions = words(f"revision {revision}" for _, revision, _ in runs)
    met = all(path["facts"]["met"] for _, _, kinds in runs for _, (paths, _) in kinds for path in paths)
    out = ["Worst timing paths", "==================", ""]
    out.append("This page is written by scripts/worst_paths.py from the sign-off folders named below, "
               "and is not edited by hand.")
    out.append("")
    out.append(f"The worst timing paths of {revisions} of nbfe are read here from the sign-off runs "
               f"{words(labels)}. The worst functional setup slack at {SLOW} is {summary(runs, 'func', 'setup')}, "
               f"and the worst functional hold slack at {FAST} is {summary(runs, 'func', 'hold')}. In scan shift "
               f"the worst setup slack is {summary(runs, 'scan', 'setup')} and the worst hold slack "
               f"{summary(runs, 'scan', 'hold')}. "
               + ("Every path listed meets its check." if met else "Some of the paths listed violate their check."))
    out.append("")
    out.append("The paths are taken from the sign-off reports as they stand, without running the timer again. "
               "Each report holds the worst paths of every path group, so the worst paths of all groups are "
               "among them, and each path chosen is checked against the endpoint slacks that the same timer run "
               "listed (sta.tsv). The units of a path are the RTL instances at the top of the hierarchy that its "
               "cells belong to, in order, with the top-level buffers left out. Its stages are the cells between "
               "start point and end point. Buffers and delay cells count as wire and the other cells as logic, "
               "because the reports list no input pins and so do not split a stage into net and cell delay. "
               "Clock skew is the capture clock latency less the launch latency, with the reconvergence "
               "pessimism credited.")
    out.append("")
    for (run, revision, kinds), label in zip(runs, labels):
        title = f"Revision {revision} ({label})"
        out += [title, "-" * len(title), ""]
        rows = []
        for (mode, corner, side, _), (paths, _) in kinds:
            for path in paths:
                facts = path["facts"]
                rows.append([f"{mode} {facts['check']}", literal(path["start"]), literal(path["end"]),
                             f"{facts['slack']:+.4f}", ", ".join(facts["units"]) or "top level", path["text"]])
        out.append(f"Setup is read at {SLOW} and hold at {FAST}, from the reports of {label}.")
        out.append("")
        out += table(["Kind", "Start", "End", "Slack ns", "Units crossed", "Limited by"], rows)
        out.append("")
        checks = []
        for (mode, corner, side, _), (_, check) in kinds:
            checks.append([f"{mode} {side}", corner, f"{check['report']:+.4f}", f"{check['tsv']:+.6f}",
                           f"{check['json']:+.6f}", "yes" if check["equal"] else "no"])
        out.append("The worst slack of each kind equals the timer's worst slack for that mode and corner "
                   "(sta.tsv) and the figure published by sign-off (report.json):")
        out.append("")
        out += table(["Kind", "Corner", "Report ns", "sta.tsv ns", "report.json ns", "Equal"], checks)
        out.append("")
        for (mode, corner, side, _), (paths, _) in kinds:
            path = paths[0]
            out.append(f"Worst {MODES[mode]} {side} path, from timing/{mode}/{corner}/{side}.rpt of {label} "
                       f"(lines {path['first'] + 1} to {path['rows'][-1].number})::")
            out.append("")
            out += ["    " + line if line.strip() else "" for line in excerpt(path)]
            out.append("")
        out.append(advice(kinds))
        out.append("")
    return "\n".join(out).rstrip() + "\n"


def load(run):
    if not os.path.isdir(run):
        raise Failure(f"{run}: not a folder")
    with open(need(os.path.join(run, "report.json"))) as handle:
        try:
            record = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{run}/report.json: {error}")
    figures = record.get("figures")
    if not isinstance(figures, dict) or "name" not in record:
        raise Failure(f"{run}/report.json: no name or figures")
    revision = REVISIONS.get(record["name"], record["name"])
    kinds = []
    for kind in KINDS:
        paths, check = collect(run, *kind, figures)
        mode, _, side, _ = kind
        if side == "hold":
            _, slacks = read_tsv(os.path.join(run, "timing", mode, SLOW, "sta.tsv"))
            setup = {}
            for value, pin, _ in slacks["max"]:
                setup.setdefault(pin, value)
            for path in paths:
                path["facts"]["setup_slack"] = setup.get(path["facts"]["data"][-1].pin)
        for path in paths:
            path["cause"], path["text"] = limiter(path, path["facts"])
        kinds.append((kind, (paths, check)))
    return run, revision, kinds


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of sign-off runs as reStructuredText")
    parser.add_argument("runs", nargs="+", help="sign-off run folder, such as build/signoff/release-13a")
    parser.add_argument("--out", help="folder for worst_paths.rst, standard output if left out")
    args = parser.parse_args()
    try:
        text = render([load(run) for run in args.runs])
    except Failure as error:
        sys.exit(f"worst_paths: {error}")
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "worst_paths.rst"), "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
