#!/usr/bin/env python3
"""Streams the routed olf layout to GDS and merges the cells' and macros' layouts into it."""

import argparse
import contextlib
import os
import re
import sys
import tempfile

import klayout.db as db

VIA_PREFIX = "VIA_"
OUTLINE_LAYERS = (100, 235)

# The map names no layer for the DEF's blockages, which are not streamed, nor for the obstructions, labels
# and via-layer pins of the LEF views. Those views are replaced by the cells' GDS or emptied.
ACCEPTED_WARNINGS = (
    re.compile(r"DEF UNITS does not match reader DBU"),
    re.compile(r"No mapping for layer '\w+', purpose 'BLK'"),
    re.compile(r"No mapping for purpose 'BLOCKAGE'"),
    re.compile(r"No mapping for layer '\w+', purpose 'LEF(OBS|LABEL)'"),
    re.compile(r"No mapping for layer 'V\d', purpose 'LEFPIN'"),
)


class StreamError(Exception):
    pass


@contextlib.contextmanager
def reader_messages(messages):
    """Collects what KLayout's readers print, which is where they report missing vias and layers."""
    sys.stdout.flush()
    sys.stderr.flush()
    saved = {stream: os.dup(stream) for stream in (1, 2)}
    with tempfile.TemporaryFile(mode="w+") as sink:
        for stream in saved:
            os.dup2(sink.fileno(), stream)
        try:
            yield
        finally:
            for stream, copy in saved.items():
                os.dup2(copy, stream)
                os.close(copy)
            sink.seek(0)
            messages.extend(line.rstrip("\n") for line in sink if line.strip())


def read_def(def_path, lef_paths, map_path, dbu):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # Shapes read before a GDS with another database unit are not rescaled, so the DEF is read in the cells'
    # unit, with a warning that the DEF's own unit differs.
    config.dbu = dbu
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.map_file = os.path.abspath(map_path)
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_cell_outlines = False
    # The cell LEFs name a FOREIGN layout, and KLayout then leaves a macro empty even where no GDS
    # will fill it. Every master is read from its LEF here, and those with a GDS are cleared below.
    config.macro_resolution_mode = 1

    layout = db.Layout()
    messages = []
    with reader_messages(messages):
        layout.read(def_path, options)
    for line in messages[:20]:
        print(line)
    if len(messages) > 20:
        print("... %d more reader messages" % (len(messages) - 20))
    warnings = [line for line in messages if not any(pattern.search(line) for pattern in ACCEPTED_WARNINGS)]
    if warnings:
        raise StreamError("%d reader warnings on the DEF and LEF (a missing via or layer loses shapes), first: %s"
                          % (len(warnings), warnings[0]))
    return layout


def gds_cells(paths):
    owner = {}
    units = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        units.add(round(library.dbu, 9))
        for cell in library.each_cell():
            owner.setdefault(cell.name, path)
    if len(units) != 1:
        raise StreamError("the GDS files differ in database unit: %s" % ", ".join(str(unit) for unit in sorted(units)))
    return owner, units.pop()


def write_picture(gds_path, picture_path, layer_properties):
    import klayout.lay as lay

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    index = view.load_layout(gds_path, True)
    if layer_properties:
        view.load_layer_props(layer_properties)
    # Cell boundaries and the die outline, hatched over the whole core, hide the rest
    layers = view.begin_layers()
    while not layers.at_end():
        if layers.current().source_layer in OUTLINE_LAYERS:
            hidden = layers.current().dup()
            hidden.visible = False
            view.set_layer_properties(layers, hidden)
        layers.next()
    top = view.cellview(index).layout().top_cell()
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.zoom_box(top.dbbox())
    view.save_image(picture_path, 800, 800)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro GDS files")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the stack")
    parser.add_argument("--top", default="olf")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro master that has no GDS and is streamed as an empty cell of its name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture", help="PNG of the streamed layout")
    parser.add_argument("--layer-properties", help="KLayout layer properties for the picture")
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_file, arguments.map] + arguments.lef + arguments.gds:
            if not os.path.isfile(path):
                raise StreamError("missing input %s" % path)

        # DEF with the LEF views
        owner, dbu = gds_cells(arguments.gds)
        layout = read_def(arguments.def_file, arguments.lef, arguments.map, dbu)
        top = layout.cell(arguments.top)
        if top is None:
            raise StreamError("DEF has no design named %s" % arguments.top)
        masters = sorted({layout.cell(index).name for index in top.each_child_cell()
                          if not layout.cell(index).name.startswith(VIA_PREFIX)})
        vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name.startswith(VIA_PREFIX))
        print("stream: %s has %d masters and %d via types" % (arguments.top, len(masters), vias))

        # Cell layouts
        # The LEF view of each master is cleared, so that only the kit's layout lands in it.
        missing = []
        for name in masters:
            if name in owner:
                layout.cell(name).clear()
            elif name in arguments.black_box:
                layout.cell(name).clear()
                print("stream: %s has no GDS and is left empty" % name)
            else:
                missing.append(name)
        if missing:
            raise StreamError("%d masters have no GDS: %s" % (len(missing), ", ".join(missing[:8])))

        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
        for path in arguments.gds:
            layout.read(path, options)

        empty = [name for name in masters if layout.cell(name).bbox().empty() and name not in arguments.black_box]
        if empty:
            raise StreamError("%d masters are empty after the merge: %s" % (len(empty), ", ".join(empty[:8])))

        # Library cells that the design does not use
        for cell in list(layout.top_cells()):
            if cell.name != arguments.top:
                layout.prune_cell(cell.cell_index(), -1)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [arguments.top]:
            raise StreamError("top cells after the merge: %s" % ", ".join(tops))

        # Write beside the target, then move, so that a failed run leaves no GDS
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        partial = arguments.out + ".partial"
        save = db.SaveLayoutOptions()
        save.format = "GDS2"
        layout.write(partial, save)
        os.replace(partial, arguments.out)
        used = sorted("%d/%d" % (layout.get_info(index).layer, layout.get_info(index).datatype)
                      for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
        print("stream: wrote %s with %d cells, layers %s" % (arguments.out, sum(1 for _ in layout.each_cell()), " ".join(used)))

        if arguments.picture:
            write_picture(arguments.out, arguments.picture, arguments.layer_properties)
            print("stream: picture %s" % arguments.picture)
    except (StreamError, RuntimeError, OSError) as error:
        print("stream: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
