#!/usr/bin/env python3
"""Summary of lists written by scripts/clock_arrivals.tcl: the mean and latest clock arrival of the core clock's
registers (the ring node's registers are on the ring clock and are left out), split into registers behind a clock gate
and those without, and optionally by unit.

    python3 scripts/clock_arrivals.py NAME=LIST [NAME=LIST ...] [--units]

A list with no register, a line that does not parse or a register without an arrival stops the script with an error.
"""
import argparse
import collections
import statistics
import sys


def load(path):
    registers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) not in (3, 4):
                sys.exit(f"{path}:{number}: cannot parse: {line.rstrip()}")
            pin, cell, arrival = fields[:3]
            try:
                value = float(arrival)
            except ValueError:
                sys.exit(f"{path}:{number}: arrival is not a number: {arrival}")
            chain = fields[3].split(",") if len(fields) == 4 else []
            gates = sum(1 for entry in chain if "lgcp" in entry.split(":")[0])
            registers.append((pin, cell, value, gates))
    if not registers:
        sys.exit(f"{path}: no register")
    return registers


def unit(pin):
    return pin.split("/")[0].split(".")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lists", nargs="+", help="NAME=LIST")
    parser.add_argument("--units", action="store_true", help="mean arrival by unit as well")
    args = parser.parse_args()
    tables = {}
    for item in args.lists:
        if "=" not in item:
            sys.exit(f"{item}: give NAME=LIST")
        name, path = item.split("=", 1)
        tables[name] = [entry for entry in load(path) if not entry[0].startswith("u_ring_node")]
    print(f"{'list':<12} {'registers':>9} {'mean':>7} {'latest':>7} {'ungated':>8} {'gated':>7}  (ns, slow corner)")
    for name, registers in tables.items():
        values = [entry[2] for entry in registers]
        gated = [entry[2] for entry in registers if entry[3]]
        ungated = [entry[2] for entry in registers if not entry[3]]
        print(f"{name:<12} {len(values):>9} {statistics.mean(values):>7.3f} {max(values):>7.3f} "
              f"{statistics.mean(ungated) if ungated else float('nan'):>8.3f} "
              f"{statistics.mean(gated) if gated else float('nan'):>7.3f}")
    if args.units:
        units = sorted({unit(entry[0]) for registers in tables.values() for entry in registers})
        print()
        print(f"{'unit':<18}" + "".join(f"{name:>12}" for name in tables))
        for name in units:
            row = []
            for registers in tables.values():
                values = [entry[2] for entry in registers if unit(entry[0]) == name]
                row.append(f"{statistics.mean(values):>12.3f}" if values else f"{'-':>12}")
            print(f"{name:<18}" + "".join(row))


if __name__ == "__main__":
    main()
