#!/usr/bin/env python3
"""Map and summary of the static IR drop of one supply net over the olf outline."""

import argparse
import csv
import math
import re
import sys

import numpy

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
GROUND_NAMES = ("VSS", "GND")
MACRO_PREFIXES = ("fakeram", "fakeregfile")


class InputError(Exception):
    pass


def read_rows(path, header):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first != header:
            raise InputError("%s: header is %s, expected %s" % (path, first, header))
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError("%s:%d: %d fields, expected %d" % (path, number, len(row), len(header)))
            yield number, row


def read_voltages(path):
    names, terminals, points, volts = [], [], [], []
    for number, row in read_rows(path, VOLTAGE_HEADER):
        try:
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            raise InputError("%s:%d: unparsable number in %s" % (path, number, row))
        if not all(math.isfinite(value) for value in (x, y, voltage)):
            raise InputError("%s:%d: value is not finite" % (path, number))
        names.append(row[0])
        terminals.append(row[1])
        points.append((x, y))
        volts.append(voltage)
    if not volts:
        raise InputError("%s: no pins" % path)
    return names, set(terminals), numpy.array(points), numpy.array(volts)


def read_currents(path):
    segments = []
    for number, row in read_rows(path, CURRENT_HEADER):
        try:
            ends = [float(value) for value in (row[1], row[2], row[4], row[5])]
            current = float(row[6])
        except ValueError:
            raise InputError("%s:%d: unparsable number in %s" % (path, number, row))
        segments.append((row[0], row[3], *ends, abs(current)))
    if not segments:
        raise InputError("%s: no segments" % path)
    return segments


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA(.*?);", text, re.S)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and components):
        raise InputError("%s: no UNITS, DIEAREA or COMPONENTS" % path)
    scale = float(units.group(1))
    outline = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1), re.M):
        if master.startswith(MACRO_PREFIXES):
            macros.append((name, master, float(x) / scale, float(y) / scale, orient))
    return outline, macros


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        for master, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                                re.S | re.M):
            sizes[master] = (float(width), float(height))
    return sizes


def arm_regions(outline):
    """North arm, elbow and south arm of the L; the notch is the northeast quarter."""
    side = max(max(x for x, _ in outline), max(y for _, y in outline))
    if len(outline) != 6:
        raise InputError("outline has %d corners; the L has 6" % len(outline))
    half = side / 2.0
    return side, {
        "north arm": (0.0, half, half, side),
        "elbow": (0.0, 0.0, half, half),
        "south arm": (half, 0.0, side, half),
    }


def inside(points, box, margin=0.0):
    x0, y0, x1, y1 = box
    return ((points[:, 0] >= x0 - margin) & (points[:, 0] <= x1 + margin)
            & (points[:, 1] >= y0 - margin) & (points[:, 1] <= y1 + margin))


def colour(fraction):
    """Blue through green and yellow to red at the limit; magenta above it."""
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 30, 120)), (0.35, (0, 170, 220)), (0.6, (40, 200, 60)), (0.8, (250, 220, 0)),
             (1.0, (230, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, side, points, drops, limit_volts, macro_boxes, worst_point, pixel, zoom):
    try:
        from klayout import lay
    except ImportError:
        raise InputError("the klayout Python module is needed for the picture")
    bins = int(math.ceil(side / pixel))
    grid = numpy.full((bins, bins), -1.0)
    columns = numpy.clip((points[:, 0] / pixel).astype(int), 0, bins - 1)
    rows = numpy.clip((points[:, 1] / pixel).astype(int), 0, bins - 1)
    numpy.maximum.at(grid, (rows, columns), drops)

    bar = 12
    width, height = bins * zoom + (bar + 10) * zoom, bins * zoom
    image = lay.PixelBuffer(width, height)
    image.fill(0xff000000)
    half = side / 2.0

    def put(column, row, rgb):
        value = 0xff000000 | (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
        for dx in range(zoom):
            for dy in range(zoom):
                image.set_pixel(column * zoom + dx, height - 1 - (row * zoom + dy), value)

    # Drop per bin, grey where no pin lies, black in the notch
    for row in range(bins):
        for column in range(bins):
            if column * pixel >= half and row * pixel >= half:
                continue
            drop = grid[row, column]
            put(column, row, (70, 70, 70) if drop < 0 else colour(drop / limit_volts))

    # Macro outlines
    for x0, y0, x1, y1 in macro_boxes:
        c0, c1 = int(x0 / pixel), min(int(x1 / pixel), bins - 1)
        r0, r1 = int(y0 / pixel), min(int(y1 / pixel), bins - 1)
        for column in range(c0, c1 + 1):
            put(column, r0, (255, 255, 255))
            put(column, r1, (255, 255, 255))
        for row in range(r0, r1 + 1):
            put(c0, row, (255, 255, 255))
            put(c1, row, (255, 255, 255))

    # Worst pin
    wc, wr = int(worst_point[0] / pixel), int(worst_point[1] / pixel)
    for step in range(-6, 7):
        for column, row in ((wc + step, wr), (wc, wr + step)):
            if 0 <= column < bins and 0 <= row < bins:
                put(column, row, (255, 255, 255))

    # Scale bar from zero to 1.25 times the limit, ticks at each tenth of the limit and a long white one at it
    for row in range(bins):
        fraction = 1.25 * row / (bins - 1)
        for column in range(bins + 4, bins + 4 + bar):
            put(column, row, colour(fraction))
    for tick in range(1, 13):
        row = int(round((bins - 1) * tick / 12.5))
        shade = (255, 255, 255) if tick == 10 else (160, 160, 160)
        for column in range(bins + 1, bins + 4 if tick != 10 else bins + 8 + bar):
            put(column, row, shade)
    image.write_png(path)


def feed_by_edge(segments, side, reach=2.0):
    """Current into each M6 and M7 strap end on the outline, summed by the edge it lies on."""
    half = side / 2.0
    straps = {}
    for layer0, layer1, x0, y0, x1, y1, current in segments:
        if layer0 != layer1 or layer0 not in ("M6", "M7"):
            continue
        if layer0 == "M6" and y0 == y1:
            straps.setdefault(("M6", y0), []).append((min(x0, x1), max(x0, x1), current))
        elif layer0 == "M7" and x0 == x1:
            straps.setdefault(("M7", x0), []).append((min(y0, y1), max(y0, y1), current))

    # The feed node can lie a little inside the strap end, so the largest current near each end is taken.
    edges = {}
    for (layer, _), pieces in straps.items():
        low = min(piece[0] for piece in pieces)
        high = max(piece[1] for piece in pieces)
        ends = []
        if low <= reach:
            ends.append(("west" if layer == "M6" else "south",
                         max(current for start, _, current in pieces if start <= low + reach)))
        if high >= side - reach:
            ends.append(("east" if layer == "M6" else "north",
                         max(current for _, stop, current in pieces if stop >= high - reach)))
        elif abs(high - half) <= reach:
            ends.append(("notch west face" if layer == "M6" else "notch south face",
                         max(current for _, stop, current in pieces if stop >= high - reach)))
        for edge, current in ends:
            count, total = edges.get(edge, (0, 0.0))
            edges[edge] = (count + 1, total + current)
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage", help="voltage CSV of the net (one row per instance pin)")
    parser.add_argument("--current", help="segment current CSV of the same net")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the design, for outline and macros")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes (repeatable)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent of the supply")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--summary", help="text summary to write (also printed)")
    parser.add_argument("--pixel", type=float, default=0.5, help="bin size of the picture in um")
    parser.add_argument("--zoom", type=int, default=2, help="screen pixels per bin")
    parser.add_argument("--near", type=float, default=5.0, help="reach around a macro in um")
    arguments = parser.parse_args()

    try:
        names, terminals, points, volts = read_voltages(arguments.voltage)
        if len(terminals) != 1:
            raise InputError("%s: pins of several nets %s" % (arguments.voltage, sorted(terminals)))
        net = terminals.pop()
        ground = net.upper().startswith(GROUND_NAMES)
        drops = volts if ground else arguments.supply - volts
        outline, macros = read_def(arguments.def_file)
        side, regions = arm_regions(outline)
        sizes = read_macro_sizes(arguments.lef)
        missing = sorted({master for _, master, *_ in macros} - set(sizes))
        if missing:
            raise InputError("no size for %s in the LEF files" % ", ".join(missing))
        if not macros:
            raise InputError("%s: no macros" % arguments.def_file)
        segments = read_currents(arguments.current) if arguments.current else None
    except (OSError, InputError) as error:
        sys.exit("ir_map: %s" % error)

    percent = 100.0 / arguments.supply
    lines = ["net %s (%s), supply %.3f V, limit %.1f %%, %d pins"
             % (net, "ground" if ground else "power", arguments.supply, arguments.limit, len(drops))]
    worst = int(numpy.argmax(drops))
    lines.append("worst %.2f mV (%.2f %%) at %s (%.3f, %.3f)"
                 % (1e3 * drops[worst], percent * drops[worst], names[worst], *points[worst]))
    lines.append("")
    lines.append("%-34s %7s %9s %8s %9s  %s" % ("region", "pins", "worst mV", "worst %", "mean mV", "worst at"))

    # Arms of the L
    failures = []
    for region, box in regions.items():
        chosen = inside(points, box)
        if not chosen.any():
            failures.append("no pins in the %s" % region)
            continue
        index = numpy.flatnonzero(chosen)[numpy.argmax(drops[chosen])]
        lines.append("%-34s %7d %9.2f %8.2f %9.2f  %s (%.2f, %.2f)"
                     % (region, chosen.sum(), 1e3 * drops[index], percent * drops[index],
                        1e3 * drops[chosen].mean(), names[index], *points[index]))

    # Macros: the macro's own pin, then the cells within reach of its outline
    macro_boxes = []
    index_of = {name: number for number, name in enumerate(names)}
    for name, master, x, y, orient in sorted(macros):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        macro_boxes.append(box)
        if name not in index_of:
            failures.append("no pin of macro %s" % name)
            continue
        own = index_of[name]
        lines.append("%-34s %7d %9.2f %8.2f %9s  macro pin" % (name, 1, 1e3 * drops[own], percent * drops[own], "-"))
        near = inside(points, box, arguments.near)
        index = numpy.flatnonzero(near)[numpy.argmax(drops[near])]
        lines.append("%-34s %7d %9.2f %8.2f %9.2f  %s (%.2f, %.2f)"
                     % ("  within %.0f um" % arguments.near, near.sum(), 1e3 * drops[index], percent * drops[index],
                        1e3 * drops[near].mean(), names[index], *points[index]))

    # Currents by layer and feed by edge
    if segments is not None:
        lines.append("")
        lines.append("%-8s %9s %12s  %s" % ("layer", "segments", "largest mA", "at"))
        layers = {}
        for segment in segments:
            key = segment[0] if segment[0] == segment[1] else "%s-%s" % tuple(sorted(segment[:2]))
            count, largest, where = layers.get(key, (0, -1.0, None))
            if segment[6] > largest:
                largest, where = segment[6], segment[2:4]
            layers[key] = (count + 1, largest, where)
        for key in sorted(layers):
            count, largest, where = layers[key]
            lines.append("%-8s %9d %12.3f  (%.2f, %.2f)" % (key, count, 1e3 * largest, *where))
        edges = feed_by_edge(segments, side)
        if not edges:
            failures.append("no strap end on the outline in the current file")
        total = sum(current for _, current in edges.values())
        lines.append("")
        lines.append("%-18s %6s %10s %7s" % ("feed edge", "ends", "mA", "share"))
        for edge, (count, current) in sorted(edges.items(), key=lambda item: -item[1][1]):
            lines.append("%-18s %6d %10.2f %6.1f%%" % (edge, count, 1e3 * current, 100.0 * current / total))
        lines.append("%-18s %6d %10.2f" % ("all", sum(count for count, _ in edges.values()), 1e3 * total))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text)
    if failures:
        sys.exit("ir_map: %s" % "; ".join(failures))
    try:
        write_png(arguments.png, side, points, drops, arguments.limit / percent, macro_boxes, points[worst],
                  arguments.pixel, arguments.zoom)
    except InputError as error:
        sys.exit("ir_map: %s" % error)


if __name__ == "__main__":
    main()
