#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

from scan_shift import (ROOT, DEFAULT_DB, CheckError, Netlist, delayed_copy, kit_models, need, need_icarus,
                        output_pins, reconnect, run, write_netlist)

CONTROL = {"demod_tvalid": "core_clk", "demod_tlast": "core_clk", "grant_ready": "core_clk",
           "ring_out_valid": "ring_clk"}
DATA = {"pt_out", "demod_tdata", "ring_out_data", "scan_out"}


def check_ports(netlist):
    outputs = {re.sub(r"\[\d+\]$", "", port) for port, kind in netlist.ports.items() if kind == "output"}
    unclassified = outputs - DATA - CONTROL.keys()
    if unclassified:
        raise CheckError(f"outputs neither checked nor data: {', '.join(sorted(unclassified))}")
    absent = CONTROL.keys() - outputs
    if absent:
        raise CheckError(f"control outputs missing from the netlist: {', '.join(sorted(absent))}")


def plant(netlist_path, netlist, port, out):
    def has_reset(instance):
        return "RESET_B" in netlist.cells[instance][1]

    register, _, problem, _ = netlist.source(port, has_reset)
    if problem or register == "port":
        raise CheckError(f"no register found behind {port}: {problem}")
    text, _ = reconnect(netlist_path.read_text(), register, "RESET_B", "1'b1")
    planted = out / f"nbfe_{port}_no_reset.v"
    planted.write_text(text)
    print(f"planted fault: RESET_B of {register} ({port}) tied high")
    return planted


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the nbfe control outputs.")
    parser.add_argument("design", nargs="?", default=os.environ.get("NBFE_DB", DEFAULT_DB),
                        help="layout database (.odb) or gate-level netlist (.v)")
    parser.add_argument("--out", default=ROOT / "build/checks/reset_x", help="build folder")
    parser.add_argument("--plant-fault", choices=sorted(CONTROL), metavar="OUTPUT",
                        help="run on a copy whose register behind OUTPUT has no reset")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        need_icarus()
        netlist_path = write_netlist(Path(arguments.design).resolve(), out)
        netlist = Netlist(netlist_path, output_pins(kit_models()))
        check_ports(netlist)
        if arguments.plant_fault:
            netlist_path = plant(netlist_path, netlist, arguments.plant_fault, out)

        testbench = need(ROOT / "tb/reset_x/nbfe_reset_x_tb.sv")
        build_time = run(["iverilog", "-g2012", "-o", out / "reset_x_tb.vvp", "-s", "nbfe_reset_x_tb", testbench,
                          *delayed_copy(netlist_path, out), *kit_models()], out / "iverilog.log", arguments.timeout)
        run_time = run(["vvp", "-n", out / "reset_x_tb.vvp"], out / "vvp.log", arguments.timeout)
        print(f"iverilog {build_time:.0f} s, vvp {run_time:.0f} s")

        found = {}
        for line in (out / "vvp.log").read_text().splitlines():
            if line.startswith("reset_x:"):
                match = re.fullmatch(r"reset_x: (\w+) (reset|run) samples (\d+) unknown (\d+) "
                                     r"first_unknown_ns ([\d.]+) last ([01xzXZ])", line)
                if match is None:
                    raise CheckError(f"vvp.log: cannot read '{line}'")
                port, window, samples, unknown, first, last = match.groups()
                found[port, window] = (int(samples), int(unknown), float(first), last)
        if found.keys() != {(port, window) for port in CONTROL for window in ("reset", "run")}:
            raise CheckError(f"vvp.log: expected results in reset and after release for {', '.join(CONTROL)}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # in reset: from 1 ns, before any clock edge, until release; run: from the cycle after release
    failed = 0
    print(f"{'output':<15} {'clock':<9} {'in reset':>9} {'run':>9}  {'first unknown':>13}  last  result")
    for port, clock in CONTROL.items():
        windows = [found[port, "reset"], found[port, "run"]]
        passed = all(samples > 0 and unknown == 0 for samples, unknown, _, _ in windows)
        failed += not passed
        counts = [f"{unknown}/{samples}" for samples, unknown, _, _ in windows]
        first = min((first for _, unknown, first, _ in windows if unknown), default=None)
        first = "-" if first is None else f"{first:.2f} ns"
        print(f"{port:<15} {clock:<9} {counts[0]:>9} {counts[1]:>9}  {first:>13}  {windows[1][3]:<4}  "
              f"{'pass' if passed else 'FAIL'}")
    print("in reset and run: unknown samples / samples")
    print(f"{len(CONTROL) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
