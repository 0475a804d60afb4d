#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import os
import re
import statistics
import subprocess
import sys

import numpy

TOLERANCE = 0.001
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def read_report(path):
    rows = {}
    for line in open(need(path)):
        match = re.match(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})%\s*$", line)
        if match and match.group(1) in GROUPS:
            rows[match.group(1)] = [float(match.group(index)) for index in range(2, 6)]
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise Failure(f"{path}: no report_power line for {', '.join(missing)}")
    return rows


def report_lines(path):
    return [line.rstrip() for line in open(path) if line.strip()]


def read_instances(path):
    table = {}
    with open(need(path)) as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header")
        for row in reader:
            if len(row) != 6:
                raise Failure(f"{path}: cannot parse {row}")
            table[row[0]] = (row[1], *map(float, row[2:]))
    if not table:
        raise Failure(f"{path}: no instance")
    return table


def read_tsv(path):
    with open(need(path)) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path, cells):
    """Return the named cells as nested dicts: {'attrs': {}, 'groups': [(type, args, node)]}."""
    tokens = liberty_tokens(open(need(path)).read())
    position = 0

    def group():
        nonlocal position
        node = {"attrs": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                value = tokens[position + 2]
                node["attrs"][name] = value.strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] != "(":
                raise Failure(f"{path}: cannot parse near {' '.join(tokens[position:position + 6])}")
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                child = group()
                position += 1
                node["groups"].append((name, args, child))
            else:
                node["attrs"].setdefault(name, []).append(args)
                if tokens[position] == ";":
                    position += 1
        return node

    found = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "cell" and tokens[index + 1] == "(" and tokens[index + 2].strip('"') in cells:
            name = tokens[index + 2].strip('"')
            position = tokens.index("{", index) + 1
            found[name] = group()
            index = position
        index += 1
    missing = set(cells) - set(found)
    if missing:
        raise Failure(f"{path}: no cell {', '.join(sorted(missing))}")
    return found


def numbers(args):
    return [float(value) for value in ",".join(args).replace('"', "").split(",") if value.strip()]


def table_value(node, slew, load):
    """Bilinear interpolation of a 1-D or 2-D Liberty table (index_1 slew, index_2 load)."""
    values = numbers(node["attrs"]["values"][0])
    if "index_1" not in node["attrs"]:
        return values[0]
    first = numbers(node["attrs"]["index_1"][0])
    second = numbers(node["attrs"]["index_2"][0]) if "index_2" in node["attrs"] else [0.0]

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((index for index, point in enumerate(axis) if point >= value), len(axis) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    i0, i1, a = bracket(first, slew)
    j0, j1, b = bracket(second, load)
    width = len(second)

    def at(i, j):
        return values[i * width + j]

    return ((1 - a) * (1 - b) * at(i0, j0) + a * (1 - b) * at(i1, j0)
            + (1 - a) * b * at(i0, j1) + a * b * at(i1, j1))


def pins(cell):
    return {args[0]: node for kind, args, node in cell["groups"] if kind == "pin"}


def capacitance(cell, pin):
    return float(pins(cell)[pin]["attrs"]["capacitance"])


def internal_entries(cell, pin, related=None):
    entries = []
    for kind, _, node in pins(cell)[pin]["groups"]:
        if kind != "internal_power":
            continue
        if related is not None and node["attrs"].get("related_pin") != related:
            continue
        tables = {name: child for name, _, child in node["groups"]}
        entries.append((node["attrs"].get("when"), tables))
    if not entries:
        raise Failure(f"no internal_power on {pin}")
    return entries


def cycle_energy(tables, slew, load=0.0):
    """Energy in pJ of one rise and one fall."""
    return sum(table_value(tables[name], slew, load) for name in ("rise_power", "fall_power") if name in tables)


# names

def unit_of(instance, clock_tree):
    if instance in clock_tree:
        return "clock tree"
    return instance.split("/")[0] if "/" in instance else "top level"


def bank_key(register):
    """Netlist register name to the RTL register it came from (u_fft/x[3]$_DFFE_PP_ to u_fft.x)."""
    name = register.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return name.replace("/", ".")


def rtl_unit(name):
    if "." not in name:
        return "top level"
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of the database")
    parser.add_argument("--run", required=True, help="output folder of scripts/power_breakdown.tcl")
    parser.add_argument("--rtl", required=True, help="folder with the RTL of the database")
    parser.add_argument("--out", required=True, help="summary file")
    options = parser.parse_args()
    lines = []

    def say(text=""):
        lines.append(text)

    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise Failure("FLOW_HOME and PDK_ROOT must be set")
    std_lib = need(f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_libs = [need(f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib")
                 for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    figures = json.load(open(need(f"{options.signoff}/report.json")))["figures"]
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures:
            raise Failure(f"report.json has no {name}")

    # total against sign-off
    workload = read_report(f"{options.run}/report_workload.txt")
    clocks_defined = read_report(f"{options.run}/report_clocks_defined.txt")
    clocks_deleted = read_report(f"{options.run}/report_clocks_deleted.txt")
    clock_only = read_report(f"{options.run}/report_clock_only.txt")
    total_mw = workload["Total"][3] * 1e3
    difference = total_mw / figures["power_mw"] - 1
    say("== total")
    for line in report_lines(f"{options.run}/report_workload.txt"):
        say("  " + line)
    say(f"report_power total {total_mw:.4f} mW, sign-off {figures['power_mw']:.4f} mW, difference {difference:+.4%}")
    if abs(difference) > TOLERANCE:
        raise Failure(f"total {total_mw:.4f} mW differs from sign-off's {figures['power_mw']:.4f} mW by more than 0.1%")
    if clocks_deleted["Total"] != workload["Total"]:
        raise Failure("report_power after deleting the clocks differs in total from the workload report")

    instances = read_instances(f"{options.run}/instances_workload.tsv")
    signoff_instances = read_instances(f"{options.signoff}/power/instances.tsv")
    instance_total = sum(row[4] for row in instances.values()) * 1e3
    if set(instances) != set(signoff_instances):
        raise Failure("instance list differs from the sign-off's instances.tsv")
    worst = max(abs(instances[name][4] - signoff_instances[name][4]) for name in instances)
    say(f"sum of instance powers {instance_total:.4f} mW over {len(instances)} instances, "
        f"largest difference to the sign-off's instances.tsv {worst:.3g} W")
    if abs(instance_total / figures["power_mw"] - 1) > TOLERANCE:
        raise Failure("sum of instance powers differs from the sign-off figure")
    only = read_instances(f"{options.run}/instances_clock_only.tsv")

    # groups
    registers = {row["register"]: row for row in read_tsv(f"{options.run}/registers.tsv")}
    nets = read_tsv(f"{options.run}/clock_nets.tsv")
    clock_cells = {row["driver"]: row["cell"] for row in nets}
    macros = {name for name, row in instances.items() if row[0].startswith("RM_")}
    flops = {name for name in registers if name not in macros}
    gates = {name for name, cell in clock_cells.items() if cell.startswith("sg13g2_slgcp")}
    tree = {name for name in clock_cells if name not in gates}
    unexpected = {clock_cells[name] for name in tree if not re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", clock_cells[name])}
    if unexpected:
        raise Failure(f"clock network holds cells other than buffers and gates: {sorted(unexpected)}")

    def group_of(name):
        if name in macros:
            return "Macro"
        if name in clock_cells:
            return "Clock"
        if name in registers:
            return "Sequential"
        return "Combinational"

    sums = collections.defaultdict(lambda: [0.0] * 4)
    for name, row in instances.items():
        for index in range(4):
            sums[group_of(name)][index] += row[index + 1]
    say()
    say("== groups (mW): report_power after the clocks were deleted, the instance powers grouped the same way, "
        "report.json, and report_power while the clocks were defined")
    for line in report_lines(f"{options.run}/report_clocks_deleted.txt"):
        say("  " + line)
    say(f"{'group':14s} {'report':>9s} {'instances':>9s} {'sign-off':>9s} {'defined':>9s}")
    for group, key in (("Clock", "clock"), ("Sequential", "sequential"), ("Combinational", "combinational"),
                       ("Macro", "macro")):
        reported = clocks_deleted[group][3] * 1e3
        summed = sums[group][3] * 1e3
        say(f"{group:14s} {reported:9.3f} {summed:9.3f} {figures[key + '_power_mw']:9.3f} "
            f"{clocks_defined[group][3] * 1e3:9.3f}")
        for value in (reported, summed):
            if abs(value - figures[key + "_power_mw"]) > TOLERANCE * figures["power_mw"]:
                raise Failure(f"{group} group {value:.3f} mW differs from the sign-off's")
    say(f"{'Total':14s} {clocks_deleted['Total'][3] * 1e3:9.3f} {instance_total:9.3f} {figures['power_mw']:9.3f} "
        f"{clocks_defined['Total'][3] * 1e3:9.3f}")
    say("while the clocks were defined:")
    for line in report_lines(f"{options.run}/report_clocks_defined.txt"):
        say("  " + line)

    # clock network
    def total(names, column, table=instances):
        return sum(table[name][column] for name in names) * 1e3

    clock_pin = {name: only[name][1] for name in flops}
    sequential_internal = total(flops, 1)
    clock_pin_total = sum(clock_pin.values()) * 1e3
    say()
    say("== clock network (mW)")
    say(f"{'part':38s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'total':>9s}")
    for label, names in (("tree buffers and inverters", tree), ("clock gates", gates)):
        say(f"{label:38s} {len(names):6d} {total(names, 1):9.3f} {total(names, 2):9.3f} {total(names, 4):9.3f}")
    say(f"{'flip-flop clock pins (clock-only run)':38s} {len(flops):6d} {clock_pin_total:9.3f} {0.0:9.3f} "
        f"{clock_pin_total:9.3f}")
    network = total(tree | gates, 4) + clock_pin_total
    say(f"{'clock network':38s} {'':6s} {'':9s} {'':9s} {network:9.3f}  ({network / instance_total:.1%} of total)")
    say(f"sequential internal {sequential_internal:.3f} mW = clock pins {clock_pin_total:.3f} + data "
        f"{sequential_internal - clock_pin_total:.3f}; sequential switching {total(flops, 2):.3f}, leakage "
        f"{total(flops, 3):.4f}")
    say(f"clock-only run: combinational {clock_only['Combinational'][3] * 1e3:.4f} mW, sequential switching "
        f"{clock_only['Sequential'][1] * 1e3:.4f} mW, macro {clock_only['Macro'][3] * 1e3:.4f} mW")
    tree_cells = collections.Counter(clock_cells[name] for name in tree)
    say("tree cells: " + ", ".join(f"{cell} {count}" for cell, count in tree_cells.most_common()))

    # tree levels by the nets each driver feeds
    drivers = {}
    for row in nets:
        drivers.setdefault(row["driver"], row)
    gated_nets = {row["driver"] for row in nets if row["driver"] in gates}

    def level(name):
        row = drivers[name]
        if name in gates:
            return "gate outputs"
        if not row["net"]:
            return "load cells"
        if int(row["register_clock_loads"]) > 0:
            return "leaf"
        if row["input_driver"] == "port":
            return "root"
        return "inner"

    levels = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in tree | gates:
        entry = levels[level(name)]
        entry[0] += 1
        entry[1] += instances[name][2] * 1e3
        entry[2] += instances[name][1] * 1e3
    say("clock net switching by the level of the driver (mW):")
    say(f"  {'driver':14s} {'nets':>6s} {'switching':>9s} {'driver internal':>15s}")
    for name in ("root", "inner", "leaf", "gate outputs", "load cells"):
        count, switching, internal = levels.get(name, [0, 0.0, 0.0])
        say(f"  {name:14s} {count:6d} {switching:9.3f} {internal:15.3f}")

    # per flip-flop clock-pin power, gated against free-running
    gated_tree = set(gated_nets)
    changed = True
    while changed:
        changed = False
        for row in nets:
            if row["input_driver"] in gated_tree and row["driver"] not in gated_tree:
                gated_tree.add(row["driver"])
                changed = True
    gated_flops = {name for name in flops if registers[name]["clock_driver"] in gated_tree}
    free_flops = flops - gated_flops
    frequency = 1e9 / figures["period_core_clk_ns"]
    free_clock_pin = statistics.mean(clock_pin[name] for name in free_flops)
    say(f"flip-flop clock pin: {free_clock_pin * 1e6:.3f} uW mean over {len(free_flops)} free-running, "
        f"{statistics.mean(clock_pin[name] for name in gated_flops) * 1e6:.3f} uW over {len(gated_flops)} behind "
        f"the {len(gates)} gates; {free_clock_pin / frequency * 1e15:.1f} fJ per cycle at "
        f"{frequency / 1e6:.1f} MHz")

    # units
    say()
    say("== units (mW)")
    units = collections.defaultdict(lambda: [0.0] * 4 + [0, 0.0, 0])
    for name, row in instances.items():
        entry = units[unit_of(name, tree)]
        for index in range(4):
            entry[index] += row[index + 1] * 1e3
        if name in flops:
            entry[4] += 1
            entry[5] += clock_pin[name] * 1e3
            entry[6] += name in gated_flops
    say(f"{'unit':30s} {'internal':>9s} {'switching':>9s} {'total':>9s} {'share':>6s} {'flops':>6s} {'gated':>6s} "
        f"{'clock pins':>10s}")
    for name, entry in sorted(units.items(), key=lambda item: -item[1][3]):
        say(f"{name:30s} {entry[0]:9.3f} {entry[1]:9.3f} {entry[3]:9.3f} {entry[3] / instance_total:6.1%} "
            f"{entry[4]:6d} {entry[6]:6d} {entry[5]:10.3f}")

    # cell types
    say()
    say("== cell types, top 15 by total (mW)")
    cells = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in instances.values():
        entry = cells[row[0]]
        entry[0] += 1
        entry[1] += row[4] * 1e3
        entry[2] += row[1] * 1e3
        entry[3] += row[2] * 1e3
    say(f"{'cell':34s} {'count':>7s} {'total':>9s} {'internal':>9s} {'switching':>9s}")
    for name, entry in sorted(cells.items(), key=lambda item: -item[1][1])[:15]:
        say(f"{name:34s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:9.3f}")

    # liberty
    names = ("sg13g2_slgcp_1", "sg13g2_mux2_1", "sg13g2_sdfrbpq_1", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
    lib = parse_liberty(std_lib, names)
    voltage = 1.2
    slew = 0.1
    area = {name: float(lib[name]["attrs"]["area"]) for name in names}
    flop = lib["sg13g2_sdfrbpq_1"]
    flop_entries = internal_entries(flop, "CLK")
    default_energy = [cycle_energy(tables, slew) for when, tables in flop_entries if when is None]
    held_energy = [cycle_energy(tables, slew) for when, tables in flop_entries
                   if when in ("(D * RESET_B * !SCE * Q)", "(!D * RESET_B * !SCE * !Q)")]
    if len(default_energy) != 1 or len(held_energy) != 2:
        raise Failure("sg13g2_sdfrbpq_1 CLK internal_power groups are not the expected ones")
    flop_clock_cap = capacitance(flop, "CLK")
    flop_liberty = statistics.mean(held_energy)
    flop_measured = free_clock_pin / frequency * 1e12
    gate = lib["sg13g2_slgcp_1"]
    gate_clock = cycle_energy(internal_entries(gate, "CLK")[0][1], slew)
    gate_clock_cap = capacitance(gate, "CLK")
    mux = lib["sg13g2_mux2_1"]
    mux_select = statistics.mean(cycle_energy(tables, slew) / 2 for _, tables in internal_entries(mux, "S"))
    mux_select_cap = capacitance(mux, "S")
    say()
    say(f"== kit cells, typical Liberty, at {slew} ns input slew (energies per cycle, one rise and one fall)")
    say(f"sg13g2_sdfrbpq_1: area {area['sg13g2_sdfrbpq_1']:.2f} um2, CLK {flop_clock_cap * 1e3:.2f} fF; CLK internal "
        f"{flop_liberty * 1e3:.1f} fJ in the held states (D equal to Q), {default_energy[0] * 1e3:.1f} fJ in the "
        f"default group; measured {flop_measured * 1e3:.1f} fJ ({free_clock_pin * 1e6:.2f} uW)")

    # clock-pin energy of free-running flip-flops against the probability of the held states, from the annotation
    annotation = {}
    for line in open(need(f"{options.signoff}/activity/activity.tcl")):
        match = re.match(rf'set "::so::activity\((.*)\)" \{{({NUMBER}) ({NUMBER})\}}', line)
        if match:
            annotation[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not annotation:
        raise Failure("activity.tcl: no activity parsed")
    held, energy = [], []
    for name in free_flops:
        key = name.replace("/", ".")
        if instances[name][0] != "sg13g2_sdfrbpq_1":
            continue
        try:
            d, q, reset, scan = (annotation[f"{key}.{pin}"][1] for pin in ("D", "Q", "RESET_B", "SCE"))
            density = annotation[f"{key}.CLK"][0]
        except KeyError:
            continue
        held.append((d * q + (1 - d) * (1 - q)) * reset * (1 - scan))
        energy.append(clock_pin[name] / (density / 2) * 1e12)
    if len(held) < 100:
        raise Failure("too few free-running sg13g2_sdfrbpq_1 with an annotated state")
    slope, intercept = numpy.polyfit(held, energy, 1)
    say(f"fit over {len(held)} free-running sg13g2_sdfrbpq_1: clock-pin energy per cycle = {slope * 1e3:.1f} fJ x "
        f"P(held state) + {intercept * 1e3:.1f} fJ, mean P {statistics.mean(held):.2f}; the tool adds the default "
        f"group to the state groups")
    say(f"sg13g2_slgcp_1: area {area['sg13g2_slgcp_1']:.2f} um2, CLK {gate_clock_cap * 1e3:.2f} fF, CLK internal "
        f"{gate_clock * 1e3:.1f} fJ every cycle (dont_use {gate['attrs'].get('dont_use', 'false')})")
    buffers = {}
    for name in ("sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"):
        cell = lib[name]
        buffers[name] = {"cap": capacitance(cell, "A"), "tables": internal_entries(cell, "X", "A")[0][1],
                         "max_cap": float(pins(cell)["X"]["attrs"].get("max_capacitance", "nan"))}
    say(f"sg13g2_mux2_1: area {area['sg13g2_mux2_1']:.2f} um2, S {mux_select_cap * 1e3:.2f} fF, S internal "
        f"{mux_select * 1e3:.1f} fJ per transition")

    def gate_costs(width, buffer):
        """Per-cycle energies in pJ: fixed part, part scaled by f, per-flip-flop saving at f = 0."""
        load = width * flop_clock_cap + 0.002 * width
        gclk = cycle_energy(internal_entries(gate, "GCLK", "CLK")[0][1], slew, buffers[buffer]["cap"] + 0.005)
        leaf = cycle_energy(buffers[buffer]["tables"], slew, load)
        fixed = gate_clock + gate_clock_cap * voltage ** 2
        scaled = gclk + leaf + (buffers[buffer]["cap"] + 0.005) * voltage ** 2
        return fixed, scaled

    per_flop = flop_measured + (flop_clock_cap + 0.002) * voltage ** 2
    per_flop_liberty = default_energy[0] + (flop_clock_cap + 0.002) * voltage ** 2

    def break_even(share, buffer, flop_energy=per_flop):
        for width in range(1, 257):
            fixed, scaled = gate_costs(width, buffer)
            saving = width * ((1 - share) * flop_energy + 2 * share * (mux_select + 0.5 * mux_select_cap * voltage ** 2))
            if saving > fixed + share * scaled:
                return width
        return None

    say()
    say("== break-even width of a clock gate")
    say("area: gate + leaf buffer < W hold multiplexers, W > (A_gate + A_buffer) / A_mux")
    say("power per cycle: E_gate,CLK + C_gate,CLK V^2 + f (E_GCLK + E_buffer + C_buffer V^2)")
    say("                 < W ((1 - f)(E_flop,CLK + C_flop,CLK V^2) + 2 f E_mux,S)")
    say(f"E_flop,CLK = {flop_measured * 1e3:.1f} fJ as measured, C_flop,CLK V^2 = {flop_clock_cap * voltage ** 2 * 1e3:.1f} fJ, "
        f"E_gate,CLK + C V^2 = {(gate_clock + gate_clock_cap * voltage ** 2) * 1e3:.1f} fJ, leaf net 2 fF per flop")
    say(f"second pair of widths with E_flop,CLK = {default_energy[0] * 1e3:.1f} fJ, the Liberty's default group alone")
    say(f"{'leaf buffer':14s} {'A_buffer':>8s} {'C_in fF':>7s} {'E_GCLK':>6s} {'E_buf 8':>7s} {'E_buf 32':>8s} "
        f"{'W area':>6s} {'W f=0.26':>8s} {'W f=0.05':>8s} {'0.26 lib':>8s} {'0.05 lib':>8s}")
    for buffer in ("sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_buf_4"):
        area_width = math.floor((area["sg13g2_slgcp_1"] + area[buffer]) / area["sg13g2_mux2_1"]) + 1
        gclk = cycle_energy(internal_entries(gate, "GCLK", "CLK")[0][1], slew, buffers[buffer]["cap"] + 0.005)
        small = cycle_energy(buffers[buffer]["tables"], slew, 8 * (flop_clock_cap + 0.002))
        large = cycle_energy(buffers[buffer]["tables"], slew, 32 * (flop_clock_cap + 0.002))
        widths = [break_even(share, buffer, energy) for energy in (per_flop, per_flop_liberty) for share in (0.26, 0.05)]
        say(f"{buffer:14s} {area[buffer]:8.2f} {buffers[buffer]['cap'] * 1e3:7.2f} {gclk * 1e3:6.1f} {small * 1e3:7.1f} "
            f"{large * 1e3:8.1f} {area_width:6d} {widths[0]:8d} {widths[1]:8d} {widths[2]:8d} {widths[3]:8d}")
    say("energies in fJ per cycle; E_buf at 8 and 32 flip-flops of load")

    # enabled banks of the RTL
    build = os.path.dirname(os.path.abspath(options.out))
    script = os.path.join(build, "enables.ys")
    json_path = os.path.join(build, "enables.json")
    sources = sorted(os.path.join(options.rtl, name) for name in os.listdir(options.rtl) if name.endswith(".sv"))
    if not sources:
        raise Failure(f"no RTL in {options.rtl}")
    with open(script, "w") as stream:
        for path in [std_lib] + sram_libs:
            stream.write(f"read_liberty -lib {path}\n")
        stream.write(f"read_slang {' '.join(sources)} --top nbfe --keep-hierarchy\nproc\nopt -full\nopt_dff\n"
                     f"write_json {json_path}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build, "enables.log"), "-s", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"yosys failed: {result.stderr[-2000:]}")
    modules = json.load(open(need(json_path)))["modules"]
    top = next((name for name, module in modules.items() if module.get("attributes", {}).get("top")), "nbfe")
    if top not in modules:
        raise Failure(f"{json_path}: no module nbfe")

    # instance paths of every module below the top
    paths = collections.defaultdict(list)

    def descend(name, path):
        paths[name].append(path)
        for cell_name, cell in modules[name]["cells"].items():
            if cell["type"] in modules:
                descend(cell["type"], f"{path}.{cell_name}" if path else cell_name)

    descend(top, "")

    def local_names(module):
        """Visible name of each bit, a register's own name before a port of the same bit."""
        names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            rank = (name not in module.get("ports", {}), -len(name))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in names or rank > names[bit][0]):
                    names[bit] = (rank, name)
        return {bit: name for bit, (rank, name) in names.items()}

    banks = collections.defaultdict(lambda: {"width": 0, "registers": set()})
    plain_bits = 0
    for name, module in modules.items():
        if name not in paths:
            continue
        names = local_names(module)
        for cell in module["cells"].values():
            kind = cell["type"]
            if not kind.startswith("$") or "dff" not in kind:
                continue
            width = int(cell["parameters"]["WIDTH"], 2)
            if "EN" not in cell["connections"]:
                plain_bits += width * len(paths[name])
                continue
            enable = cell["connections"]["EN"][0]
            register = names.get(cell["connections"]["Q"][0], "?")
            for path in paths[name]:
                prefix = f"{path}." if path else ""
                key = (rtl_unit(prefix + register), prefix + names.get(enable, f"${enable}"))
                banks[key]["width"] += width
                banks[key]["registers"].add(prefix + register)
    enabled_bits = sum(bank["width"] for bank in banks.values())
    say()
    say(f"== enabled banks of the RTL (yosys, proc; opt -full; opt_dff, per module times its instances): {len(banks)} enables over "
        f"{enabled_bits} bits, {plain_bits} bits without enable")

    holds = read_tsv(f"{options.run}/holds.tsv")
    select = collections.defaultdict(list)
    for row in holds:
        if row["hold_input"] in ("A0", "A1") and row["select_duty"] != "?":
            duty = float(row["select_duty"])
            select[bank_key(row["register"])].append(duty if row["hold_input"] == "A0" else 1 - duty)
    # A register's clock rate is its clock-pin power over the free-running mean, so a bank behind one of 1.0's
    # gates that is open in most cycles still counts as clocked.
    netlist_flops = collections.defaultdict(list)
    for name in flops:
        netlist_flops[bank_key(name)].append(name)
    by_unit = collections.defaultdict(lambda: [0, 0, set(), 0])
    candidates = []
    unmatched = 0
    for (unit, enable), bank in banks.items():
        shares = [share for register in bank["registers"] for share in select.get(register, [])]
        share = statistics.median(shares) if shares else None
        members = [name for register in bank["registers"] for name in netlist_flops.get(register, [])]
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += bank["width"]
        if not members:
            unmatched += bank["width"]
            continue
        rate = min(1.0, statistics.mean(clock_pin[name] for name in members) / free_clock_pin)
        entry[2].update(members)
        candidates.append((unit, enable, bank["width"], share, rate))
    say(f"{'unit':30s} {'enables':>7s} {'bits':>6s} {'flops':>6s} {'behind a 1.0 gate':>17s}")
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        say(f"{unit:30s} {entry[0]:7d} {entry[1]:6d} {len(entry[2]):6d} {len(entry[2] & gated_flops):17d}")
    say(f"bits without a flip-flop of the same name in the netlist: {unmatched}")

    say()
    say("== estimate: every enabled bank with its own gate and leaf buffer, where that costs less than it saves")
    say("each bank's clock rate r is taken from its flip-flops' clock-pin power in the clock-only run")
    say("f from the annotated duty of each bank's hold multiplexer select (median over its bits) where one was "
        "found, else 0.26; then every bank at f = 0.26 and at f = 0.05")
    for buffer in ("sg13g2_buf_16", "sg13g2_buf_4"):
        for assumed in (None, 0.26, 0.05):
            saved = 0.0
            gated_bits = 0
            gated_count = 0
            measured = 0
            for unit, enable, width, share, rate in candidates:
                f = assumed if assumed is not None else (0.26 if share is None else share)
                f = min(f, rate)
                measured += share is not None
                fixed, scaled = gate_costs(width, buffer)
                saving = width * ((rate - f) * per_flop + 2 * f * (mux_select + 0.5 * mux_select_cap * voltage ** 2))
                net = saving - rate * fixed - f * scaled
                if net > 0:
                    saved += net * frequency * 1e-9
                    gated_bits += width
                    gated_count += 1
            label = f"measured f ({measured} banks)" if assumed is None else f"f = {assumed}"
            say(f"leaf {buffer}, {label}: {gated_count} of {len(candidates)} banks gain, {gated_bits} bits, "
                f"saving about {saved:.2f} mW ({saved / instance_total:.1%} of the total)")

    # smaller tree buffers
    say()
    say("== estimate: tree buffers of a smaller size at the same loads")
    tree16 = [name for name in tree if clock_cells[name] == "sg13g2_buf_16"]
    internal16 = total(tree16, 1)
    children = collections.Counter(row["input_driver"] for row in nets if row["cell"] == "sg13g2_buf_16")
    for buffer in ("sg13g2_buf_8", "sg13g2_buf_4"):
        ratio_samples = []
        for load in (0.02, 0.05, 0.1):
            ratio_samples.append(cycle_energy(buffers[buffer]["tables"], slew, load)
                                 / cycle_energy(buffers["sg13g2_buf_16"]["tables"], slew, load))
        ratio = statistics.mean(ratio_samples)
        input_saving = sum(children[name] for name in tree16) * (buffers["sg13g2_buf_16"]["cap"] - buffers[buffer]["cap"])
        input_saving *= voltage ** 2 * frequency * 1e-9
        internal_saving = internal16 * (1 - ratio)
        say(f"{buffer}: internal {ratio:.2f} of buf_16's at 20 to 100 fF, saving {internal_saving:.2f} mW; input "
            f"capacitance {buffers[buffer]['cap'] * 1e3:.2f} against {buffers['sg13g2_buf_16']['cap'] * 1e3:.2f} fF, "
            f"saving {input_saving:.2f} mW; max_capacitance {buffers[buffer]['max_cap']:.3f} pF")
    say(f"buf_16 tree buffers: {len(tree16)}, internal {internal16:.3f} mW")

    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"Error: {error}", file=sys.stderr)
        sys.exit(1)
