#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

# corner, Liberty nominal voltage and temperature
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
MODES = ("func", "scan")
VIEW_FILES = (["nbfe.gds", "nbfe.lef", "nbfe.v"] + [f"nbfe_{mode}.sdc" for mode in MODES]
              + [f"nbfe_{corner}.lib" for corner in CORNERS] + [f"nbfe_{corner}.spef" for corner in CORNERS])

# pin edges of each revision, first match wins
COMMON_SIDES = [
    ("pt_in[*", "west"), ("dfe_*", "west"), ("pt_out[*", "east"),
    ("core_clk", "north"), ("core_rst_n", "north"), ("grant_*", "north"), ("sf_strobe", "north"),
    ("ring_*", "north"), ("test_mode", "south"), ("scan_*", "south"),
]
SIDES = {
    "a": [("demod_*", "east")] + COMMON_SIDES,
    "b": [("demod_*", "south")] + COMMON_SIDES,
}
EDGE_LAYERS = {"north": "Metal2", "south": "Metal2", "west": "Metal3", "east": "Metal3"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}


class Findings:
    def __init__(self):
        self.errors = []
        self.notes = []

    def error(self, text):
        self.errors.append(text)

    def note(self, text):
        self.notes.append(text)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# netlist ports, and the port bits that an instance or assignment reads or drives
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    header = re.search(r"\bmodule\s+nbfe\s*\((.*?)\);", text, re.S)
    if not header:
        raise RuntimeError(f"{path}: no module nbfe")
    body = text[header.end():]
    ports = {}
    last = 0
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        msb = int(match.group(2)) if match.group(2) else None
        lsb = int(match.group(3)) if match.group(3) else None
        for bit in bits(match.group(4), msb, lsb):
            ports[bit] = match.group(1)
        last = match.end()
    if not ports:
        raise RuntimeError(f"{path}: module nbfe declares no ports")
    used = set(re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", body[last:]))
    return ports, used


def read_lef(path):
    with open(path) as file:
        lines = [line.split("#")[0].strip() for line in file]
    macro = None
    size = None
    pins = {}
    obstructions = set()
    layers = set()
    pin = None
    in_obs = False
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
            layer = None
        elif key == "OBS":
            in_obs = True
            pin = None
            layer = None
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            layers.add(layer)
            if in_obs:
                obstructions.add(layer)
        elif key == "RECT" and pin is not None:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    if macro != "nbfe" or size is None:
        raise RuntimeError(f"{path}: no macro nbfe with a size")
    return {"size": size, "pins": pins, "obstructions": obstructions, "layers": layers}


# Liberty as nested groups: (name, arguments, attributes, subgroups)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    with open(path) as file:
        tokens = [token for token in TOKEN.findall(file.read())
                  if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = value(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise RuntimeError(f"{path}: unexpected {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(value(tokens[position]))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                position += 1
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                attributes.setdefault(name, arguments)
                if tokens[position] == ";":
                    position += 1
        return attributes, groups

    if tokens[:2] != ["library", "("]:
        raise RuntimeError(f"{path}: not a Liberty library")
    name = value(tokens[2])
    position = 5
    attributes, groups = group_body()
    return name, attributes, groups


def liberty_pins(groups):
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != ["nbfe"]:
        raise RuntimeError("the library must hold exactly one cell, nbfe")
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1][0]] = group
        elif group[0] == "bus":
            for inner in group[3]:
                if inner[0] == "pin":
                    pins[inner[1][0]] = inner
    return pins


def pin_arcs(pin):
    arcs = set()
    first_delay = {}
    for group in pin[3]:
        if group[0] != "timing":
            continue
        related = group[2].get("related_pin")
        kind = group[2].get("timing_type", "combinational")
        arcs.add((related, kind))
        for table in group[3]:
            if kind == "rising_edge" and table[0] == "cell_rise" and "values" in table[2]:
                first_delay[related] = float(table[2]["values"][0].split(",")[0])
    return arcs, first_delay


# constraints written by the views, joined across line continuations
def objects(text, command):
    return [name for braced, bare in re.findall(r"\[%s (?:\{([^}]*)\}|([^\s\]]+))\]" % command, text)
            for name in (braced or bare).split()]


def read_sdc(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    sdc = {"clocks": {}, "inputs": {}, "outputs": {}, "cases": {}, "no_hold": set()}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        names = objects(line, "get_ports")
        if words[0] == "create_clock":
            period = float(re.search(r"-period ([0-9.]+)", line).group(1))
            clock_name = re.search(r"-name (\S+)", line).group(1)
            for name in names:
                sdc["clocks"][name] = (clock_name, period)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clocks = objects(line, "get_clocks")
            if not clocks or not names:
                raise RuntimeError(f"{path}: unread port delay: {line}")
            # the port is the last object of the command, after any reference pin
            kind = "inputs" if words[0] == "set_input_delay" else "outputs"
            sdc[kind].setdefault(names[-1], set()).add(clocks[0])
        elif words[0] == "set_case_analysis":
            for name in names:
                sdc["cases"][name] = words[1]
        elif words[0] == "set_false_path" and "-hold" in words and "-from" in words:
            start = line.split("-from", 1)[1].split("-to", 1)[0]
            sdc["no_hold"].update(objects(start, "get_ports"))
    return sdc


def side_of(shape, size):
    _, (x0, y0, x1, y1) = shape
    width, height = size
    edges = []
    if x0 <= 0.0:
        edges.append("west")
    if x1 >= width:
        edges.append("east")
    if y0 <= 0.0:
        edges.append("south")
    if y1 >= height:
        edges.append("north")
    return edges


def expected_side(revision, port):
    for pattern, side in SIDES[revision]:
        if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")):
            return side
    return None


def check_lef(path, revision, ports, findings):
    lef = read_lef(path)
    width, height = lef["size"]
    for port, direction in sorted(ports.items()):
        pin = lef["pins"].get(port)
        if pin is None:
            findings.error(f"LEF: {port} is missing")
            continue
        if pin["direction"] != direction:
            findings.error(f"LEF: {port} is {pin['direction']}, the netlist has {direction}")
        side = expected_side(revision, port)
        if side is None:
            findings.error(f"LEF: {port} has no side in revision {revision.upper()}'s pin plan")
            continue
        if not pin["shapes"]:
            findings.error(f"LEF: {port} has no shape")
        for shape in pin["shapes"]:
            edges = side_of(shape, lef["size"])
            if edges != [side]:
                findings.error(f"LEF: {port} at {shape[1]} lies on {' and '.join(edges) or 'no edge'}, "
                               f"expected {side}")
            elif shape[0] != EDGE_LAYERS[side]:
                findings.error(f"LEF: {port} is on {shape[0]}, expected {EDGE_LAYERS[side]} on the {side} edge")
        # revision B's window lies in the east half of the south edge
        if revision == "b" and port.startswith("demod_"):
            for _, (x0, _, _, _) in pin["shapes"]:
                if x0 < width / 2:
                    findings.error(f"LEF: {port} at x {x0} is west of the south edge's middle")
    for pin in sorted(set(lef["pins"]) - set(ports) - set(SUPPLIES)):
        findings.error(f"LEF: {pin} is no port of the netlist")
    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        if pin is None:
            findings.error(f"LEF: supply pin {supply} is missing")
            continue
        if pin["use"] != use:
            findings.error(f"LEF: {supply} has USE {pin['use']}, expected {use}")
        straps = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
        others = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
        if others:
            findings.error(f"LEF: {supply} has shapes on {', '.join(others)}, expected {SUPPLY_LAYER} only")
        upright = [rect for rect in straps if rect[3] - rect[1] > 0.5 * height and rect[2] - rect[0] < 10]
        if not upright:
            findings.error(f"LEF: {supply} has no north-south {SUPPLY_LAYER} strap")
        findings.note(f"LEF: {supply} on {SUPPLY_LAYER}, {len(upright)} north-south straps, "
                      f"{len(straps) - len(upright)} other shapes")
    missing = OBSTRUCTED_LAYERS - lef["obstructions"]
    if missing:
        findings.error(f"LEF: no obstruction on {', '.join(sorted(missing))}")
    if "TopMetal2" in lef["layers"]:
        findings.error("LEF: TopMetal2 is used, which the chip keeps for itself")
    findings.note(f"LEF: {len(ports)} signal pins on their edges, outline {width} x {height} um")


def check_liberty(folder, sdc, ports, used, findings):
    first_delays = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = os.path.join(folder, f"nbfe_{corner}.lib")
        name, attributes, groups = read_liberty(path)
        if name != f"nbfe_{corner}":
            findings.error(f"{corner} Liberty: library {name}, expected nbfe_{corner}")
        if (abs(float(attributes.get("nom_voltage", 0)) - voltage) > 1e-6
                or abs(float(attributes.get("nom_temperature", 999)) - temperature) > 1e-6):
            findings.error(f"{corner} Liberty: {attributes.get('nom_voltage')} V and "
                           f"{attributes.get('nom_temperature')} C, expected {voltage} V and {temperature} C")
        pins = liberty_pins(groups)
        first_delays[corner] = {}
        arcs_checked = 0
        for port, direction in sorted(ports.items()):
            pin = pins.get(port)
            if pin is None:
                findings.error(f"{corner} Liberty: {port} is missing")
                continue
            if pin[2].get("direction") != direction:
                findings.error(f"{corner} Liberty: {port} is {pin[2].get('direction')}, the netlist has {direction}")
            arcs, delays = pin_arcs(pin)
            first_delays[corner].update({(port, clock): delay for clock, delay in delays.items()})
            if port in sdc["clocks"]:
                if pin[2].get("clock") != "true":
                    findings.error(f"{corner} Liberty: clock port {port} is not marked as a clock")
                continue
            if port in sdc["cases"]:
                continue
            wanted = set()
            for clock in sdc["inputs"].get(port, ()):
                wanted.add((clock, "setup_rising"))
                if port not in sdc["no_hold"]:
                    wanted.add((clock, "hold_rising"))
            for clock in sdc["outputs"].get(port, ()):
                wanted.add((clock, "rising_edge"))
            if wanted and direction == "input" and port not in used:
                if corner == "slow":
                    findings.note(f"Liberty: {port} drives nothing, so it has no arc")
                continue
            for clock, kind in sorted(wanted - arcs):
                findings.error(f"{corner} Liberty: {port} has no {kind} arc to {clock}")
            arcs_checked += len(wanted)
        for pin in sorted(set(pins) - set(ports) - set(SUPPLIES)):
            findings.error(f"{corner} Liberty: {pin} is no port of the netlist")
        findings.note(f"{corner} Liberty: {len(ports)} ports, {arcs_checked} arcs of the constrained ports")

    # With several corners loaded in one OpenROAD process, the fast model gets the slow clock-to-output. Every output's
    # unloaded delay must therefore fall from the slow to the typical to the fast model.
    wrong = [key for key in first_delays["slow"]
             if not (first_delays["fast"].get(key, 1e9) < first_delays["typ"].get(key, 1e9)
                     < first_delays["slow"][key])]
    for port, clock in sorted(wrong)[:10]:
        findings.error(f"Liberty: clock-to-output of {port} from {clock} does not fall from slow to typical to "
                       f"fast ({first_delays['slow'][(port, clock)]}, {first_delays['typ'].get((port, clock))}, "
                       f"{first_delays['fast'].get((port, clock))} ns)")
    if len(wrong) > 10:
        findings.error(f"Liberty: {len(wrong) - 10} more outputs out of corner order")
    findings.note(f"Liberty: {len(first_delays['slow'])} output arcs in corner order checked")


def check_spef(folder, ports, findings):
    totals = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"nbfe_{corner}.spef")
        with open(path) as file:
            text = file.read()
        if '*DESIGN "nbfe"' not in text:
            findings.error(f"{corner} SPEF: design is not nbfe")
        section = re.search(r"^\*PORTS\n(.*?)^\s*$", text, re.M | re.S)
        listed = {}
        if section:
            for line in section.group(1).splitlines():
                words = line.split()
                if len(words) >= 2:
                    listed[words[0].replace("\\", "")] = words[1]
        letters = {"input": "I", "output": "O", "inout": "B"}
        for port, direction in ports.items():
            if listed.get(port) != letters[direction]:
                findings.error(f"{corner} SPEF: {port} is {listed.get(port, 'missing')} in *PORTS")
                break
        unit = re.search(r"^\*C_UNIT ([0-9.]+) (PF|FF)", text, re.M)
        scale = float(unit.group(1)) * (1.0 if unit.group(2) == "PF" else 1e-3) if unit else 0.0
        nets = re.findall(r"^\*D_NET \S+ ([0-9.eE+-]+)", text, re.M)
        totals[corner] = scale * sum(float(value) for value in nets)
        if not nets:
            findings.error(f"{corner} SPEF: no net")
        findings.note(f"{corner} SPEF: {len(nets)} nets, {totals[corner]:.1f} pF")
    if not totals["slow"] > totals["typ"] > totals["fast"]:
        findings.error("SPEF: the total capacitance does not fall from the slow to the typical to the fast corner")


def check_modes(folder, ports, findings):
    held = {"func": "0", "scan": "1"}
    for mode in MODES:
        sdc = read_sdc(os.path.join(folder, f"nbfe_{mode}.sdc"))
        clocks = {clock for clock, _ in sdc["clocks"].values()}
        if clocks != {"core_clk", "ring_clk"}:
            findings.error(f"{mode} SDC: clocks {sorted(clocks)}, expected core_clk and ring_clk")
        for port in ("test_mode", "scan_en"):
            if sdc["cases"].get(port) != held[mode]:
                findings.error(f"{mode} SDC: {port} held at {sdc['cases'].get(port)}, expected {held[mode]}")
        free = [port for port in ports
                if port not in sdc["clocks"] and port not in sdc["inputs"] and port not in sdc["outputs"]]
        for port in free[:10]:
            findings.error(f"{mode} SDC: {port} has no port delay")
        periods = ", ".join(f"{name} {period} ns" for name, period in sorted(sdc["clocks"].values()))
        findings.note(f"{mode} SDC: {periods}")


# every view comes from the database and layout whose hashes sign-off recorded for this configuration
def signed_off_files(config_path, overrides):
    with open(config_path, "rb") as file:
        config = tomllib.load(file)
    values = dict(config.get("vars", {}), **overrides)

    def expand(path):
        return re.sub(r"\$(\w+)", lambda match: values[match.group(1)], path)
    return expand(config["files"]["odb"]), expand(config["files"]["gds"])


def check_sources(folder, config_path, overrides, report_path, findings):
    odb, gds = signed_off_files(config_path, overrides)
    with open(report_path) as file:
        report = json.load(file)
    inputs = report.get("inputs", {})
    expected = {"odb": inputs.get(odb), "gds": inputs.get(gds)}
    for kind, path in (("odb", odb), ("gds", gds)):
        if expected[kind] is None:
            findings.error(f"sources: {report_path} records no hash for {path}")
    findings.note(f"sources: sign-off judged {odb} and {gds}, verdict {report.get('verdict')}")
    covered = set()
    sources = os.path.join(folder, "sources")
    records = sorted(os.listdir(sources)) if os.path.isdir(sources) else []
    if not records:
        findings.error("sources: no source records")
    for record in records:
        with open(os.path.join(sources, record)) as file:
            lines = file.read().split("\n")
        digest, source = lines[0].split(None, 1)
        kind = "gds" if record == "gds.txt" else "odb"
        if digest != expected[kind]:
            findings.error(f"sources: {record} comes from {source} ({digest[:12]}), not from the {kind} that "
                           f"sign-off judged ({str(expected[kind])[:12]})")
        covered.update(line for line in lines[1:] if line)
    for view in VIEW_FILES:
        if view not in covered:
            findings.error(f"sources: no source record lists {view}")
    copy = os.path.join(folder, "nbfe.gds")
    if expected["gds"] and os.path.isfile(copy) and file_digest(copy) != expected["gds"]:
        findings.error("sources: nbfe.gds differs from the layout that sign-off judged")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(revision, folder, config, overrides, report, quiet=False):
    findings = Findings()
    missing = [view for view in VIEW_FILES if not os.path.isfile(os.path.join(folder, view))]
    for view in missing:
        findings.error(f"{view} is missing")
    if not missing:
        try:
            ports, used = read_netlist(os.path.join(folder, "nbfe.v"))
            check_sources(folder, config, overrides, report, findings)
            check_lef(os.path.join(folder, "nbfe.lef"), revision, ports, findings)
            check_liberty(folder, read_sdc(os.path.join(folder, "nbfe_func.sdc")), ports, used, findings)
            check_spef(folder, ports, findings)
            check_modes(folder, ports, findings)
        except (OSError, RuntimeError, ValueError, KeyError, IndexError) as error:
            findings.error(f"the check could not read the views: {error!r}")
    if not quiet:
        print(f"revision {revision.upper()} views in {folder}")
        for note in findings.notes:
            print(f"  {note}")
        for error in findings.errors:
            print(f"  error: {error}")
        print("FAIL" if findings.errors else "PASS")
    return findings


# self-test: a copy of good views, damaged one way at a time
def damage_lef_removed(folder):
    path = os.path.join(folder, "nbfe.lef")
    with open(path) as file:
        text = file.read()
    text, count = re.subn(r"\n  PIN pt_in\[7\]\n.*?\n  END pt_in\[7\]", "", text, flags=re.S)
    assert count == 1
    replace_file(path, text)


def damage_lef_moved(folder):
    path = os.path.join(folder, "nbfe.lef")
    with open(path) as file:
        text = file.read()
    block = re.search(r"\n  PIN scan_en\n.*?\n  END scan_en", text, re.S)
    width, height = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", text).groups()
    # onto the north edge, as a Metal2 pin of the same size
    moved = re.sub(r"RECT\s+([0-9.]+) [0-9.]+ ([0-9.]+) [0-9.]+ ;",
                   lambda match: f"RECT  {match.group(1)} {float(height) - 1:g} {match.group(2)} {height} ;",
                   block.group(0))
    replace_file(path, text.replace(block.group(0), moved))


def damage_liberty_arcs(folder):
    path = os.path.join(folder, "nbfe_fast.lib")
    with open(path) as file:
        text = file.read()
    block = re.search(r'pin\("grant_valid"\) \{\n.*?\n    \}\n', text, re.S)
    assert block
    stripped = re.sub(r"\n      timing\(\) \{.*\n      \}", "", block.group(0), flags=re.S)
    replace_file(path, text.replace(block.group(0), stripped))


def damage_fast_model(folder):
    with open(os.path.join(folder, "nbfe_slow.lib")) as file:
        text = file.read()
    text = text.replace("library (nbfe_slow)", "library (nbfe_fast)", 1)
    text = re.sub(r"nom_voltage\s*:\s*[0-9.]+", "nom_voltage                    : 1.32", text, count=1)
    text = re.sub(r"nom_temperature\s*:\s*[-0-9.]+", "nom_temperature                : -40.0", text, count=1)
    replace_file(os.path.join(folder, "nbfe_fast.lib"), text)


def damage_spef(folder):
    path = os.path.join(folder, "nbfe_fast.spef")
    os.remove(path)
    os.symlink(os.path.realpath(os.path.join(folder, "nbfe_slow.spef")), path)


def damage_source(folder):
    path = os.path.join(folder, "sources", "typ.txt")
    with open(path) as file:
        lines = file.read().split("\n")
    lines[0] = "0" * 64 + "  " + lines[0].split(None, 1)[1]
    replace_file(path, "\n".join(lines))


def replace_file(path, text):
    os.remove(path)
    with open(path, "w") as file:
        file.write(text)


def copy_views(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(os.path.join(target, "sources"))
    for name in VIEW_FILES:
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
    for name in os.listdir(os.path.join(source, "sources")):
        shutil.copy(os.path.join(source, "sources", name), os.path.join(target, "sources", name))


def self_test(revision, views, config, overrides, report, folder):
    # name, damage, text that the failure must contain
    cases = [
        ("clean", None, None),
        ("lef_pin_removed", damage_lef_removed, "LEF: pt_in[7] is missing"),
        ("lef_pin_moved", damage_lef_moved, "LEF: scan_en at"),
        ("liberty_arcs_removed", damage_liberty_arcs, "fast Liberty: grant_valid has no setup_rising arc"),
        ("fast_model_from_slow", damage_fast_model, "does not fall from slow to typical to fast"),
        ("fast_spef_from_slow", damage_spef, "SPEF: the total capacitance does not fall"),
        ("source_hash", damage_source, "sources: typ.txt comes from"),
    ]
    failures = 0
    for name, damage, expected in cases:
        target = os.path.join(folder, name)
        copy_views(views, target)
        if damage:
            damage(target)
        findings = run(revision, target, config, overrides, report, quiet=True)
        if expected is None:
            good = not findings.errors
            seen = "passes" if good else f"fails: {findings.errors[:3]}"
        else:
            matching = [error for error in findings.errors if expected in error]
            good = bool(matching)
            seen = f"fails: {matching[0]}" if matching else f"does not fail as expected: {findings.errors[:3]}"
        failures += not good
        print(f"{'ok  ' if good else 'MISS'} {name:24} {seen}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Hand-off views of one revision against its signed-off database, its pin plan and its functional constraints.")
    parser.add_argument("--revision", choices=sorted(SIDES), required=True)
    parser.add_argument("--views", required=True, help="folder of the revision's views")
    parser.add_argument("--config", required=True, help="the revision's sign-off configuration")
    parser.add_argument("--report", required=True, help="report.json of the revision's sign-off run")
    parser.add_argument("-D", dest="values", action="append", default=[], metavar="NAME=VALUE",
                        help="a [vars] entry of the configuration, as the sign-off run was given it")
    parser.add_argument("--self-test", metavar="FOLDER", help="damage copies of the views in FOLDER, one at a time")
    arguments = parser.parse_args()
    overrides = dict(value.split("=", 1) for value in arguments.values)
    if arguments.self_test:
        return self_test(arguments.revision, arguments.views, arguments.config, overrides, arguments.report,
                         arguments.self_test)
    findings = run(arguments.revision, arguments.views, arguments.config, overrides, arguments.report)
    return 1 if findings.errors else 0


if __name__ == "__main__":
    sys.exit(main())
