#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# record types that carry creation and modification dates
DATED = {0x01, 0x05}


def digest(path):
    hasher = hashlib.sha256()
    records = 0
    ended = False
    with open(path, "rb") as file:
        while True:
            header = file.read(4)
            if not header:
                break
            if len(header) < 4:
                raise RuntimeError(f"{path}: truncated record header after {records} records")
            length, kind = struct.unpack(">HB", header[:3])
            if length < 4:
                raise RuntimeError(f"{path}: record {records} has length {length}")
            body = file.read(length - 4)
            if len(body) != length - 4:
                raise RuntimeError(f"{path}: truncated record {records}")
            hasher.update(header)
            hasher.update(b"\0" * len(body) if kind in DATED else body)
            records += 1
            if kind == 0x04:
                ended = True
                break
    if not ended:
        raise RuntimeError(f"{path}: no end of library after {records} records")
    return hasher.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first, first_count = digest(arguments.first)
    second, second_count = digest(arguments.second)
    print(f"{arguments.first}: {first_count} records, {first[:12]}")
    print(f"{arguments.second}: {second_count} records, {second[:12]}")
    if first != second:
        print("DIFFER")
        return 1
    print("SAME")
    return 0


if __name__ == "__main__":
    sys.exit(main())
