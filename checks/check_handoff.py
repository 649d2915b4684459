#!/usr/bin/env python3
"""Checks olf's hand-off views on the seven-layer stack: the abstract, the pin order, a parent placement with a
stand-in in the notch, and the timing models against flat timing of the routed block."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

import klayout.db as db

PARTS = ("files", "abstract", "pins", "parent", "timing")
TOP_LAYER = "M7"
DEFAULT_TOLERANCE_PS = 5.0

# Planned edge, span and layer of each port group (flow/pins.tcl), first match wins
PLANNED = [
    (r"(clk|rst_n)$", "west", "low"),
    (r"pi_", "west", "low"),
    (r"po_", "south", "low"),
    (r"(h|irq$)", "north", "low"),
    (r"(scan_|test_mode$)", "south", "high"),
]
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_EDGE_LAYERS = {"M6": ("west", "east", "notch_east"), "M7": ("south", "north", "notch_north")}
UPRIGHT_EDGES = ("west", "east", "notch_east")

# Ports outside the compared budgets: the clocks, the asynchronous core reset and the test controls
UNCOMPARED = re.compile(r"(clk|hclk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
BUS_CLOCK = re.compile(r"(h|irq$)")

VIEWS = ["olf.gds", "olf_gds_macros.csv", "olf.lef", "olf_pins.csv", "olf_supply_pins.csv", "olf.v", "olf_func.sdc", "olf_shift.sdc",
         "olf_func_model.sdc", "make_stack.py"]


class CheckError(Exception):
    pass


class Findings:
    def __init__(self):
        self.failures = []

    def ok(self, text):
        print("ok   %s" % text)

    def fail(self, text):
        print("FAIL %s" % text)
        self.failures.append(text)

    def expect(self, condition, good, bad):
        if condition:
            self.ok(good)
        else:
            self.fail(bad)


# Readers

def def_outline_and_pins(path):
    """Outline polygon, units and every pin shape of the DEF, each as (pin, use, layer, x0, y0, x1, y1)."""
    units = die = None
    shapes = []
    with open(path) as lines:
        text = []
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS"):
                text = [line]
            elif text:
                text.append(line)
                if line.startswith("END PINS"):
                    break
    if units is None or die is None or not text:
        raise CheckError("%s lacks UNITS, DIEAREA or PINS" % path)
    for block in re.split(r"\n\s*- ", "".join(text))[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        use = use.group(1) if use else "SIGNAL"
        ports = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED|COVER) "
                           r"\( (-?\d+) (-?\d+) \) (\w+)", block)
        if not ports:
            raise CheckError("DEF pin %s has no placed shape" % name)
        for layer, x0, y0, x1, y1, x, y, orientation in ports:
            if orientation != "N":
                raise CheckError("DEF pin %s has orientation %s" % (name, orientation))
            x, y = int(x), int(y)
            shapes.append((name, use, layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    return units, die, shapes


def tech_routing_layers(path):
    text = open(path).read()
    layers = [name for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.S | re.M)
              if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M)]
    if not layers:
        raise CheckError("%s has no routing layer" % path)
    return layers


def read_abstract(path, units):
    """SIZE, pins and obstructions of the abstract's one MACRO, in DEF units."""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise CheckError("%s holds %d macros, expected one" % (path, len(macros)))
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise CheckError("%s has no SIZE" % path)
    pins = {}
    obstructions = []
    uses = {}
    section = name = layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section, name, layer = "pin", words[1], None
            pins[name] = []
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == name:
            section = None
        elif words[0] == "USE" and section == "pin":
            uses[name] = words[1]
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            if layer is None or len(words) != 6:
                raise CheckError("%s line %d: unparsed RECT" % (path, number))
            box = tuple(int(round(float(value) * units)) for value in words[1:5])
            (pins[name] if section == "pin" else obstructions).append((layer,) + box)
        elif words[0] in ("POLYGON", "PATH", "VIA") and section in ("pin", "obs"):
            raise CheckError("%s line %d: %s is not read by this check" % (path, number, words[0]))
    return macros[0], tuple(int(round(float(value) * units)) for value in size.groups()), pins, uses, obstructions


def square_l(die):
    side = max(x for x, _ in die)
    half = side // 2
    expected = {(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)}
    if set(die) != expected or 2 * half != side:
        raise CheckError("DEF outline %s is not the square L with its northeast quarter notched" % die)
    return side, half


def edge_of(box, side, half):
    x0, y0, x1, y1 = box
    edges = [edge for edge, touches in (
        ("west", x0 == 0), ("south", y0 == 0), ("east", x1 == side and y1 <= half),
        ("north", y1 == side and x1 <= half), ("notch_east", x1 == half and y0 >= half),
        ("notch_north", y1 == half and x0 >= half)) if touches]
    return edges[0] if len(edges) == 1 else None


# Parts of the check

def check_files(arguments, findings):
    for name in VIEWS + ["olf_%s.lib" % corner for corner in arguments.corner] + \
            ["olf_%s.spef" % corner for corner in arguments.corner]:
        path = os.path.join(arguments.handoff, name)
        findings.expect(os.path.isfile(path) and os.path.getsize(path) > 0, "view %s" % name,
                        "view %s is missing or empty" % name)
    sdc = os.path.join(arguments.handoff, "olf_func_model.sdc")
    if os.path.isfile(sdc):
        findings.expect(not re.search(r"^\s*set_driving_cell", open(sdc).read(), re.M),
                        "olf_func_model.sdc sets no driving cell", "olf_func_model.sdc still sets a driving cell")


def check_abstract(arguments, abstract, findings):
    units, die, def_shapes = def_outline_and_pins(arguments.def_file)
    side, half = square_l(die)
    layers = tech_routing_layers(arguments.tech_lef)
    findings.expect(layers[-1] == TOP_LAYER and len(layers) == 7, "stack routes on %s" % " ".join(layers),
                    "stack routes on %s, expected M1 to %s" % (" ".join(layers), TOP_LAYER))
    macro, size, pins, uses, obstructions = read_abstract(abstract, units)
    findings.expect(macro == "olf" and size == (side, side), "abstract olf of %.2f um square" % (side / units),
                    "abstract %s of size %s, expected olf of %d" % (macro, size, side))

    # Layers
    foreign = sorted({shape[0] for shapes in list(pins.values()) + [obstructions] for shape in shapes} - set(layers))
    findings.expect(not foreign, "every abstract shape is on M1 to %s" % TOP_LAYER,
                    "abstract shapes on %s, which the seven-layer stack has no routing layer for" % ", ".join(foreign))

    # Pins equal to the DEF
    expected = {}
    for name, use, layer, *box in def_shapes:
        expected.setdefault(name, set()).add((layer,) + tuple(box))
    mismatched = sorted(name for name in set(expected) | set(pins) if set(pins.get(name, ())) != expected.get(name, set()))
    findings.expect(not mismatched, "%d pins with the DEF's shapes" % len(expected),
                    "%d pins differ from the DEF, first %s" % (len(mismatched), mismatched[:3]))
    for clock in ("clk", "hclk"):
        findings.expect(uses.get(clock) == "CLOCK", "%s is a clock pin" % clock, "%s is not marked USE CLOCK" % clock)

    # Planned edges and layers
    off_edge = []
    for name, shapes in pins.items():
        for layer, *box in shapes:
            edge = edge_of(box, side, half)
            if name in ("VDD", "VSS"):
                length = box[2] - box[0] if layer == "M6" else box[3] - box[1]
                if edge not in SUPPLY_EDGE_LAYERS.get(layer, ()) or length != units:
                    off_edge.append("%s %s %s" % (name, layer, box))
                continue
            planned = next(((edge_name, span) for pattern, edge_name, span in PLANNED if re.match(pattern, name)), None)
            centre = (box[0] + box[2]) / 2.0 if planned and planned[0] in ("south", "north") else (box[1] + box[3]) / 2.0
            if planned is None or edge != planned[0] or layer != EDGE_LAYERS[edge] or \
                    (planned[1] == "low" and centre > half) or (planned[1] == "high" and centre < half):
                off_edge.append("%s %s %s on %s" % (name, layer, box, edge))
    findings.expect(not off_edge, "every pin on its planned edge and layer",
                    "%d pin shapes off their planned edge or layer, first %s" % (len(off_edge), off_edge[:2]))

    # Obstructions over the L and none over the notch
    outline = db.Region(db.Polygon([db.Point(x, y) for x, y in die]))
    notch = db.Region(db.Box(half, half, side, side))
    for layer in layers:
        blocked = db.Region()
        for _, *box in (shape for shape in obstructions if shape[0] == layer):
            blocked.insert(db.Box(*box))
        blocked.merge()
        pin_area = sum((box[2] - box[0]) * (box[3] - box[1]) for shapes in pins.values()
                       for shape_layer, *box in shapes if shape_layer == layer)
        free = (outline - blocked).area()
        in_notch = (blocked & notch).area()
        # The obstruction is cut back by the layer's spacing around each pin, which frees at most four times the
        # pin's own area on this stack.
        findings.expect(in_notch == 0 and not (blocked - outline).area() and free <= 5 * pin_area + 1,
                        "%s obstruction covers the L less %.2f um2 around pins" % (layer, free / units ** 2),
                        "%s obstruction leaves %.2f um2 of the L free, %.2f um2 in the notch" % (
                            layer, free / units ** 2, in_notch / units ** 2))


def order_rows(rows_in, side, half, units):
    rows = []
    for name, use, layer, *box in rows_in:
        edge = edge_of(box, side, half)
        if edge is None:
            raise CheckError("DEF pin %s %s is on no single edge" % (name, box))
        rows.append([name, use, edge, layer, (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0,
                     box[2] - box[0], box[3] - box[1]])
    ordered = []
    for edge in sorted({row[2] for row in rows}):
        along = 5 if edge in UPRIGHT_EDGES else 4
        members = sorted((row for row in rows if row[2] == edge), key=lambda row: (row[along], row[3], row[0]))
        for order, row in enumerate(members, 1):
            ordered.append(row[:3] + [order, row[3]] + ["%.3f" % (value / units) for value in row[4:]])
    return ordered


def check_pins(arguments, findings):
    units, die, def_shapes = def_outline_and_pins(arguments.def_file)
    side, half = square_l(die)
    directions = {}
    with open(arguments.def_file) as lines:
        for line in lines:
            match = re.match(r"\s*- (\S+) \+ NET \S+ .*\+ DIRECTION (\w+)", line)
            if match:
                directions[match.group(1)] = match.group(2)
            if line.startswith("END PINS"):
                break
    signals = [shape for shape in def_shapes if shape[1] not in ("POWER", "GROUND")]
    supplies = [shape for shape in def_shapes if shape[1] in ("POWER", "GROUND")]
    expected_signals = [[row[0], directions.get(row[0], "?")] + row[2:] for row in order_rows(signals, side, half, units)]
    expected_supplies = order_rows(supplies, side, half, units)
    for name, expected, header in (
            ("olf_pins.csv", expected_signals, "pin,direction,edge,order,layer,x_um,y_um,width_um,height_um"),
            ("olf_supply_pins.csv", expected_supplies, "pin,use,edge,order,layer,x_um,y_um,width_um,height_um")):
        lines = open(os.path.join(arguments.handoff, name)).read().splitlines()
        if not lines or lines[0] != header:
            findings.fail("%s has no header %s" % (name, header))
            continue
        written = sorted(lines[1:])
        wanted = sorted(",".join(str(value) for value in row) for row in expected)
        differing = sorted(set(written) ^ set(wanted))
        findings.expect(written == wanted, "%s equals the DEF (%d rows)" % (name, len(wanted)),
                        "%s differs from the DEF in %d rows, first %s" % (name, len(differing), differing[:2]))


def run_pnr(arguments, script, environment, log):
    command = shlex.split(arguments.pnr) + [script]
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, **environment))
    return status


def check_parent(arguments, abstract, findings):
    units, die, def_shapes = def_outline_and_pins(arguments.def_file)
    side, half = square_l(die)
    layers = tech_routing_layers(arguments.tech_lef)
    work = arguments.work
    standin = half - int(round(arguments.notch_gap * units))
    size = "%.3f" % (standin / units)
    lef = ["VERSION 5.8 ;", "MACRO olf_notch_standin", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
           "  SIZE %s BY %s ;" % (size, size), "  OBS"]
    for layer in layers:
        lef += ["    LAYER %s ;" % layer, "      RECT 0 0 %s %s ;" % (size, size)]
    lef += ["  END", "END olf_notch_standin", "", "END LIBRARY", ""]
    with open(os.path.join(work, "standin.lef"), "w") as out:
        out.write("\n".join(lef))
    with open(os.path.join(work, "parent.v"), "w") as out:
        out.write("module olf_parent ();\n  olf u_olf ();\n  olf_notch_standin u_cache ();\nendmodule\n")
    report = os.path.join(work, "parent.rpt")
    if os.path.exists(report):
        os.remove(report)
    status = run_pnr(arguments, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_parent.tcl"), {
        "CHECK_ABSTRACT": abstract, "CHECK_STANDIN_LEF": os.path.join(work, "standin.lef"),
        "CHECK_PARENT_NETLIST": os.path.join(work, "parent.v"), "CHECK_NOTCH_GAP": str(arguments.notch_gap),
        "CHECK_PIN_SHAPES": str(len(def_shapes)), "CHECK_REPORT": report}, os.path.join(work, "parent.log"))
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    for line in lines:
        if line.startswith("FAIL "):
            findings.fail("parent: " + line[5:])
        elif line.startswith("ok "):
            findings.ok("parent: " + line[3:].strip())
    if status != 0 or not lines or lines[-1] != "parent placement passed":
        findings.fail("parent placement did not pass (exit %d, see %s)" % (status, os.path.join(work, "parent.log")))


def liberty_groups(text, head):
    """(start, end, name) of each group 'head(name) {', end past its closing brace."""
    groups = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % head, text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    groups.append((match.start(), position + 1, match.group(1)))
                    break
        else:
            raise CheckError("unclosed group %s(%s)" % (head, match.group(1)))
    return groups


def netlist_ports(path):
    text = open(path).read()
    module = re.search(r"^module olf\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError("%s has no module olf" % path)
    declarations = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", module.group(2), re.M)
    if not declarations:
        raise CheckError("module olf in %s declares no port" % path)
    return declarations


def check_liberty(path, ports, findings, corner):
    text = open(path).read()
    cells = liberty_groups(text, "cell")
    if len(cells) != 1 or cells[0][2] != "olf":
        findings.fail("%s: expected one cell olf, found %s" % (corner, [cell[2] for cell in cells]))
        return
    pins = {name: text[start:end] for start, end, name in liberty_groups(text, "pin")}
    for clock in ("clk", "hclk"):
        findings.expect(clock in pins and re.search(r"clock\s*:\s*true", pins[clock] or ""),
                        "%s model has clock pin %s" % (corner, clock), "%s model has no clock pin %s" % (corner, clock))
    missing, short = [], []
    for name, clock, direction in ports:
        if name not in pins:
            missing.append(name)
            continue
        if UNCOMPARED.match(name):
            continue
        kinds = ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",)
        for kind in kinds:
            if not re.search(r'related_pin\s*:\s*"%s"\s*;\s*timing_type\s*:\s*%s' % (clock, kind), pins[name]):
                short.append("%s %s %s" % (name, kind, clock))
    findings.expect(not missing, "%s model has all %d ports" % (corner, len(ports)),
                    "%s model lacks %d ports, first %s" % (corner, len(missing), missing[:3]))
    # A port that reaches no register in functional mode has no arc. Flat timing must then find no path either,
    # which the comparison of the figures checks.
    findings.ok("%s model has clock arcs on all but %d compared ports%s" % (
        corner, len({item.split()[0] for item in short}), ", as %s" % " ".join(short[:2]) if short else ""))


def check_model_slack(corner, path, findings):
    """The worst setup and hold slack that the session of a model read (flow/handoff/timing_model.tcl). A model is
    timed on the constraints without input drivers, and integration must not be shown a miss that the block lacks."""
    figures = {}
    if os.path.isfile(path):
        for line in open(path).read().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("setup", "hold"):
                try:
                    figures[words[0]] = float(words[1])
                except ValueError:
                    pass
    for kind in ("setup", "hold"):
        value = figures.get(kind)
        if value is None or math.isnan(value):
            findings.fail("%s model session: no worst %s slack can be read from %s" % (corner, kind, path))
        else:
            findings.expect(value >= 0, "%s model session: worst %s slack %.2f ps" % (corner, kind, value),
                            "%s model session: worst %s slack %.2f ps is negative, and the model would show it to the "
                            "parent (see %s)" % (corner, kind, value, path))


def check_timing(arguments, models, slack, findings):
    work = arguments.work
    declarations = netlist_ports(os.path.join(arguments.handoff, "olf.v"))
    ports = []
    for direction, high, low, name in declarations:
        bits = ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            ports.append((bit, "hclk" if BUS_CLOCK.match(bit) and bit != "hclk" else "clk", direction))
    compared = [port for port in ports if not UNCOMPARED.match(port[0])]
    with open(os.path.join(work, "ports.txt"), "w") as out:
        out.write("".join("%s %s %s\n" % port for port in compared))

    # Parent of the model: every port of olf wired to a port of the same name
    lines = ["module olf_model_top (%s);" % ", ".join(name for _, _, _, name in declarations)]
    for direction, high, low, name in declarations:
        lines.append("  %s %s%s;" % (direction, "[%s:%s] " % (high, low) if high else "", name))
    lines.append("  olf u_olf (%s);" % ", ".join(".%s(%s)" % (name, name) for _, _, _, name in declarations))
    lines.append("endmodule")
    with open(os.path.join(work, "model_top.v"), "w") as out:
        out.write("\n".join(lines) + "\n")

    sdc = os.path.join(arguments.handoff, "olf_func_model.sdc")
    periods = dict(re.findall(r"create_clock -name (\w+) -period ([\d.]+)", open(sdc).read()))
    for corner in arguments.corner:
        check_model_slack(corner, slack[corner], findings)
        check_liberty(models[corner], ports, findings, corner)
        figures = {}
        for view in ("flat", "model"):
            out = os.path.join(work, "figures_%s_%s.txt" % (view, corner))
            if os.path.exists(out):
                os.remove(out)
            status = run_pnr(arguments, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_timing.tcl"), {
                "CHECK_VIEW": view, "CHECK_CORNER": corner, "CHECK_SDC": sdc, "CHECK_PORTS": os.path.join(work, "ports.txt"),
                "CHECK_DB": arguments.db, "CHECK_SPEF": os.path.join(arguments.handoff, "olf_%s.spef" % corner),
                "CHECK_LIBERTY": models[corner], "CHECK_WRAPPER": os.path.join(work, "model_top.v"),
                "CHECK_TOP": "olf_model_top", "CHECK_THREADS": str(arguments.threads), "CHECK_FIGURES": out},
                os.path.join(work, "timing_%s_%s.log" % (view, corner)))
            if status != 0 or not os.path.exists(out):
                findings.fail("%s %s timing did not run (exit %d, see %s)" % (
                    corner, view, status, os.path.join(work, "timing_%s_%s.log" % (view, corner))))
                break
            figures[view] = {}
            for line in open(out).read().splitlines():
                words = line.split()
                if len(words) == 3 and words[2] == "missing":
                    figures[view][(words[0], words[1], "port")] = "missing"
                elif len(words) == 4:
                    value = words[3]
                    if value != "none":
                        value = float(value)
                        # Slack with a port delay of 0 is the period less the setup; a negative hold slack is the hold.
                        if words[2] == "setup_slack":
                            words[2], value = "setup", float(periods[words[1]]) - value
                        elif words[2] == "hold_slack":
                            words[2], value = "hold", -value
                    else:
                        words[2] = words[2].replace("_slack", "")
                    figures[view][tuple(words[:3])] = value
                else:
                    raise CheckError("unparsed line in %s: %s" % (out, line))
        if len(figures) != 2:
            continue
        compare_figures(corner, figures["flat"], figures["model"], arguments.tolerance, findings, work)


def shown(value):
    return "%.2f" % value if isinstance(value, float) else value


def compare_figures(corner, flat, model, tolerance, findings, work):
    rows = []
    worst = {}
    problems = []
    for key in sorted(set(flat) | set(model)):
        port, clock, kind = key
        a, b = flat.get(key, "absent"), model.get(key, "absent")
        rows.append("%-14s %-5s %-10s %10s %10s" % (port, clock, kind, shown(a), shown(b)))
        if isinstance(a, float) and isinstance(b, float):
            difference = b - a
            group = (clock, kind)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port)
            if abs(difference) > tolerance:
                problems.append("%s %s flat %.1f model %.1f" % (port, kind, a, b))
        elif a != b:
            problems.append("%s %s flat %s model %s" % (port, kind, shown(a), shown(b)))
    with open(os.path.join(work, "figures_%s.txt" % corner), "w") as out:
        out.write("%-14s %-5s %-10s %10s %10s\n" % ("port", "clock", "figure", "flat", "model") + "\n".join(rows) + "\n")
    for clock in ("clk", "hclk"):
        for kind in ("setup", "hold", "output_max", "output_min"):
            if (clock, kind) not in worst:
                findings.fail("%s: no %s figure of %s compared" % (corner, kind, clock))
            else:
                difference, port = worst[(clock, kind)]
                findings.ok("%s %s %s: largest difference of model and flat %+.1f ps (%s)" % (corner, clock, kind, difference, port))
    findings.expect(not problems, "%s: every port figure within %.1f ps of flat timing" % (corner, tolerance),
                    "%s: %d port figures off flat timing by more than %.1f ps, first %s" % (
                        corner, len(problems), tolerance, problems[:3]))


# Faults for the check's own test

def mutate_m8_pin(source, target):
    lines = open(source).read().splitlines()
    in_signal_pin = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            in_signal_pin = words[1] not in ("VDD", "VSS")
        elif in_signal_pin and words[:1] == ["LAYER"]:
            lines[index] = line.replace(words[1], "M8")
            break
    else:
        raise CheckError("no signal pin layer to move to M8")
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")


def mutate_no_hclk(source, target):
    text = open(source).read()
    cuts = [(start, end) for start, end, name in liberty_groups(text, "pin") if name == "hclk"]
    cuts += [(start, end) for start, end, _ in liberty_groups(text, "timing")
             if re.search(r'related_pin\s*:\s*"hclk"', text[start:end])]
    if not cuts:
        raise CheckError("no hclk in %s" % source)
    kept, position = [], 0
    for start, end in sorted(cuts):
        if start >= position:
            kept.append(text[position:start])
            position = end
    kept.append(text[position:])
    with open(target, "w") as out:
        out.write("".join(kept))


def mutate_negative_hold(source, target):
    lines = open(source).read().splitlines()
    if not any(line.split()[:1] == ["hold"] for line in lines):
        raise CheckError("no hold figure in %s" % source)
    with open(target, "w") as out:
        out.write("".join("%s\n" % ("hold -0.02" if line.split()[:1] == ["hold"] else line) for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF the views come from")
    parser.add_argument("--db", required=True, help="routed database for flat timing")
    parser.add_argument("--tech-lef", required=True, help="seven-layer technology LEF")
    parser.add_argument("--pnr", required=True, help="place-and-route command that runs a Tcl script")
    parser.add_argument("--work", required=True, help="folder for the check's own files")
    parser.add_argument("--corner", action="append", required=True, help="corner of a timing model (ss, tt, ff)")
    parser.add_argument("--model-slack", required=True,
                        help="folder of model_CORNER_slack.txt, the worst slacks of the model sessions")
    parser.add_argument("--only", action="append", choices=PARTS, help="run only these parts")
    parser.add_argument("--tolerance", type=float, default=DEFAULT_TOLERANCE_PS, help="ps between model and flat")
    parser.add_argument("--notch-gap", type=float, default=2.16, help="um between the stand-in and the notch faces")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mutate", choices=("m8-pin", "no-hclk", "negative-hold"),
                        help="check a copy of a view with one fault")
    arguments = parser.parse_args()

    findings = Findings()
    parts = arguments.only or PARTS
    try:
        os.makedirs(arguments.work, exist_ok=True)
        abstract = os.path.join(arguments.handoff, "olf.lef")
        models = {corner: os.path.join(arguments.handoff, "olf_%s.lib" % corner) for corner in arguments.corner}
        slack = {corner: os.path.join(arguments.model_slack, "model_%s_slack.txt" % corner)
                 for corner in arguments.corner}
        if arguments.mutate == "m8-pin":
            mutate_m8_pin(abstract, os.path.join(arguments.work, "olf_m8.lef"))
            abstract = os.path.join(arguments.work, "olf_m8.lef")
        elif arguments.mutate == "no-hclk":
            corner = arguments.corner[0]
            mutate_no_hclk(models[corner], os.path.join(arguments.work, "olf_%s_no_hclk.lib" % corner))
            models[corner] = os.path.join(arguments.work, "olf_%s_no_hclk.lib" % corner)
        elif arguments.mutate == "negative-hold":
            corner = arguments.corner[0]
            mutate_negative_hold(slack[corner], os.path.join(arguments.work, "model_%s_slack.txt" % corner))
            slack[corner] = os.path.join(arguments.work, "model_%s_slack.txt" % corner)
        if arguments.mutate:
            print("checking a copy with the fault %s" % arguments.mutate)
        for part, run in (("files", lambda: check_files(arguments, findings)),
                          ("abstract", lambda: check_abstract(arguments, abstract, findings)),
                          ("pins", lambda: check_pins(arguments, findings)),
                          ("parent", lambda: check_parent(arguments, abstract, findings)),
                          ("timing", lambda: check_timing(arguments, models, slack, findings))):
            if part in parts:
                print("== %s" % part)
                run()
    except (CheckError, OSError, ValueError, KeyError) as error:
        findings.fail("check could not run: %s" % error)
    if findings.failures:
        print("hand-off check failed: %d findings" % len(findings.failures))
        return 1
    print("hand-off check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
