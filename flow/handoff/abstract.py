#!/usr/bin/env python3
"""LEF abstract of the L-shaped olf and its pin order, from the routed DEF."""

import argparse
import os
import re
import sys

import klayout.db as db

SIGNAL_COLUMNS = ["pin", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"]
SUPPLY_COLUMNS = ["pin", "use", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"]

# Edges counted south to north run up the edge, the others west to east.
UPRIGHT_EDGES = ("west", "east", "notch_east")


class AbstractError(Exception):
    pass


def read_def(path):
    """DIEAREA, units and pins of a DEF. Only the head of the file up to END PINS is read."""
    units = None
    die = None
    pins = []
    current = None
    port = None
    in_pins = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    current = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    pins.append(current)
                    port = None
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if match:
                    current["direction"] = match.group(1)
                match = re.search(r"\+ USE (\w+)", line)
                if match:
                    current["use"] = match.group(1)
                match = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    port = [match.group(1)] + [int(value) for value in match.groups()[1:]]
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    if port is None:
                        raise AbstractError("pin %s is placed before its layer" % current["name"])
                    x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
                    if orientation != "N":
                        raise AbstractError("pin %s has orientation %s, only N is handled" % (current["name"], orientation))
                    layer, x0, y0, x1, y1 = port
                    current["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
                    port = None
    if units is None or die is None or not pins:
        raise AbstractError("%s lacks UNITS, DIEAREA or PINS" % path)
    return units, die, pins


def outline_side(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or xs[0] != 0 or ys[0] != 0 or xs[-1] != ys[-1] or len(xs) != 3 or len(ys) != 3:
        raise AbstractError("die area %s is not a square L from the origin" % die)
    side = xs[-1]
    half = xs[1]
    if ys[1] != half or 2 * half != side:
        raise AbstractError("die area %s has no notch of half the side" % die)
    if (side, side) in die or (half, half) not in die:
        raise AbstractError("die area %s is not notched in its northeast quarter" % die)
    return side, half


def edge_of(shape, side, half):
    _, x0, y0, x1, y1 = shape
    edges = []
    if x0 == 0:
        edges.append("west")
    if y0 == 0:
        edges.append("south")
    if x1 == side and y1 <= half:
        edges.append("east")
    if y1 == side and x1 <= half:
        edges.append("north")
    if x1 == half and y0 >= half:
        edges.append("notch_east")
    if y1 == half and x0 >= half:
        edges.append("notch_north")
    if len(edges) != 1:
        raise AbstractError("pin shape %s lies on %s of the outline's edges" % (shape, len(edges) or "none"))
    return edges[0]


def ordered_rows(entries, side, half, units):
    """Rows with each shape's edge and its order along that edge, counted from 1."""
    rows = []
    for pin, shape in entries:
        layer, x0, y0, x1, y1 = shape
        rows.append({"pin": pin, "edge": edge_of(shape, side, half), "layer": layer,
                     "x": (x0 + x1) / 2.0, "y": (y0 + y1) / 2.0, "width": x1 - x0, "height": y1 - y0})
    by_edge = {}
    for row in rows:
        by_edge.setdefault(row["edge"], []).append(row)
    for edge, members in by_edge.items():
        along = "y" if edge in UPRIGHT_EDGES else "x"
        members.sort(key=lambda row: (row[along], row["layer"], row["pin"]))
        for order, row in enumerate(members, 1):
            row["order"] = order
    for row in rows:
        for key in ("x", "y", "width", "height"):
            row[key + "_um"] = "%.3f" % (row.pop(key) / units)
    return sorted(rows, key=lambda row: (row["edge"], row["order"]))


def layer_spacings(tech_lef):
    text = open(tech_lef).read()
    spacings = {}
    for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
            if not spacing:
                raise AbstractError("routing layer %s has no SPACING in %s" % (name, tech_lef))
            spacings[name] = float(spacing.group(1))
    if not spacings:
        raise AbstractError("%s has no routing layer" % tech_lef)
    return spacings


def obstructions(die, pins, spacings, units):
    """Each routing layer's L less the pins on it, each pin cleared by the layer's spacing."""
    outline = db.Region(db.Polygon([db.Point(x, y) for x, y in die]))
    result = {}
    for layer, spacing in spacings.items():
        clearance = int(round(spacing * units))
        cleared = db.Region()
        for pin in pins:
            for shape in pin["shapes"]:
                if shape[0] == layer:
                    cleared.insert(db.Box(*shape[1:]))
        blocked = outline - cleared.sized(clearance)
        rectangles = []
        for polygon in blocked.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if db.Polygon(box).area() != piece.area():
                    raise AbstractError("obstruction on %s is not made of rectangles" % layer)
                rectangles.append((box.left, box.bottom, box.right, box.top))
        result[layer] = sorted(rectangles)
    return result


def microns(value, units):
    return ("%.4f" % (value / units)).rstrip("0").rstrip(".")


def rect(box, units):
    return "RECT %s ;" % " ".join(microns(value, units) for value in box)


def write_lef(path, design, units, side, pins, blocked, clocks):
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO %s" % design,
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN %s 0 0 ;" % design,
             "  SIZE %s BY %s ;" % (microns(side, units), microns(side, units)), "  SYMMETRY X Y ;"]
    for pin in pins:
        use = "CLOCK" if pin["name"] in clocks else pin["use"]
        lines += ["  PIN %s" % pin["name"], "    DIRECTION %s ;" % pin["direction"], "    USE %s ;" % use]
        for layer, *box in pin["shapes"]:
            lines += ["    PORT", "      LAYER %s ;" % layer, "        %s" % rect(box, units), "    END"]
        lines.append("  END %s" % pin["name"])
    # SIZE can only give a rectangle, so the notch is the part of it that no obstruction covers.
    lines.append("  OBS")
    for layer in sorted(blocked, key=lambda name: int(name[1:]) if name[1:].isdigit() else name):
        lines.append("    LAYER %s ;" % layer)
        lines += ["      %s" % rect(box, units) for box in blocked[layer]]
    lines += ["  END", "END %s" % design, "", "END LIBRARY", ""]
    partial = path + ".partial"
    with open(partial, "w") as out:
        out.write("\n".join(lines))
    os.replace(partial, path)


def write_csv(path, columns, rows):
    text = [",".join(columns)] + [",".join(str(row[column]) for column in columns) for row in rows]
    partial = path + ".partial"
    with open(partial, "w") as out:
        out.write("\n".join(text) + "\n")
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="seven-layer technology LEF")
    parser.add_argument("--design", default="olf")
    parser.add_argument("--clock", action="append", default=[], help="port written with USE CLOCK")
    parser.add_argument("--lef", required=True, help="abstract to write")
    parser.add_argument("--pins", required=True, help="signal pin order (CSV) to write")
    parser.add_argument("--supply-pins", required=True, help="supply pin ends (CSV) to write")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_def(arguments.def_file)
        side, half = outline_side(die)
        spacings = layer_spacings(arguments.tech_lef)
        for pin in pins:
            if not pin["shapes"]:
                raise AbstractError("pin %s has no shape" % pin["name"])
            for shape in pin["shapes"]:
                if shape[0] not in spacings:
                    raise AbstractError("pin %s is on %s, which the stack has no routing layer for" % (pin["name"], shape[0]))
        missing = [name for name in arguments.clock if name not in {pin["name"] for pin in pins}]
        if missing:
            raise AbstractError("no pin for the clocks %s" % ", ".join(missing))

        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        signals = [pin for pin in pins if pin not in supplies]
        signal_rows = ordered_rows([(pin["name"], shape) for pin in signals for shape in pin["shapes"]], side, half, units)
        for row in signal_rows:
            row["direction"] = next(pin["direction"] for pin in signals if pin["name"] == row["pin"])
        supply_rows = ordered_rows([(pin["name"], shape) for pin in supplies for shape in pin["shapes"]], side, half, units)
        for row in supply_rows:
            row["use"] = next(pin["use"] for pin in supplies if pin["name"] == row["pin"])

        blocked = obstructions(die, pins, spacings, units)
        write_lef(arguments.lef, arguments.design, units, side, signals + supplies, blocked, set(arguments.clock))
        write_csv(arguments.pins, SIGNAL_COLUMNS, signal_rows)
        write_csv(arguments.supply_pins, SUPPLY_COLUMNS, supply_rows)
    except (AbstractError, OSError, ValueError) as error:
        print("abstract: error: %s" % error, file=sys.stderr)
        return 1

    edges = {}
    for row in signal_rows:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    print("abstract: %d signal pins (%s), %d supply pin ends, obstructions on %s" % (
        len(signals), ", ".join("%s %d" % item for item in sorted(edges.items())), len(supply_rows),
        " ".join(sorted(blocked, key=lambda name: int(name[1:])))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
