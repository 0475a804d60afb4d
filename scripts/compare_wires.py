#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

import odb


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_wires: {path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"compare_wires: cannot read {path}")
    return db.getChip().getBlock()


def union(boxes):
    # the same metal drawn as other segments gives the same strips, so encoding and segment order do not count
    edges = sorted({y for box in boxes for y in (box[1], box[3])})
    strips = []
    for low, high in zip(edges, edges[1:]):
        spans = []
        for x_low, x_high in sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high):
            if spans and x_low <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], x_high)
            else:
                spans.append([x_low, x_high])
        spans = tuple(tuple(span) for span in spans)
        if not spans:
            continue
        if strips and strips[-1][1] == low and strips[-1][2] == spans:
            strips[-1] = (strips[-1][0], high, spans)
        else:
            strips.append((low, high, spans))
    return tuple(strips)


def wire_shapes(net):
    layers = {}
    vias = set()
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                box = shape.getBox()
                corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if shape.isVia():
                    via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                    vias.add((via.getName(),) + corners)
                else:
                    layers.setdefault(item.layer.getName(), []).append(corners)
    return layers, vias


def geometry(net):
    layers, vias = wire_shapes(net)
    special = []
    for special_wire in net.getSWires():
        for box in special_wire.getWires():
            if box.isVia():
                via = box.getTechVia() if box.getTechVia() is not None else box.getBlockVia()
                name = "via " + via.getName()
            else:
                name = box.getTechLayer().getName()
            special.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    strips = sorted((name, union(boxes)) for name, boxes in layers.items())
    area = sum((high - low) * (x_high - x_low) for _, layer in strips for low, high, spans in layer
               for x_low, x_high in spans)
    text = repr((strips, sorted(vias), sorted(special)))
    return hashlib.sha1(text.encode()).hexdigest(), area, len(vias)


def boxes_of(net):
    layers, vias = wire_shapes(net)
    return {(name,) + box for name, boxes in layers.items() for box in boxes} | vias


def gap(first, second):
    return max(0, first[1] - second[3], second[1] - first[3], first[2] - second[4], second[2] - first[4])


def farthest(block_before, block_after, name, targets):
    # distance from the changed nets' new wires to the farthest shape this net gained or lost
    moved = boxes_of(block_before.findNet(name)) ^ boxes_of(block_after.findNet(name))
    if not moved:
        return float("inf")
    return max(min(gap(shape, target) for target in targets) for shape in moved)


def encoding(net):
    wire = net.getWire()
    if wire is None:
        return None
    words = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    return hashlib.sha1(repr(words).encode()).hexdigest()


def connections(net):
    pins = []
    for term in net.getITerms():
        inst = term.getInst()
        pins.append((inst.getName(), term.getMTerm().getName(), inst.getMaster().getName(),
                     tuple(inst.getLocation()), inst.getOrient()))
    for term in net.getBTerms():
        box = term.getBBox()
        pins.append((term.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(pins)


def summary(block):
    nets = {}
    for net in block.getNets():
        digest, area, vias = geometry(net)
        nets[net.getName()] = {
            "supply": net.getSigType() in ("POWER", "GROUND"),
            "pins": connections(net),
            "geometry": digest,
            "area": area,
            "vias": vias,
            "encoding": encoding(net),
        }
    return nets


def main():
    parser = argparse.ArgumentParser(description="run under openroad -python")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", help="write one line per net that differs")
    parser.add_argument("--near", type=float, metavar="UM",
                        help="accept an unchanged net that the router moved only within UM of the changed nets' wires")
    args = parser.parse_args()

    block_before = read(args.before)
    block_after = read(args.after)
    before = summary(block_before)
    after = summary(block_after)
    routed = sum(1 for entry in before.values() if entry["area"] or entry["vias"])
    if routed == 0:
        sys.exit(f"compare_wires: {args.before} has no routed net")

    changed = []
    reencoded = []
    failures = []
    for name, old in sorted(before.items()):
        new = after.get(name)
        if new is None:
            changed.append((name, "removed"))
            continue
        # a supply net gains pins with every new cell, so only its geometry counts
        if not old["supply"] and old["pins"] != new["pins"]:
            changed.append((name, "pins"))
            continue
        if old["geometry"] != new["geometry"]:
            failures.append((name, f"metal {old['area'] / 1e6:.2f} -> {new['area'] / 1e6:.2f} um2, "
                                   f"vias {old['vias']} -> {new['vias']}"))
        elif old["encoding"] != new["encoding"]:
            reencoded.append((name, "encoding"))
    added = [(name, "added") for name in sorted(set(after) - set(before))]

    moved = []
    if args.near is not None and failures:
        targets = set()
        for name, _ in changed + added:
            if block_after.findNet(name) is not None:
                targets |= boxes_of(block_after.findNet(name))
        if not targets:
            sys.exit("compare_wires: no changed net has wires to measure from")
        units = block_after.getDbUnitsPerMicron()
        kept = []
        for name, reason in failures:
            distance = farthest(block_before, block_after, name, targets) / units
            if distance <= args.near:
                moved.append((name, f"{reason}, within {distance:.2f} um"))
            else:
                kept.append((name, f"{reason}, {distance:.2f} um away"))
        failures = kept

    print(f"nets {len(before)} before, {len(after)} after, {routed} routed before")
    print(f"changed nets (pins, master or place differ) {len(changed)}, added {len(added)}")
    print(f"unchanged nets with the same geometry {len(before) - len(changed) - len(failures) - len(moved)}, "
          f"of which encoded differently {len(reencoded)}")
    if args.near is not None:
        print(f"unchanged nets moved by the router within {args.near} um of the changed nets {len(moved)}")
        for name, reason in moved:
            print(f"  {name}: {reason}")
    print(f"unchanged nets whose geometry differs {len(failures)}")
    for name, reason in failures[:20]:
        print(f"  {name}: {reason}")
    if args.list:
        with open(args.list, "w") as handle:
            for kind, entries in (("fail", failures), ("moved", moved), ("changed", changed), ("added", added),
                                  ("reencoded", reencoded)):
                for name, reason in entries:
                    handle.write(f"{kind} {name} {reason}\n")
    if failures:
        print("FAIL")
        sys.exit(1)
    print("PASS")


main()
