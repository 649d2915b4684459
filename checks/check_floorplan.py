#!/usr/bin/env python3
"""Holds the placed olf layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# Targets of the floorplan
# The outline is sized from the synthesized netlist at 53%. The placed design also carries the scan flops and the
# repair buffers, so it may read up to six points above the target, and one below it from rounding the outline up.
TARGET_UTILIZATION = 0.53
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.06
MACRO_KEEPOUT_UM = 1.0
EDGE_KEEPOUT_UM = 14.0
PIN_CHANNEL_UM = 15.0
SHARED_CHANNEL_UM = 31.0
PIN_LAYERS = {"M4", "M5"}
SIGNAL_LAYERS = "M2-M7"
TOP_LAYER = "M7"
STRAP_SHARE = {"M6": 0.20, "M7": 0.30}

# Targets of scan
CHAINS = {"clk": 15, "hclk": 1}
SYNCHRONIZER_CELL = "DFFASRHQN"
SCAN_CELL = "SDFH"

MUTATIONS = ("utilization", "keepout", "channel", "pin-side", "orientation", "chains", "balance", "layers", "straps")


def statements(text):
    """Splits a DEF or LEF section into statements ending with ';'."""
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        if statement:
            yield statement


def section(text, name):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("DEF has no %s section" % name)
    return match.group(1)


def read_lef(paths):
    masters = {}
    layers = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\b", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)]
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).strip() if kind else "",
                "pins": pins,
            }
        for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            if "TYPE ROUTING" not in body:
                continue
            pitch = re.search(r"PITCH ([\d.]+)", body)
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            spacing = [tuple(map(float, pair)) for pair in re.findall(r"WIDTH ([\d.]+) ([\d.]+)", body)]
            layers[name] = {
                "pitch": float(pitch.group(1)),
                "width": float(width.group(1)) if width else 0.0,
                "spacing": spacing,
            }
    return masters, layers


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for statement in statements(section(text, "PINS")):
        words = statement.split()
        use = re.search(r"\+ USE (\w+)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        pins[words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
        }
    nets = {}
    for statement in statements(section(text, "NETS")):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    stripes = defaultdict(list)
    for statement in statements(section(text, "SPECIALNETS")):
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripes[layer].append(tuple(float(value) / units for value in (width, x0, y0, x1, y1)))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "stripes": stripes}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print("%s %s" % ("ok  " if condition else "FAIL", message))
        if not condition:
            self.failures += 1


def transformed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_side(component, master):
    """The die direction that the macro's signal pins face."""
    rects = [r for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    x0 = min(r[0] for r in rects)
    x1 = max(r[2] for r in rects)
    y0 = min(r[1] for r in rects)
    y1 = max(r[3] for r in rects)
    if x0 <= 0.001 and x1 < master["width"] / 2:
        local = "west"
    elif x1 >= master["width"] - 0.001 and x0 > master["width"] / 2:
        local = "east"
    elif y0 <= 0.001:
        local = "south"
    else:
        local = "north"
    flips = {
        "N": {},
        "FN": {"west": "east", "east": "west"},
        "FS": {"north": "south", "south": "north"},
        "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
    }
    if component["orient"] not in flips:
        return None
    return flips[component["orient"]].get(local, local)


def ray_distance(polygon, x, y, direction):
    """Distance from a point inside a rectilinear polygon to its boundary along a direction."""
    best = float("inf")
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and direction in ("east", "west") and min(ay, by) <= y <= max(ay, by):
            distance = ax - x if direction == "east" else x - ax
        elif ay == by and direction in ("north", "south") and min(ax, bx) <= x <= max(ax, bx):
            distance = ay - y if direction == "north" else y - ay
        else:
            continue
        if distance >= -1e-6:
            best = min(best, distance)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--mutate", choices=MUTATIONS, help="break one target in the data read, to test the check")
    arguments = parser.parse_args()

    masters, layers = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    components, pins, nets = design["components"], design["pins"], design["nets"]
    check = Check()

    # Outline and core
    die = design["die"]
    side = max(x for x, _ in die)
    half = side / 2
    margin = float(settings["core_margin"])
    expected_die = {(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)}
    check.expect({(round(x, 3), round(y, 3)) for x, y in die} == {(round(x, 3), round(y, 3)) for x, y in expected_die},
                 "outline is a %.2f um square with its northeast quarter notched" % side)
    core = [(margin, margin), (side - margin, margin), (side - margin, half - margin), (half - margin, half - margin),
            (half - margin, side - margin), (margin, side - margin)]
    core_area = (side - 2 * margin) ** 2 - half ** 2

    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    cells = {name: c for name, c in components.items()
             if name not in macros and masters[c["master"]]["class"] == "CORE"}

    if arguments.mutate == "channel":
        luma = sorted(name for name in macros if "luma" in name)[0]
        macros[luma] = dict(macros[luma], x=macros[luma]["x"] - 5.0)
    if arguments.mutate == "orientation":
        luma = sorted(name for name in macros if "luma" in name)[0]
        macros[luma] = dict(macros[luma], orient={"N": "FN", "FN": "N"}.get(macros[luma]["orient"], "N"))
    if arguments.mutate == "keepout":
        macro = macros[sorted(macros)[0]]
        victim = sorted(cells)[0]
        cells[victim] = dict(cells[victim], x=macro["x"] - 0.2, y=macro["y"] + 2.0)
    if arguments.mutate == "pin-side":
        pins["pi_data[0]"] = dict(pins["pi_data[0]"], x=half / 2, y=side)

    # Utilization over the L
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values())
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    if arguments.mutate == "utilization":
        cell_area *= 1.5
    utilization = (cell_area + macro_area) / core_area
    check.expect(TARGET_UTILIZATION - UTILIZATION_BELOW <= utilization <= TARGET_UTILIZATION + UTILIZATION_ABOVE,
                 "utilization over the L core %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)"
                 % (100 * utilization, cell_area, macro_area, core_area))

    # Macros
    boxes = {}
    sides = {}
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        box = transformed_box(component, master)
        boxes[name] = box
        sides[name] = pin_side(component, master)
        check.expect(sides[name] in ("west", "east"),
                     "%s is in %s, with its M4 pins on a vertical edge" % (name, component["orient"]))
        inside = all(ray_distance(core, x, y, "east") < float("inf") and ray_distance(core, x, y, "west") < float("inf")
                     and ray_distance(core, x, y, "north") < float("inf") and ray_distance(core, x, y, "south") < float("inf")
                     for x, y in ((box[0] + 0.01, box[1] + 0.01), (box[2] - 0.01, box[3] - 0.01),
                                  (box[0] + 0.01, box[3] - 0.01), (box[2] - 0.01, box[1] + 0.01)))
        notch_free = not (box[2] > half - margin + 0.001 and box[3] > half - margin + 0.001)
        check.expect(inside and notch_free, "%s lies inside the L core" % name)
        distances = {}
        for direction in ("west", "east", "south", "north"):
            if direction in ("west", "east"):
                x = box[0] if direction == "west" else box[2]
                samples = [(x, box[1] + (box[3] - box[1]) * k / 8) for k in range(9)]
            else:
                y = box[1] if direction == "south" else box[3]
                samples = [(box[0] + (box[2] - box[0]) * k / 8, y) for k in range(9)]
            distances[direction] = min(ray_distance(core, sx, sy, direction) for sx, sy in samples)
        check.expect(all(d < 0.001 or d >= EDGE_KEEPOUT_UM - 0.001 for d in distances.values()),
                     "%s is flush with each core edge or %.0f um from it (%s)" % (name, EDGE_KEEPOUT_UM, ", ".join(
                         "%s %.2f" % (direction, distance) for direction, distance in distances.items())))
    for first in sorted(boxes):
        for second in sorted(boxes):
            if first < second:
                a, b = boxes[first], boxes[second]
                check.expect(a[2] <= b[0] + 0.001 or b[2] <= a[0] + 0.001 or a[3] <= b[1] + 0.001 or b[3] <= a[1] + 0.001,
                             "%s and %s do not overlap" % (first, second))

    # Channels in front of the pin edges
    for name in sorted(macros):
        box, side_name = boxes[name], sides[name]
        if side_name not in ("west", "east"):
            continue
        edge_x = box[0] if side_name == "west" else box[2]
        free = min(ray_distance(core, edge_x, box[1] + (box[3] - box[1]) * k / 16, side_name) for k in range(17))
        facing, facing_name = "core edge", None
        for other in sorted(macros):
            other_box = boxes[other]
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            gap = other_box[0] - edge_x if side_name == "east" else edge_x - other_box[2]
            if -0.001 <= gap < free:
                free = gap
                facing_name = other
                opposite = {"east": "west", "west": "east"}[side_name]
                facing = "pin edge" if sides[other] == opposite else "back"
        needed = SHARED_CHANNEL_UM if facing == "pin edge" else PIN_CHANNEL_UM
        check.expect(free >= needed - 0.001 and not (facing == "back" and free < SHARED_CHANNEL_UM),
                     "%s pins face %s over a %.2f um channel (%s%s, at least %.0f um)"
                     % (name, side_name, free, facing, " of " + facing_name if facing_name else "", needed))

    # Keep-outs around the macros
    unplaced = sorted(n for n, c in list(cells.items()) + list(macros.items()) if c["x"] is None)
    check.expect(not unplaced, "every instance is placed%s" % ((": not " + ", ".join(unplaced[:3])) if unplaced else ""))
    intruders = []
    for cell_name, cell in cells.items():
        if cell["x"] is None:
            continue
        master = masters[cell["master"]]
        for name, box in boxes.items():
            if (cell["x"] < box[2] + MACRO_KEEPOUT_UM - 0.001 and cell["x"] + master["width"] > box[0] - MACRO_KEEPOUT_UM + 0.001
                    and cell["y"] < box[3] + MACRO_KEEPOUT_UM - 0.001
                    and cell["y"] + master["height"] > box[1] - MACRO_KEEPOUT_UM + 0.001):
                intruders.append("%s near %s" % (cell_name, name))
    check.expect(not intruders, "no cell within %.1f um of a macro%s"
                 % (MACRO_KEEPOUT_UM, (": " + ", ".join(intruders[:3])) if intruders else ""))

    # Placement of each kind of macro
    def kind(pattern, master):
        return sorted(n for n, c in macros.items() if c["master"] == master and re.search(pattern, n))

    luma = kind("luma", "fakeram7_256x256")
    chroma = kind("chroma", "fakeram7_256x256")
    stores = kind("", "fakeregfile_64x64")
    flags = kind("", "fakeram7_128x64")
    check.expect(len(luma) == 2 and len(chroma) == 2 and len(stores) == 2 and len(flags) == 1,
                 "seven macros: 2 luma and 2 chroma row buffers, 2 current stores, 1 flag store")
    if len(luma) == 2:
        a, b = (boxes[n] for n in luma)
        west, east = (luma[0], luma[1]) if a[0] < b[0] else (luma[1], luma[0])
        abut = abs(boxes[west][2] - boxes[east][0]) < 0.001
        check.expect(all(boxes[n][0] < half and boxes[n][1] >= half - margin - 0.001 for n in luma),
                     "luma row buffers stand in the northwest quadrant")
        check.expect(abut and sides[west] == "west" and sides[east] == "east",
                     "luma row buffers stand back to back with their pins facing outward")
    if len(chroma) == 2:
        a, b = (boxes[n] for n in chroma)
        west, east = (chroma[0], chroma[1]) if a[0] < b[0] else (chroma[1], chroma[0])
        check.expect(all(boxes[n][3] <= half - margin + 0.001 and boxes[n][0] >= half - margin - 0.001 for n in chroma),
                     "chroma row buffers stand in the east half of the south arm")
        check.expect(sides[west] == "east" and sides[east] == "west"
                     and boxes[east][0] - boxes[west][2] >= SHARED_CHANNEL_UM - 0.001,
                     "chroma row buffers stand pin to pin around a hub of %.2f um" % (boxes[east][0] - boxes[west][2]))
        check.expect(abs(boxes[east][2] - (side - margin)) < 0.001, "the far chroma row buffer is flush with the east edge")
    elbow = half - margin
    for name in stores:
        box = boxes[name]
        check.expect(box[2] <= margin + elbow / 4 and box[3] <= elbow + 0.001,
                     "%s stands on the west side of the elbow" % name)
    for name in flags:
        box = boxes[name]
        check.expect(abs(box[1] - margin) < 0.001 and box[2] <= margin + elbow / 2,
                     "%s stands on the south edge of the elbow, in its west half" % name)

    # Pins by interface
    def edge_of(pin):
        if pin["x"] is None:
            return None
        if abs(pin["x"]) < 0.5:
            return "west"
        if abs(pin["y"]) < 0.5:
            return "south"
        if abs(pin["y"] - side) < 0.5:
            return "north"
        if abs(pin["x"] - side) < 0.5:
            return "east"
        return "inner"

    interfaces = [
        ("pixel input", r"pi_", lambda p: edge_of(p) == "west" and p["y"] <= half, "west edge, lower half of the west arm"),
        ("clock and reset", r"(clk|rst_n)$", lambda p: edge_of(p) == "west" and abs(p["y"] - half / 2) <= half / 6,
         "west edge, middle of the elbow"),
        ("pixel output", r"po_", lambda p: edge_of(p) == "south" and p["x"] <= half, "south edge under the elbow"),
        ("AHB-Lite", r"(h(clk|resetn|sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata)|irq)\b",
         lambda p: edge_of(p) == "north" and p["x"] <= half, "north edge of the west arm"),
        ("test", r"(scan_en|test_mode|scan_in|scan_out)\b", lambda p: edge_of(p) == "south" and p["x"] >= half,
         "south edge of the south arm"),
    ]
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for label, pattern, rule, where in interfaces:
        members = sorted(n for n in signal_pins if re.match(pattern, n))
        claimed.update(members)
        wrong = [n for n in members if not rule(signal_pins[n])]
        check.expect(members and not wrong, "%d %s pins on the %s%s"
                     % (len(members), label, where, (": not " + ", ".join(wrong[:4])) if wrong else ""))
    check.expect(claimed == set(signal_pins), "every signal pin belongs to an interface%s"
                 % ("" if claimed == set(signal_pins) else ": " + ", ".join(sorted(set(signal_pins) - claimed)[:4])))
    wrong_layer = sorted(n for n, p in signal_pins.items() if p["layer"] not in PIN_LAYERS)
    check.expect(not wrong_layer, "signal pins on M4 and M5%s" % ((": not " + ", ".join(wrong_layer[:4])) if wrong_layer else ""))

    # Routing layers
    if arguments.mutate == "layers":
        settings["signal_layers"] = "M2-M8"
    check.expect(settings.get("signal_layers") == SIGNAL_LAYERS, "signal layers %s, top routing layer %s"
                 % (settings.get("signal_layers"), settings.get("signal_layers", "-").split("-")[-1]))
    clock_low, clock_high = settings.get("clock_layers", "-").split("-")
    check.expect(int(clock_low[1:]) >= 2 and clock_high == TOP_LAYER, "clock layers %s" % settings.get("clock_layers"))
    check.expect(max(int(name[1:]) for name in layers if re.match(r"M\d+$", name)) == int(TOP_LAYER[1:]),
                 "the technology has no metal above %s" % TOP_LAYER)

    # Power straps
    stripes = design["stripes"]
    if arguments.mutate == "straps":
        stripes["M7"] = [(2 * w, x0, y0, x1, y1) for w, x0, y0, x1, y1 in stripes["M7"]]
    for layer, share_limit in sorted(STRAP_SHARE.items()):
        info = layers[layer]
        vertical = layer == "M7"
        straps = {}
        for width, x0, y0, x1, y1 in stripes[layer]:
            if vertical and x0 == x1 and abs(y1 - y0) > half / 2:
                straps[x0] = width
            elif not vertical and y0 == y1 and abs(x1 - x0) > half / 2:
                straps[y0] = width
        tracks = int(side / info["pitch"])
        taken = set()
        for centre, width in straps.items():
            spacing = max([s for w, s in info["spacing"] if w <= width] or [info["width"]])
            reach = width / 2 + spacing + info["width"] / 2
            first = int((centre - reach) / info["pitch"])
            for track in range(first, first + int(2 * reach / info["pitch"]) + 2):
                if abs(track * info["pitch"] + info["pitch"] / 4 - centre) < reach:
                    taken.add(track)
        share = len(taken) / tracks if tracks else 1.0
        check.expect(straps and share <= share_limit, "%s straps take %.1f %% of the tracks (at most %.0f %%)"
                     % (layer, 100 * share, 100 * share_limit))
    short = []
    for layer, vertical in (("M7", True), ("M6", False)):
        rects = []
        for width, x0, y0, x1, y1 in stripes[layer]:
            if y0 == y1:
                rects.append((min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2))
            elif x0 == x1:
                rects.append((x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1)))
        for x0, y0, x1, y1 in rects:
            low, high = (y0, y1) if vertical else (x0, x1)
            if high - low < half / 2:
                continue
            across = (x0, x1) if vertical else (y0, y1)
            grown = True
            while grown:
                grown = False
                for a0, b0, a1, b1 in rects:
                    span = (b0, b1) if vertical else (a0, a1)
                    side_span = (a0, a1) if vertical else (b0, b1)
                    if side_span[0] <= across[0] + 0.001 and side_span[1] >= across[1] - 0.001:
                        if span[0] <= high + 0.001 and span[1] > high + 0.001:
                            high, grown = span[1], True
                        if span[1] >= low - 0.001 and span[0] < low - 0.001:
                            low, grown = span[0], True
            centre = (across[0] + across[1]) / 2
            reach = side if centre < half else half
            straddles = across[0] < half < across[1]
            if low > 0.001 or (abs(high - reach) > 0.001 and not straddles):
                short.append("%s at %.2f" % (layer, centre))
    # A strap that straddles a notch face can only run up to the notch corner at its inner end.
    check.expect(not short, "M6 and M7 straps reach the outline at both ends%s" % ((": not " + ", ".join(short[:3])) if short else ""))

    # Scan chains
    drivers = {}
    si_loads = {}
    clock_of_net = {}
    for net_name, terms in nets.items():
        for owner, pin in terms:
            if owner == "PIN":
                continue
            master = masters[components[owner]["master"]]
            direction = master["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net_name] = (owner, pin)
            if pin == "SI":
                si_loads.setdefault(net_name, []).append(owner)
    net_of = {}
    for net_name, terms in nets.items():
        for owner, pin in terms:
            net_of[(owner, pin)] = net_name

    port_of = {}
    for net_name, terms in nets.items():
        for owner, pin in terms:
            if owner == "PIN":
                port_of[net_name] = pin
    roots = {}

    def clock_root(net_name):
        """The port that a clock net is driven from, through buffers and clock gates."""
        start = net_name
        for _ in range(64):
            if net_name in roots:
                break
            if net_name in port_of:
                roots[net_name] = port_of[net_name]
                break
            if net_name not in drivers:
                roots[net_name] = None
                break
            owner, _ = drivers[net_name]
            source = next((pin for pin in ("CLK", "A") if (owner, pin) in net_of), None)
            if source is None:
                roots[net_name] = None
                break
            net_name = net_of[(owner, source)]
        roots[start] = roots.get(net_name)
        return roots[start]

    if arguments.mutate == "chains":
        for net_name, terms in nets.items():
            if ("PIN", "scan_out[3]") in terms:
                nets[net_name] = [t for t in terms if t != ("PIN", "scan_out[3]")]
    def downstream(net_name, port, depth=0):
        """Scan inputs and the scan output port reached from a net, through buffers and inverters."""
        inputs, reached = [], False
        for owner, pin in nets.get(net_name, []):
            if owner == "PIN":
                reached = reached or pin == port
            elif pin == "SI":
                inputs.append(owner)
            elif pin == "A" and re.match(r"(BUF|INV|HB)", components[owner]["master"]) and depth < 16:
                more, found = downstream(net_of.get((owner, "Y")), port, depth + 1)
                inputs += more
                reached = reached or found
        return inputs, reached

    chains = {}
    on_chain = set()
    for index in range(sum(CHAINS.values())):
        port = "scan_out[%d]" % index
        net_name = next((n for n, terms in nets.items() if ("PIN", "scan_in[%d]" % index) in terms), None)
        flops = []
        complete = False
        while net_name is not None:
            inputs, reached = downstream(net_name, port)
            if reached and not inputs:
                complete = True
                break
            if len(inputs) != 1 or inputs[0] in on_chain:
                break
            flops.append(inputs[0])
            on_chain.add(inputs[0])
            net_name = net_of.get((inputs[0], "QN"))
        if not complete:
            check.expect(False, "chain %d runs from scan_in[%d] to scan_out[%d]" % (index, index, index))
            continue
        clocks = {clock_root(net_of.get((flop, "CLK"))) for flop in flops}
        chains[index] = (clocks.pop() if len(clocks) == 1 else "mixed", flops)
    if arguments.mutate == "balance" and chains:
        first = min(chains)
        chains[first] = (chains[first][0], chains[first][1][:-5])
    for clock, count in sorted(CHAINS.items()):
        lengths = [len(flops) for root, flops in chains.values() if root == clock]
        check.expect(len(lengths) == count and lengths and max(lengths) - min(lengths) <= 1,
                     "%d chains on %s, lengths %s" % (count, clock,
                                                      "%d to %d" % (min(lengths), max(lengths)) if lengths else "none"))
    stray = sorted(n for n, c in components.items() if re.match(r"(DFF|SDF|DHL|DLL)", c["master"])
                   and not c["master"].startswith(SYNCHRONIZER_CELL) and n not in on_chain)
    check.expect(not stray, "every flop but the synchronizers is on a chain%s" % ((": not " + ", ".join(stray[:3])) if stray else ""))
    synchronizers = sorted(n for n in on_chain if components[n]["master"].startswith(SYNCHRONIZER_CELL))
    check.expect(not synchronizers, "no synchronizer stage on a chain")
    wrong_cell = sorted(n for n in on_chain if not components[n]["master"].startswith(SCAN_CELL))
    check.expect(not wrong_cell, "every chain element is a scan flop")

    print("%d failed" % check.failures if check.failures else "all floorplan and scan targets met")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
