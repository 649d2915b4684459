#!/usr/bin/env python3
"""Write a copy of a netlist with one known fault, for showing that the netlist checks fail."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    return match.group(1).strip() if match else None


def set_pin(body, pin, net):
    return re.sub(r"(\." + pin + r"\()[^()]*(\))", lambda m: m.group(1) + net + m.group(2), body, count=1)


def swap_scan_inputs(text):
    """Swaps SI of two neighbouring scan flops, so the first feeds itself and the chain skips it."""
    flops = [match for match in INSTANCE.finditer(text) if match.group(1).startswith("SDFH")]
    by_output = {pin_net(match.group(3), "QN"): match for match in flops}
    for follower in flops:
        leader = by_output.get(pin_net(follower.group(3), "SI"))
        if leader is None or leader is follower:
            continue
        leader_input = pin_net(leader.group(3), "SI")
        edits = sorted([(leader, set_pin(leader.group(3), "SI", pin_net(follower.group(3), "SI"))),
                        (follower, set_pin(follower.group(3), "SI", leader_input))],
                       key=lambda edit: edit[0].start(), reverse=True)
        for match, body in edits:
            text = text[:match.start(3)] + body + text[match.end(3):]
        print(f"netlist_mutate: swapped SI of {leader.group(2)} and {follower.group(2)}")
        return text
    sys.exit("netlist_mutate: no scan flop feeds another directly")


def tie_reset(text, prefix):
    """Ties RESETN of the synchronizer flops under prefix to 1, so that reset never reaches them."""
    count = 0
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if match.group(1).startswith("DFFASRHQN") and name.startswith(prefix):
            pieces.append(text[last:match.start(3)])
            pieces.append(set_pin(match.group(3), "RESETN", "1'b1"))
            last = match.end(3)
            count += 1
            print(f"netlist_mutate: RESETN of {name} tied to 1")
    if count == 0:
        sys.exit(f"netlist_mutate: no DFFASRHQN flop under {prefix}")
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap-si", action="store_true", help="swap the scan inputs of two neighbouring flops")
    fault.add_argument("--tie-reset", metavar="PREFIX", help="tie off RESETN of the synchronizer under PREFIX")
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = swap_scan_inputs(text) if args.swap_si else tie_reset(text, args.tie_reset)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
