#!/usr/bin/env python3
# topmetal2 check
import argparse
import os
import subprocess
import sys
import time

import klayout.db as db

BR_SPACE = 5.0
BR_WIDTH = 5.0
BR_RUN = 50.0


def topmetal2_layer(map_file):
    drawing = None
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "TopMetal2":
                continue
            if "NET" in fields[1].split(","):
                drawing = (int(fields[2]), int(fields[3]))
    if drawing is None:
        raise RuntimeError(f"no TopMetal2 drawing layer in {map_file}")
    return drawing


def check(gds, top_name, layer):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"top cell {top_name} not found in {gds}")

    # every datatype of the TopMetal2 layer, flattened through all cells
    shapes = 0
    texts = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != layer[0]:
            continue
        shapes += db.Region(top.begin_shapes_rec(index)).count()
        texts += db.Texts(top.begin_shapes_rec(index)).count()

    # TM2.bR on the drawing datatype
    # inductor regions, which the rule exempts, are kept in the check because the block has none
    metal = db.Region()
    index = layout.find_layer(layer[0], layer[1])
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
    half = round(BR_WIDTH / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)
    # shielding is off because a wide line's own edges would shield it from its neighbour, and no third line fits
    # between two lines less than 5 um apart under the 2 um TopMetal2 width and space rules
    pairs = metal.separation_check(wide, round(BR_SPACE / layout.dbu), shielded=False,
                                   min_projection=round(BR_RUN / layout.dbu) + 1)
    markers = pairs.polygons().merged()
    return {"cells": len(top.called_cells()) + 1, "shapes": shapes, "texts": texts,
            "wide": wide.count(), "br": markers.count(), "br_pairs": pairs.count()}


def run(gds, top_name, map_file):
    layer = topmetal2_layer(map_file)
    if not os.path.isfile(gds):
        raise RuntimeError(f"{gds} not found")
    start = time.monotonic()
    result = check(gds, top_name, layer)
    seconds = time.monotonic() - start
    print(f"layout              {gds} ({top_name}, {result['cells']} cells)")
    print(f"TopMetal2           {layer[0]}/{layer[1]} from {map_file}")
    print(f"TopMetal2 shapes    {result['shapes']}")
    print(f"TopMetal2 texts     {result['texts']}")
    print(f"lines over {BR_WIDTH:g} um    {result['wide']}")
    print(f"TM2.bR violations   {result['br']} ({result['br_pairs']} edge pairs)")
    print(f"check time          {seconds:.2f} s")
    failed = result["shapes"] + result["texts"] + result["br"] > 0
    print("FAIL" if failed else "PASS")
    return result, 1 if failed else 0


# self-test layouts
def write_case(path, layer, lines, nested=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nbfe")
    holder = top
    if nested:
        holder = layout.create_cell("macro")
        top.insert(db.CellInstArray(holder.cell_index(), db.Trans(db.Point(10000, 10000))))
    metal5 = layout.layer(67, 0)
    top.shapes(metal5).insert(db.DBox(0, 0, 100, 100))
    tm2 = layout.layer(layer[0], layer[1])
    for box in lines:
        holder.shapes(tm2).insert(db.DBox(*box))
    layout.write(path)


def self_test(folder, map_file):
    os.makedirs(folder, exist_ok=True)
    layer = topmetal2_layer(map_file)
    # name, lines as (left, bottom, right, top) in um, nested, expected shapes and TM2.bR violations
    cases = [
        ("clean", [], False, 0, 0),
        ("one_shape", [(20, 20, 30, 30)], False, 1, 0),
        ("macro_shape", [(20, 20, 30, 30)], True, 1, 0),
        ("wide_4um", [(0, 0, 10, 60), (14, 0, 24, 60)], False, 2, 1),
        ("wide_6um", [(0, 0, 10, 60), (16, 0, 26, 60)], False, 2, 0),
        ("wide_narrow_4um", [(0, 0, 10, 60), (14, 0, 17, 60)], False, 2, 1),
        ("wide_4um_short_run", [(0, 0, 10, 40), (14, 0, 24, 40)], False, 2, 0),
        ("narrow_4um", [(0, 0, 5, 60), (9, 0, 14, 60)], False, 2, 0),
    ]
    failures = 0
    for name, lines, nested, shapes, violations in cases:
        path = os.path.join(folder, f"{name}.gds")
        write_case(path, layer, lines, nested)
        result, status = run(path, "nbfe", map_file)
        good = (result["shapes"] == shapes and result["br"] == violations
                and status == (1 if shapes or violations else 0))
        print(f"case {name}: {'ok' if good else 'WRONG'}\n")
        failures += not good

    # missing inputs must fail through the command line
    other_map = os.path.join(folder, "no_topmetal2.map")
    with open(other_map, "w") as lines:
        lines.write("Metal5           NET,SPNET,PIN,LEFPIN,VIA     67                 0\n")
    clean = os.path.join(folder, "clean.gds")
    for name, arguments in [("missing_gds", [os.path.join(folder, "absent.gds"), "--map", map_file]),
                            ("missing_top", [clean, "--top", "absent", "--map", map_file]),
                            ("missing_layer", [clean, "--map", other_map])]:
        status = subprocess.run([sys.executable, __file__, *arguments]).returncode
        good = status != 0
        print(f"case {name}: exit {status}, {'ok' if good else 'WRONG'}\n")
        failures += not good

    passed = len(cases) + 3 - failures
    print(f"{passed} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/flow/results/nbfe/eco/6_final.gds")
    parser.add_argument("--top", default="nbfe")
    parser.add_argument("--map", default=None)
    parser.add_argument("--self-test", metavar="FOLDER", help="write test layouts to FOLDER and check them")
    arguments = parser.parse_args()

    map_file = arguments.map
    if map_file is None:
        if "PDK_ROOT" not in os.environ:
            print("PDK_ROOT is not set", file=sys.stderr)
            return 1
        map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")

    try:
        if arguments.self_test:
            return self_test(arguments.self_test, map_file)
        return run(arguments.gds, arguments.top, map_file)[1]
    except (RuntimeError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
