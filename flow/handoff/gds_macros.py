#!/usr/bin/env python3
"""Lists what the streamed GDS holds in each macro cell that the kit has no layout for."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="olf")
    parser.add_argument("--macro", action="append", required=True, help="macro master without a layout in the kit")
    parser.add_argument("--out", required=True, help="CSV to write")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print("gds_macros: error: %s has no cell %s" % (arguments.gds, arguments.top), file=sys.stderr)
        return 1

    rows = ["cell,instances,layers"]
    for name in arguments.macro:
        cell = layout.cell(name)
        if cell is None:
            print("gds_macros: error: %s has no cell %s" % (arguments.gds, name), file=sys.stderr)
            return 1
        instances = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        layers = sorted("%d/%d" % (layout.get_info(index).layer, layout.get_info(index).datatype)
                        for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty())
        rows.append("%s,%d,%s" % (name, instances, " ".join(layers) or "empty"))
        print("gds_macros: %s, %d instances, %s" % (name, instances, " ".join(layers) or "empty"))

    partial = arguments.out + ".partial"
    with open(partial, "w") as out:
        out.write("\n".join(rows) + "\n")
    os.replace(partial, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
