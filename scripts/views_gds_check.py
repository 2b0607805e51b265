"""Read-back of the block's GDS against the DEF it was streamed from."""

import argparse
import collections
import os
import re
import sys

import klayout.db as kdb

DESIGN = "chakwal_dea"

# Routing and via layers of the platform's stream map (M1 to M9, V1 to V8)
REQUIRED_LAYERS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
    "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0),
    "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0),
    "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0),
}

# The fakeram and fakeregfile macros have no layout on this platform.
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)")

failures = 0


def verdict(ok, text):
    global failures
    if not ok:
        failures += 1
    print(("PASS " if ok else "FAIL ") + text)


def conclude():
    print("VIEWS CHECK gds " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


def read_def(path):
    """Units, die outline and component count by master."""
    units = None
    outline = None
    masters = collections.Counter()
    statement = ""
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    break
                if text.startswith("+") or not text:
                    continue
                match = re.match(r"^-\s+(\S+)\s+(\S+)", text)
                if not match:
                    raise ValueError(f"{path} line {number} not understood: {text}")
                masters[match.group(2)] += 1
                continue
            if statement or text.startswith("DIEAREA"):
                statement += " " + text
                if statement.rstrip().endswith(";"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    outline = [(int(x), int(y)) for x, y in points]
                    statement = ""
                continue
            match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
            if match:
                units = int(match.group(1))
            elif text.startswith("COMPONENTS"):
                in_components = True
    if units is None or not outline or not masters:
        raise ValueError(f"{path} gives no units, die area or components")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return units, outline, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.def_file):
        if not os.path.isfile(path):
            verdict(False, f"no file {path}")
            conclude()
    try:
        def_units, outline, def_masters = read_def(arguments.def_file)
    except ValueError as error:
        verdict(False, str(error))
        conclude()

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        verdict(False, f"{arguments.gds} does not read: {error}")
        conclude()

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [DESIGN], f"one top cell named {DESIGN}, found {tops}")
    top = layout.cell(DESIGN)
    if top is None:
        conclude()

    # Bounding box and outline
    die = kdb.DPolygon([kdb.DPoint(x / def_units, y / def_units) for x, y in outline])
    box = top.dbbox()
    die_box = die.bbox()
    tolerance = layout.dbu
    same_box = all(abs(a - b) <= tolerance for a, b in (
        (box.left, die_box.left), (box.bottom, die_box.bottom),
        (box.right, die_box.right), (box.top, die_box.top)))
    verdict(same_box, f"bounding box {box} um equals the die's {die_box} um")

    # Nothing may be drawn in the notch, where the front end sits. The DEF's
    # placement blockage over the notch is streamed as one rectangle of the
    # top cell on a layer of its own, which is stated and let pass.
    die_region = kdb.Region(die.to_itype(layout.dbu))
    notch = kdb.Region(die_region.bbox()) - die_region
    inside = notch.sized(-1)
    intruding = []
    markers = []
    if not inside.is_empty():
        for layer_index in layout.layer_indexes():
            shapes = kdb.Region(top.begin_shapes_rec_overlapping(layer_index, inside.bbox()))
            if (shapes & inside).is_empty():
                continue
            own = kdb.Region(top.shapes(layer_index))
            only_marker = (shapes.count() == 1 and own.count() == 1 and (own ^ notch).is_empty()
                           and kdb.Region(top.begin_shapes_rec(layer_index)).count() == 1)
            (markers if only_marker else intruding).append(str(layout.get_info(layer_index)))
    verdict(not notch.is_empty(), f"the die is an L with a notch of {notch.area() * layout.dbu ** 2:.1f} um2")
    verdict(not intruding, "no shape inside the notch" + (f", found on {intruding}" if intruding else ""))
    if markers:
        print(f"NOTE the notch is covered by one rectangle of the top cell on {markers}, the DEF's placement blockage")

    # Layers
    present = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if not top.begin_shapes_rec(layer_index).at_end():
            present[(info.layer, info.datatype)] = info
    missing = [name for name, key in REQUIRED_LAYERS.items() if key not in present]
    verdict(not missing, f"routing and via layers M1 to M9 and V1 to V8 present" + (f", missing {missing}" if missing else ""))
    print("NOTE layers with shapes: " + " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(present)))

    # Cells
    instances = collections.Counter()
    for instance in top.each_inst():
        instances[instance.cell.name] += instance.size()
    print(f"NOTE {layout.cells()} cells, {sum(instances.values())} instances in {DESIGN}")
    unequal = [f"{master} {count} in the DEF, {instances.get(master, 0)} in the GDS"
               for master, count in sorted(def_masters.items()) if instances.get(master, 0) != count]
    verdict(not unequal, f"each of the DEF's {sum(def_masters.values())} components of "
            f"{len(def_masters)} masters is placed in the GDS" + (f", not: {unequal[:5]}" if unequal else ""))

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty())
    unexpected = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    macros = sorted(name for name in def_masters if EMPTY_ALLOWED.match(name))
    verdict(not unexpected, "no empty cell apart from the SRAM macros" + (f", empty: {unexpected[:10]}" if unexpected else ""))
    print(f"NOTE empty macro cells: {empty}, macro masters in the DEF: {macros}, "
          f"{sum(def_masters[name] for name in macros)} macros placed")

    conclude()


if __name__ == "__main__":
    main()
