#!/usr/bin/env python3
"""Writes the IR analysis's feed points, one at each supply pin of the block, from a DEF."""

import argparse
import re
import sys


def supply_pins(def_text):
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M)
    if not pins_section:
        raise ValueError("no PINS section")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not units:
        raise ValueError("no UNITS line")
    dbu = int(units.group(1))

    points = {}
    for pin in re.split(r"^\s*- ", pins_section.group(1), flags=re.M)[1:]:
        header = re.match(r"(\S+) \+ NET (\S+) .*?\+ USE (POWER|GROUND)", pin)
        if not header:
            continue
        net = header.group(2)
        for port in re.finditer(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N",
                pin):
            layer, x0, y0, x1, y1, x, y = port.groups()
            centre_x = (int(x) + (int(x0) + int(x1)) / 2) / dbu
            centre_y = (int(y) + (int(y0) + int(y1)) / 2) / dbu
            points.setdefault(net, []).append((layer, round(centre_x, 3), round(centre_y, 3)))
        if "+ PORT" in pin and net in points and len(points[net]) != pin.count("+ LAYER"):
            raise ValueError(f"unparsed port of {net}")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    with open(args.def_file) as handle:
        points = supply_pins(handle.read())
    lines = [f"# Feed points of the IR analysis, made by flow/power_sources.py from the supply pins of {args.def_file}.",
             "# Generated file: edit the generator, not this file.",
             "[power]"]
    for net in args.nets:
        if not points.get(net):
            sys.exit(f"power_sources: no supply pins on {net}")
        layers = sorted({layer for layer, _, _ in points[net]})
        print(f"power_sources: {net} has {len(points[net])} feed points on {', '.join(layers)}")
        entries = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
