#!/usr/bin/env python3
"""Seven-layer ASAP7 technology (M1 to M7), derived from the installed platform."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# V9 joins M9 to the pad layer, so it leaves with them.
REMOVED_LAYERS = ("M8", "M9", "V7", "V8", "V9", "Pad")
TOP_METAL = 7
REMOVED_WORD = re.compile(r"(?<![A-Za-z0-9_])(" + "|".join(REMOVED_LAYERS) + r")(?![A-Za-z0-9_])")

KIT_FILES = {
    "lef": "lef/asap7_tech_1x_201209.lef",
    "tracks": "openRoad/make_tracks.tcl",
    "rc": "setRC.tcl",
    "rcx": "rcx_patterns.rules",
    "lyt": "KLayout/asap7.lyt",
    "lyp": "KLayout/asap7.lyp",
}

OUTPUT_NAMES = {
    "lef": "asap7_tech_7m.lef",
    "tracks": "make_tracks.tcl",
    "rc": "setRC.tcl",
    "rcx": "rcx_patterns.rules",
    "lyt": "asap7_7m.lyt",
    "lyp": "asap7_7m.lyp",
    "map": "asap7_7m.map",
}

PROVENANCE = "# Derived at build time from the installed ASAP7 platform by flow/stack/make_stack.py\n"


class StackError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise StackError(f"cannot read {path}: {error.strerror}")


def write_text(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def names_removed(text):
    return REMOVED_WORD.search(text) is not None


# Technology LEF

def lef_statements(text):
    """Split a LEF into top-level statements; blocks run from their keyword to 'END name'."""
    lines = text.splitlines(keepends=True)
    statements = []
    index = 0
    block_start = re.compile(r"^\s*(LAYER|VIA|VIARULE|SITE|UNITS|PROPERTYDEFINITIONS|NONDEFAULTRULE|SPACING)\b\s*(\S*)")
    while index < len(lines):
        match = block_start.match(lines[index])
        if not match:
            statements.append(("line", None, [lines[index]]))
            index += 1
            continue
        kind, name = match.group(1), match.group(2)
        end_word = name if kind in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") else kind
        end = re.compile(rf"^\s*END\s+{re.escape(end_word)}\s*$")
        body = [lines[index]]
        index += 1
        while index < len(lines) and not end.match(lines[index]):
            body.append(lines[index])
            index += 1
        if index == len(lines):
            raise StackError(f"technology LEF: {kind} {name} has no END")
        body.append(lines[index])
        index += 1
        statements.append((kind, name, body))
    return statements


def layers_used(body):
    used = set()
    for line in body[1:]:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            used.add(match.group(1))
    return used


def derive_lef(text):
    kept = []
    dropped = []
    for kind, name, body in lef_statements(text):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE", "NONDEFAULTRULE") and layers_used(body) & set(REMOVED_LAYERS):
            dropped.append(f"{kind} {name}")
            continue
        kept.extend(body)
    derived = re.sub(r"\n{3,}", "\n\n", "".join(kept))
    return PROVENANCE + derived, dropped


def routing_layers(lef_text):
    layers = []
    for kind, name, body in lef_statements(lef_text):
        if kind == "LAYER" and any(re.match(r"^\s*TYPE\s+ROUTING\s*;", line) for line in body):
            layers.append(name)
    return layers


# Tracks and RC

def derive_tracks(text):
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["make_tracks"] and len(words) > 1 and words[1] in REMOVED_LAYERS:
            continue
        kept.append(line)
    return PROVENANCE + "".join(kept)


def derive_rc(text):
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["set_layer_rc"]:
            for option in ("-layer", "-via"):
                if option in words and words[words.index(option) + 1] in REMOVED_LAYERS:
                    break
            else:
                kept.append(line)
            continue
        kept.append(line)
    return PROVENANCE + "".join(kept)


# Extraction rules

def rcx_layers(header):
    """Metal levels that a 'Metal N ...' header names."""
    return [int(word) for word in header.split()[1:] if word.isdigit()]


def derive_rcx(text):
    """Drop every table of levels 8 to 10 (M8, M9 and the pad layer) and every table that couples to them."""
    lines = text.splitlines(keepends=True)
    out = []
    index = 0
    section = None
    skipping = False
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["LayerCount"]:
            if int(words[1]) <= TOP_METAL:
                raise StackError("extraction rules already have no layers above M7")
            out.append(f"LayerCount {TOP_METAL}\n")
            index += 1
            continue
        if words[:1] == ["Metal"] and len(words) == 3:
            level, section = int(words[1]), words[2]
            skipping = level > TOP_METAL or (level == TOP_METAL and section == "OVERUNDER")
            if not skipping and level == TOP_METAL and section in ("UNDER", "DIAGUNDER"):
                # Same form as the kit uses for its own top layer: an empty width table.
                out.append(line)
                out.append("WIDTH Table 0 entries: \n")
                index += 2
                skipping = True
                continue
        elif words[:1] == ["Metal"] and len(words) > 3:
            levels = rcx_layers(line)
            skipping = max(levels) > TOP_METAL
        elif words[:2] == ["END", "DensityModel"]:
            skipping = False
        if not skipping:
            out.append(line)
        index += 1
    derived = "".join(out)
    for line in derived.splitlines():
        if line.startswith("Metal") and max(rcx_layers(line)) > TOP_METAL:
            raise StackError(f"extraction rules still name a layer above M7: {line}")
    return derived


# KLayout technology and layer properties

def layer_map_entries(text):
    return re.findall(r"'([^']+)'", text)


def derive_lyt(text, lef_name, lyp_name, out_dir):
    root = ElementTree.fromstring(text)
    removed_gds = set()

    root.find("name").text = "asap7_7m"
    root.find("description").text = "ASAP7 with routing on M1 to M7"
    root.find("base-path").text = out_dir
    root.find("layer-properties_file").text = lyp_name

    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise StackError("KLayout technology has no LEF/DEF reader options")
    layer_map = lefdef.find("layer-map")
    kept = []
    for entry in layer_map_entries(layer_map.text):
        name, target = [part.strip() for part in entry.split(":")]
        if name.split(".")[0] in REMOVED_LAYERS:
            removed_gds.add(target.split("/")[0])
            continue
        kept.append((name, target))
    layer_map.text = "layer_map(" + ";".join(f"'{name} : {target}'" for name, target in kept) + ")"
    lef_files = lefdef.findall("lef-files")
    if not lef_files:
        raise StackError("KLayout technology names no LEF file")
    lef_files[0].text = lef_name
    for element in lef_files[1:]:
        lefdef.remove(element)

    connectivity = root.find("connectivity")
    for element in list(connectivity):
        if element.tag == "connection" and set(element.text.split(",")) & set(REMOVED_LAYERS):
            connectivity.remove(element)
        elif element.tag == "symbols" and element.text.split("=")[0] in REMOVED_LAYERS:
            removed_gds.add(element.text.split("'")[1].split("/")[0])
            connectivity.remove(element)

    ElementTree.indent(root, space=" ")
    body = ElementTree.tostring(root, encoding="unicode")
    return '<?xml version="1.0" encoding="utf-8"?>\n' + body + "\n", kept, removed_gds


def derive_lyp(text, removed_gds):
    root = ElementTree.fromstring(text)
    for element in list(root.findall("properties")):
        source = element.findtext("source") or ""
        if source.split("/")[0] in removed_gds:
            root.remove(element)
    ElementTree.indent(root, space=" ")
    return '<?xml version="1.0" encoding="utf-8"?>\n' + ElementTree.tostring(root, encoding="unicode") + "\n"


def derive_map(kept_entries, routing):
    """Stream map (KLayout LEF/DEF map-file form) for the layers that remain."""
    targets = dict(kept_entries)
    lines = []
    for name, target in kept_entries:
        layer, datatype = target.split("/")
        if name == "DIEAREA":
            lines.append(f"DIEAREA ALL {layer} {datatype}")
        elif name in routing:
            lines.append(f"{name} NET,SPNET,VIA,FILL {layer} {datatype}")
            pin = targets.get(f"{name}.PIN")
            if pin:
                lines.append(f"{name} PIN,LEFPIN {pin.replace('/', ' ')}")
            label = targets.get(f"{name}.LABEL")
            if label:
                lines.append(f"NAME {name}/PIN {label.replace('/', ' ')}")
        elif re.fullmatch(r"V\d", name):
            lines.append(f"{name} NET,SPNET,VIA,FILL {layer} {datatype}")
    return "\n".join(lines) + "\n"


# Whole stack

def check_outputs(out_dir, removed_gds):
    gds_reference = re.compile(r"(?:<source>|: |=')(\d+)/\d+|^\S+ \S+ (\d+) \d+$", re.MULTILINE)
    for name in OUTPUT_NAMES.values():
        text = read_text(os.path.join(out_dir, name))
        for number, line in enumerate(text.splitlines(), 1):
            if names_removed(line):
                raise StackError(f"{name}:{number} still names a removed layer: {line.strip()[:80]}")
        if name.endswith((".lyt", ".lyp", ".map")):
            mapped = {first or second for first, second in gds_reference.findall(text)}
            if mapped & removed_gds:
                raise StackError(f"{name} still maps GDS layer {', '.join(sorted(mapped & removed_gds))}")


def build(platform, out_dir):
    sources = {}
    for key, relative in KIT_FILES.items():
        path = os.path.join(platform, relative)
        if not os.path.isfile(path):
            raise StackError(f"kit file missing: {path}")
        sources[key] = read_text(path)

    os.makedirs(out_dir, exist_ok=True)
    out_dir = os.path.abspath(out_dir)

    lef, dropped = derive_lef(sources["lef"])
    missing = [layer for layer in REMOVED_LAYERS if f"LAYER {layer}" not in dropped]
    if missing:
        raise StackError(f"technology LEF has no layer {', '.join(missing)}: is this the ASAP7 platform?")
    routing = routing_layers(lef)
    if routing[-1] != f"M{TOP_METAL}":
        raise StackError(f"top routing layer is {routing[-1]}, expected M{TOP_METAL}")

    tracks = derive_tracks(sources["tracks"])
    rc = derive_rc(sources["rc"])
    rcx = derive_rcx(sources["rcx"])
    lyt, kept_entries, removed_gds = derive_lyt(sources["lyt"], OUTPUT_NAMES["lef"], OUTPUT_NAMES["lyp"], out_dir)
    lyp = derive_lyp(sources["lyp"], removed_gds)
    stream_map = derive_map(kept_entries, routing)

    for layer in routing:
        if not re.search(rf"^make_tracks {layer} ", tracks, re.MULTILINE):
            raise StackError(f"track setup has no tracks on {layer}")

    outputs = {"lef": lef, "tracks": tracks, "rc": rc, "rcx": rcx, "lyt": lyt, "lyp": lyp, "map": stream_map}
    for key, text in outputs.items():
        write_text(os.path.join(out_dir, OUTPUT_NAMES[key]), text)
    check_outputs(out_dir, removed_gds)

    print(f"stack: routing layers {' '.join(routing)}")
    print(f"stack: removed {', '.join(dropped)}")
    print(f"stack: removed GDS layers {', '.join(sorted(removed_gds, key=int))}")
    print(f"stack: wrote {', '.join(OUTPUT_NAMES.values())} in {out_dir}")


def main():
    default_platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=default_platform, help="installed ASAP7 platform folder")
    parser.add_argument("--out", default="build/stack", help="output folder")
    arguments = parser.parse_args()
    try:
        build(arguments.platform, arguments.out)
    except (StackError, ElementTree.ParseError, ValueError, IndexError) as error:
        print(f"stack: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
