"""Congestion picture of the global routes.

Draws each square of gcells in the colour of the larger of its two shares of used tracks (horizontal and vertical layers, as
the global-routing stage wrote them to congestion.csv), the gcells that the router's congestion report lists as
over their adjusted capacity in magenta, the outline and the macros. Written with KLayout's layout view, so that no
display is needed.
"""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Share of used tracks: lower bound of each band and its colour. The router counts overflow against the tracks less
# the layer adjustment of 25%, so squares in the upper two bands are at or near that limit.
BANDS = [(0.60, 0x2c7bb6), (0.70, 0x1a9641), (0.80, 0xfdae61), (0.90, 0xd7191c)]
OVERFLOW_COLOUR = 0xff00ff
OUTLINE_COLOUR = 0xffffff
MACRO_COLOUR = 0x808080


def read_def(path):
    """Die polygon and macro boxes, in database units, from a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise SystemExit(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(fake\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
        macros.append((name, master, int(x), int(y), orient))
    return units, points, macros


def read_lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        for master, w, h in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M):
            sizes[master] = (round(float(w) * units), round(float(h) * units))
    return sizes


def read_overflow(path, units):
    boxes = []
    text = open(path).read()
    for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        boxes.append(db.Box(round(float(x0) * units), round(float(y0) * units),
                            round(float(x1) * units), round(float(y1) * units)))
    if text.count("violation type") != len(boxes):
        raise SystemExit(f"{path}: {text.count('violation type')} findings but {len(boxes)} boxes read")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="congestion.csv of the global-routing stage")
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global-routing stage")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=480)
    parser.add_argument("--block", type=int, default=4, help="gcells a side of each square drawn")
    args = parser.parse_args()

    units, outline, macros = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef, units)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    band_layers = [layout.layer(10 + n, 0) for n in range(len(BANDS))]
    overflow_layer = layout.layer(20, 0)
    outline_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)

    # Gcells are summed in squares of --block gcells a side, which evens out the pattern of the power straps.
    die = db.Region(db.Polygon([db.Point(x, y) for x, y in outline]))
    squares = {}
    gcells = 0
    with open(args.map) as handle:
        for row in csv.DictReader(handle):
            if gcells == 0:
                pitch = int(row["x1"]) - int(row["x0"])
            gcells += 1
            key = (int(row["x0"]) // (pitch * args.block), int(row["y0"]) // (pitch * args.block))
            square = squares.setdefault(key, [None, 0.0, 0.0, 0.0, 0.0])
            box = db.Box(int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"]))
            square[0] = box if square[0] is None else square[0] + box
            for index, field in enumerate(("h_usage", "h_capacity", "v_usage", "v_capacity")):
                square[1 + index] += float(row[field])
    for box, h_usage, h_capacity, v_usage, v_capacity in squares.values():
        if not die.interacting(db.Region(db.Box(box.center(), box.center()).enlarged(1))).count():
            continue
        shares = [usage / capacity for usage, capacity in ((h_usage, h_capacity), (v_usage, v_capacity)) if capacity > 0]
        share = max(shares, default=0.0)
        band = None
        for index, (low, _) in enumerate(BANDS):
            if share >= low:
                band = index
        if band is not None:
            top.shapes(band_layers[band]).insert(box)
    if gcells == 0:
        raise SystemExit(f"{args.map}: no gcells")
    overflow = read_overflow(args.report, units)
    for box in overflow:
        top.shapes(overflow_layer).insert(box)
    top.shapes(outline_layer).insert(db.Polygon([db.Point(x, y) for x, y in outline]))
    for name, master, x, y, orient in macros:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        top.shapes(macro_layer).insert(db.Box(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    entries = [(layer, colour, 0) for layer, (_, colour) in zip(band_layers, BANDS)]
    entries += [(macro_layer, MACRO_COLOUR, 0), (overflow_layer, OVERFLOW_COLOUR, 0), (outline_layer, OUTLINE_COLOUR, 1)]
    for layer, colour, pattern in entries:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, args.size, args.size)
    print(f"congestion picture: {gcells} gcells, {len(overflow)} over their adjusted capacity, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
