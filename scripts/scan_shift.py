#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_DB = ROOT / "build/flow/results/nbfe/eco/6_final.odb"
CHAINS = 12
MARGIN = 32

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg", "signed"}
TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")


class CheckError(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path)


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"missing tool {name}")


# older releases leave the delayed signals of the kit's timing checks undriven, so no flip-flop ever clocks
def need_icarus():
    need_tool("iverilog")
    need_tool("vvp")
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60)
    version = re.search(r"Icarus Verilog version (\d+)", banner.stdout + banner.stderr)
    if version is None or int(version.group(1)) < 13:
        raise CheckError("iverilog is not Icarus 13 or later")


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(part) for part in command], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return time.time() - started


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    cells = [need(kit / "sg13g2_stdcell/verilog" / name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    srams = [need(kit / "sg13g2_sram/verilog" / name) for name in (
        "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    return cells + srams


# physical-only cells (fill, decap, antenna) are every master without an output pin
NETLIST_TCL = """\
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set outputs 0
        foreach term [$master getMTerms] {{
            if {{[$term getSigType] eq "SIGNAL" && [$term getIoType] in {{OUTPUT INOUT}}}} {{
                incr outputs
            }}
        }}
        if {{$outputs == 0}} {{
            lappend physical [$master getName]
        }}
    }}
}}
puts "removed masters: $physical"
write_verilog -remove_cells $physical {netlist}
"""


def write_netlist(source, out):
    source = need(source)
    if source.suffix == ".v":
        return source
    need_tool("openroad")
    netlist = out / "nbfe.v"
    script = out / "netlist.tcl"
    script.write_text(NETLIST_TCL.format(database=source, netlist=netlist))
    run(["openroad", "-exit", "-no_init", "-threads", "4", script], out / "netlist.log", 900)
    return need(netlist)


def output_pins(models):
    outputs = defaultdict(set)
    for model in models:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(model).read_text(errors="replace"), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            for declared in re.findall(r"\boutput\b([^;)]*)", body):
                declared = re.sub(r"\[[^\]]*\]", " ", declared)
                outputs[name].update(word for word in re.findall(r"\w+", declared) if word not in KEYWORDS)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.tokens = [next(group for group in match.groups() if group is not None)
                       for match in TOKEN.finditer(path.read_text())]
        self.position = 0
        while self.position < len(self.tokens):
            self.statement(outputs)

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = []
            while self.peek() != "}":
                nets += self.expression()
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return nets
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if self.peek() == ":":
                raise CheckError(f"netlist: part select on {name} is not handled")
            self.take("]")
            name = f"{name}[{bit}]"
        return [name]

    def statement(self, outputs):
        keyword = self.take()
        if keyword in ("module", "wire"):
            self.skip_statement()
        elif keyword == "endmodule":
            pass
        elif keyword in ("input", "output"):
            width = 1
            if self.peek() == "[":
                self.take("[")
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
                width = high - low + 1
            name = self.take()
            self.take(";")
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                self.ports[bit] = keyword
                if keyword == "input":
                    self.driver[bit] = ("port", bit)
        elif keyword == "assign":
            target = self.expression()
            self.take("=")
            source = self.expression()
            self.take(";")
            for net, value in zip(target, source):
                self.driver[net] = ("assign", value)
        else:
            instance = self.take()
            pins = {}
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if keyword not in outputs:
                raise CheckError(f"netlist: no model for cell {keyword} ({instance})")
            self.cells[instance] = (keyword, pins)
            for pin in outputs[keyword] & pins.keys():
                for net in pins[pin]:
                    self.driver[net] = (instance, pin)

    def is_scan_flop(self, instance):
        return {"SCD", "SCE", "Q", "CLK"} <= self.cells[instance][1].keys()

    def scan_flops(self):
        return [instance for instance in self.cells if self.is_scan_flop(instance)]

    def single(self, instance, pin):
        nets = self.cells[instance][1].get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"pin {pin} of {instance} is not connected")
        return nets[0]

    # back through buffers, inverters and assigns to a port or a cell that stop accepts
    def source(self, net, stop):
        inverted = False
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return None, None, f"net {net} has no driver", inverted
            kind, detail = driver
            if kind == "port":
                return "port", detail, None, inverted
            if kind == "assign":
                net = detail
                continue
            cell = self.cells[kind][0]
            if stop(kind):
                return kind, detail, None, inverted
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.single(kind, "A")
                continue
            return kind, detail, f"net {net} is driven by {cell} {kind}", inverted

    # flip-flops from scan_in to scan_out, and whether the data arrives inverted
    def chain(self, index):
        flops = []
        net = f"scan_out[{index}]"
        inverted = False
        while True:
            instance, pin, problem, flipped = self.source(net, self.is_scan_flop)
            inverted ^= flipped
            if problem:
                raise CheckError(f"chain {index}: {problem}")
            if instance == "port":
                if pin != f"scan_in[{index}]":
                    raise CheckError(f"chain {index}: reaches input port {pin}")
                return flops[::-1], inverted
            if pin != "Q":
                raise CheckError(f"chain {index}: reaches pin {pin} of {instance}")
            if instance in flops:
                raise CheckError(f"chain {index}: loop through {instance}")
            flops.append(instance)
            net = self.single(instance, "SCD")

    def clock(self, instance):
        def clock_root(candidate):
            return self.cells[candidate][0].startswith("sg13g2_slgcp")

        net = self.single(instance, "CLK")
        while True:
            kind, detail, problem, _ = self.source(net, clock_root)
            if problem or kind == "port":
                return detail if kind == "port" else "?"
            net = self.single(kind, "CLK")


def reconnect(text, instance, pin, value):
    written = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else f"\\{instance} "
    start = re.compile(rf"^\s*\w+\s+{re.escape(written)}\s*\(", flags=re.M).search(text)
    if start is None:
        raise CheckError(f"instance {instance} not found in the netlist text")
    match = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, start.end(), text.index(";", start.end()))
    if match is None:
        raise CheckError(f"pin {pin} of {instance} not found in the netlist text")
    return text[:match.start()] + f".{pin}({value})" + text[match.end():], match.group(1)


# one fault halfway along chain 4
def plant(netlist_path, fault, out):
    flops, _ = Netlist(netlist_path, output_pins(kit_models())).chain(4)
    middle = len(flops) // 2
    text = netlist_path.read_text()
    if fault == "cut":
        text, _ = reconnect(text, flops[middle], "SCD", "")
    elif fault == "enable":
        text, _ = reconnect(text, flops[middle], "SCE", "1'b0")
    elif fault == "swap":
        text, first = reconnect(text, flops[middle], "SCD", "")
        text, second = reconnect(text, flops[middle + 1], "SCD", first)
        text, _ = reconnect(text, flops[middle], "SCD", second)
    planted = out / f"nbfe_{fault}.v"
    planted.write_text(text)
    print(f"planted fault '{fault}' at {flops[middle]} (chain 4, stage {middle + 1} of {len(flops)})")
    return planted


# scan flip-flops swapped for their delayed wrappers
def delayed_copy(netlist_path, out):
    text = netlist_path.read_text()
    other = set(re.findall(r"^\s*(sg13g2_(?:s?df|dl[hl])\w*)\s", text, flags=re.M))
    other -= {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
    if other:
        raise CheckError(f"no delayed model for {', '.join(sorted(other))}")
    copy = out / "nbfe_delayed.v"
    copy.write_text(re.sub(r"^(\s*)sg13g2_(sdfrbpq_\d)\b", r"\1nbfe_delayed_\2", text, flags=re.M))
    return [need(ROOT / "tb/scan/nbfe_delayed_cells.v"), copy]


def simulate(netlist_path, lengths, inverted, out, seed, timeout):
    need_icarus()
    models = kit_models()
    longest = max(lengths)
    segment = longest + MARGIN
    generator = random.Random(seed)
    phases = [("pattern", [generator.getrandbits(CHAINS) for _ in range(segment)]),
              ("zeros", [0] * segment),
              ("ones", [(1 << CHAINS) - 1] * segment)]
    stimulus = [word for _, words in phases for word in words]
    (out / "stimulus.txt").write_text("".join(f"{word:0{CHAINS}b}\n" for word in stimulus))

    testbench = need(ROOT / "tb/scan/nbfe_scan_tb.sv")
    build_time = run(["iverilog", "-g2012", "-o", out / "scan_tb.vvp", "-s", "nbfe_scan_tb", testbench,
                      *delayed_copy(netlist_path, out), *models], out / "iverilog.log", timeout)
    run_time = run(["vvp", "-n", out / "scan_tb.vvp", f"+stimulus={out / 'stimulus.txt'}",
                    f"+response={out / 'response.txt'}", f"+cycles={len(stimulus)}"], out / "vvp.log", timeout)
    print(f"iverilog {build_time:.0f} s, vvp {run_time:.0f} s for {len(stimulus)} shift cycles")

    lines = need(out / "response.txt").read_text().split()
    if len(lines) != len(stimulus) or any(not re.fullmatch(r"[01xzXZ]{%d}" % CHAINS, line) for line in lines):
        raise CheckError(f"response.txt: expected {len(stimulus)} lines of {CHAINS} bits")

    # scan_out is read ahead of each rising edge, so cycle c shows scan_in of cycle c - length
    results = []
    for index, length in enumerate(lengths):
        column = [line[CHAINS - 1 - index] for line in lines]
        mismatches = unknown = 0
        first = None
        for cycle in range(length, len(stimulus)):
            expected = str(((stimulus[cycle - length] >> index) & 1) ^ inverted[index])
            seen = column[cycle].lower()
            if seen != expected:
                unknown += seen in "xz"
                mismatches += seen in "01"
                first = cycle if first is None else first
        passed = mismatches == 0 and unknown == 0
        phase = "" if first is None else f", first at cycle {first} ({phases[min(first // segment, 2)][0]})"
        results.append((passed, f"{mismatches} wrong, {unknown} unknown of {len(stimulus) - length}{phase}"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the nbfe netlist.")
    parser.add_argument("design", nargs="?", default=os.environ.get("NBFE_DB", DEFAULT_DB),
                        help="layout database (.odb) or gate-level netlist (.v)")
    parser.add_argument("--out", default=ROOT / "build/checks/scan_shift", help="build folder")
    parser.add_argument("--plant-fault", choices=["cut", "swap", "enable"],
                        help="run on a copy with one SCD cut, two neighbouring SCD swapped, or one SCE tied low")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        netlist_path = write_netlist(Path(arguments.design).resolve(), out)
        if arguments.plant_fault:
            netlist_path = plant(netlist_path, arguments.plant_fault, out)
        netlist = Netlist(netlist_path, output_pins(kit_models()))
        width = sum(port.startswith("scan_in[") for port in netlist.ports)
        if width != CHAINS:
            raise CheckError(f"scan_in has {width} bits, the testbench drives {CHAINS}")

        chains = [netlist.chain(index) for index in range(CHAINS)]
        stitched = {flop for flops, _ in chains for flop in flops}
        missing = [flop for flop in netlist.scan_flops() if flop not in stitched]
        if missing:
            raise CheckError(f"{len(missing)} scan flip-flops are in no chain, {missing[0]} among them")
        lengths = [len(flops) for flops, _ in chains]
        inverted = [int(flag) for _, flag in chains]
        print(f"{len(stitched)} scan flip-flops in {CHAINS} chains, netlist {netlist_path}")

        results = simulate(netlist_path, lengths, inverted, out, arguments.seed, arguments.timeout)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"{'chain':<6} {'clock':<9} {'length':>6}  result")
    for index, ((flops, flag), (passed, detail)) in enumerate(zip(chains, results)):
        clocks = sorted({netlist.clock(flop) for flop in flops})
        polarity = ", inverting" if flag else ""
        print(f"{index:<6} {'/'.join(clocks):<9} {len(flops):>6}  {'pass' if passed else 'FAIL'} ({detail}{polarity})")
    failed = sum(not passed for passed, _ in results)
    print(f"{CHAINS - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
