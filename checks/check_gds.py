#!/usr/bin/env python3
"""Holds the streamed olf GDS to the seven-layer stack, the design's masters and its top cell name."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

STACK_METALS = ["M%d" % level for level in range(1, 8)]
REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")

MUTATIONS = ("m8", "v7", "top-name", "missing-master")


class CheckError(Exception):
    pass


def read_layer_maps(paths):
    """Layer numbers by name from the kit's layer maps (name, purpose, layer, datatype on each line)."""
    numbers = collections.defaultdict(set)
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError("cannot read layer map %s: %s" % (path, error.strerror))
        for line in lines:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#") or not words[2].isdigit() or not words[3].isdigit():
                continue
            # APR maps give text layers as 'NAME layer/purpose'
            name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
            numbers[name].add(int(words[2]))
    missing = [name for name in STACK_METALS + list(REMOVED_LAYERS) if name not in numbers]
    if missing:
        raise CheckError("layer maps %s name no %s" % (", ".join(paths), ", ".join(missing)))
    return numbers


def read_masters(def_path):
    try:
        text = open(def_path).read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (def_path, error.strerror))
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError("%s has no COMPONENTS section" % def_path)
    return collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M))


def shape_count(cell, layer_index):
    count = 0
    shapes = cell.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def first_shape(layout, layer_index):
    for cell in layout.each_cell():
        for shape in cell.shapes(layer_index).each():
            return "%s at %s" % (cell.name, shape.dbbox())
    return "nowhere"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the GDS was streamed from")
    parser.add_argument("--layer-map", action="append", required=True, help="the kit's layer maps")
    parser.add_argument("--top", default="olf")
    parser.add_argument("--allow-layer", action="append", default=[],
                        help="layer/datatype outside the kit's maps that the stream may hold")
    parser.add_argument("--black-box", action="append", default=[],
                        help="master that has no layout in the kit and stands as an empty cell")
    parser.add_argument("--mutate", choices=MUTATIONS, help="break one target in the layout read, to test the check")
    arguments = parser.parse_args()

    failures = []

    def expect(condition, message):
        print("%s %s" % ("ok  " if condition else "FAIL", message))
        if not condition:
            failures.append(message)

    try:
        numbers = read_layer_maps(arguments.layer_map)
        masters = read_masters(arguments.def_file)
        if not os.path.isfile(arguments.gds):
            raise CheckError("missing GDS %s" % arguments.gds)
        # KLayout reads any layout format it recognizes, so a DEF or OASIS file would pass for a GDS.
        with open(arguments.gds, "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                raise CheckError("%s does not begin with a GDSII header" % arguments.gds)
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise CheckError("cannot read %s: %s" % (arguments.gds, error))
    except CheckError as error:
        print("FAIL %s" % error)
        return 2

    # Mutations
    tops = layout.top_cells()
    if arguments.mutate in ("m8", "v7") and tops:
        number = min(numbers[arguments.mutate.upper()])
        box = tops[0].bbox()
        tops[0].shapes(layout.layer(number, 0)).insert(
            db.Box(box.center().x, box.center().y, box.center().x + 100, box.center().y + 100))
    if arguments.mutate == "top-name" and tops:
        tops[0].name = arguments.top + "_wrapper"
    if arguments.mutate == "missing-master":
        victim = min(name for name in masters if layout.cell(name) is not None)
        layout.cell(victim).clear()

    # Top cell
    top_names = [cell.name for cell in layout.top_cells()]
    expect(top_names == [arguments.top], "one top cell, named %s (found %s)" % (arguments.top, ", ".join(top_names)))
    top = layout.cell(arguments.top)

    # Layers
    removed_numbers = {number: name for name in REMOVED_LAYERS for number in numbers[name]}
    known_numbers = {number for found in numbers.values() for number in found}
    allowed = set(arguments.allow_layer)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(len(cell.shapes(index)) for cell in layout.each_cell())
        if info.layer in removed_numbers:
            expect(total == 0, "no shape on %s (%d/%d): %d, first %s"
                   % (removed_numbers[info.layer], info.layer, info.datatype, total, first_shape(layout, index)))
        elif info.layer not in known_numbers and "%d/%d" % (info.layer, info.datatype) not in allowed:
            expect(total == 0, "layer %d/%d is not in the kit's maps: %d shapes, first %s"
                   % (info.layer, info.datatype, total, first_shape(layout, index)))
    expect(True, "checked %d layers against %s (%s above M7)"
           % (len(list(layout.layer_indexes())), ", ".join(os.path.basename(path) for path in arguments.layer_map),
              ", ".join("%s %s" % (name, "/".join(str(n) for n in sorted(numbers[name]))) for name in REMOVED_LAYERS)))

    # Masters
    if top is not None:
        placed = collections.Counter()
        for instance in top.each_inst():
            placed[instance.cell.name] += instance.size()
        absent = sorted(name for name in masters if layout.cell(name) is None
                        or (layout.cell(name).bbox().empty() and name not in arguments.black_box))
        expect(not absent, "every master of the DEF has a layout (%d masters)%s"
               % (len(masters), (": not " + ", ".join(absent[:6])) if absent else ""))
        short = sorted(name for name, count in masters.items() if placed[name] != count)
        expect(not short, "every instance of the DEF is in %s (%d)%s"
               % (arguments.top, sum(masters.values()),
                  (": " + ", ".join("%s %d of %d" % (name, placed[name], masters[name]) for name in short[:6])) if short else ""))
        for name in sorted(masters):
            cell = layout.cell(name)
            if cell is None or "_ASAP7_" in name:
                continue
            drawn = sorted("%d/%d" % (layout.get_info(index).layer, layout.get_info(index).datatype)
                           for index in layout.layer_indexes() if shape_count(cell, index))
            print("note %s holds layers %s" % (name, " ".join(drawn)))

    print("%d failed" % len(failures) if failures else "GDS holds to the stack, masters and top cell")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
