#!/usr/bin/env python3
"""Counts the SLVT share of olf's standard-cell instances in a DEF or a netlist."""

import argparse
import collections
import re
import sys

LIMIT_PERCENT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

# Taps, fill and decap cells carry no logic, so they stay out of the share. A routed DEF holds thousands of
# them in the flavour of the fill list, which would move the share without any change to the logic.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


class VtError(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise VtError("cannot read %s: %s" % (path, error.strerror))
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            classes[name] = kind.group(1) if kind else ""
    return classes


def def_masters(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise VtError("%s has no COMPONENTS section" % path)
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def netlist_masters(path, known):
    masters = []
    for master, _ in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(path).read(), re.M):
        if master in known:
            masters.append(master)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="gate-level Verilog")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.lef)
        if arguments.def_file:
            masters = def_masters(arguments.def_file)
        else:
            masters = netlist_masters(arguments.netlist, classes)
        unknown = sorted(set(masters) - set(classes))
        if unknown:
            raise VtError("%d masters are in no LEF: %s" % (len(unknown), ", ".join(unknown[:6])))
    except (VtError, OSError) as error:
        print("FAIL %s" % error)
        return 2

    counts = collections.Counter()
    for master in masters:
        flavour = FLAVOUR.search(master)
        if not classes[master].startswith("CORE") or not flavour:
            counts["macro"] += 1
            continue
        physical = classes[master].startswith(PHYSICAL_CLASSES)
        counts[("physical" if physical else "logic", flavour.group(1))] += 1

    logic = sum(count for key, count in counts.items() if key[0] == "logic")
    physical = sum(count for key, count in counts.items() if key[0] == "physical")
    if logic == 0:
        print("FAIL no standard-cell instances found in %s" % (arguments.def_file or arguments.netlist))
        return 2

    slvt = counts[("logic", "SL")]
    share = 100.0 * slvt / logic
    share_all = 100.0 * (slvt + counts[("physical", "SL")]) / (logic + physical)
    flavours = ", ".join("%s %d" % (flavour, counts[("logic", flavour)]) for flavour in ("L", "SL", "R", "SRAM")
                         if counts[("logic", flavour)])
    print("logic instances %d (%s), taps, fill and decap %d, macros %d" % (logic, flavours, physical, counts["macro"]))
    print("SLVT share with taps, fill and decap counted too: %.2f %%" % share_all)
    passed = share <= arguments.limit
    print("%s SLVT share %.2f %% of %d logic instances (at most %.0f %%, taps, fill and decap not counted)"
          % ("ok  " if passed else "FAIL", share, logic, arguments.limit))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
