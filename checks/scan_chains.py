#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist of olf and account for every flop."""
import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SYNCHRONIZER = re.compile(r"^DFFASRHQN")
SYNCHRONIZER_STAGE = re.compile(r"sync\.(meta|q)(\$\S*)?$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(parts):
    """Joins an identifier and its bit select as one name, escaped names without their backslash."""
    name = parts[0]
    if name.startswith("\\"):
        name = name[1:]
    return name + "".join(parts[1:])


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.aliases = {}
        self.ports = set()
        self._parse(tokens(open(path).read()))

    def _expression(self, items, at):
        """Reads a net, a bit select or a concatenation; gives the list of bit names and the next index."""
        if items[at] == "{":
            bits = []
            at += 1
            while items[at] != "}":
                part, at = self._expression(items, at)
                bits.extend(part)
                if items[at] == ",":
                    at += 1
            return bits, at + 1
        parts = [items[at]]
        at += 1
        if at < len(items) and items[at] == "[":
            close = items.index("]", at)
            parts.append("[" + "".join(items[at + 1:close]) + "]")
            at = close + 1
        return [net_name(parts)], at

    def _parse(self, items):
        at = 0
        count = len(items)
        while at < count:
            word = items[at]
            if word in ("module", "endmodule"):
                at = items.index(";", at) + 1 if word == "module" else at + 1
            elif word in ("input", "output", "inout", "wire"):
                end = items.index(";", at)
                width = None
                names = []
                position = at + 1
                while position < end:
                    if items[position] == "[":
                        close = items.index("]", position)
                        high, low = int(items[position + 1]), int(items[close - 1])
                        width = (high, low)
                        position = close + 1
                    elif items[position] == ",":
                        position += 1
                    else:
                        names.append(net_name([items[position]]))
                        position += 1
                if word != "wire":
                    for name in names:
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports.add(f"{name}[{bit}]")
                        else:
                            self.ports.add(name)
                at = end + 1
            elif word == "assign":
                left, position = self._expression(items, at + 1)
                right, position = self._expression(items, position + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                at = items.index(";", position) + 1
            else:
                cell = word
                name = net_name([items[at + 1]])
                position = at + 2
                if items[position] != "(":
                    raise ValueError(f"unexpected text after {cell} {name}: {items[position]}")
                pins = {}
                position += 1
                while items[position] != ")":
                    if items[position] == ",":
                        position += 1
                        continue
                    if items[position] != ".":
                        raise ValueError(f"{name}: positional connection")
                    pin = items[position + 1]
                    position += 3
                    if items[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = self._expression(items, position)
                    position += 1
                self.instances[name] = (cell, pins)
                at = position + 2

    def drivers(self):
        driven = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS and len(bits) == 1:
                    driven[bits[0]] = (name, pin)
        return driven


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def read_report(path):
    chains = []
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["chain", "clock", "length"]:
            sys.exit(f"scan_chains: {path} is not a stitching report")
        for line in report:
            fields = line.split()
            if len(fields) >= 5:
                chains.append({"chain": int(fields[0]), "clock": fields[1], "length": int(fields[2]),
                               "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")})
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="stitching report: chain clock length first last")
    parser.add_argument("--plusargs", help="file for the shift bench's chain lengths and clocks")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    driven = netlist.drivers()
    expected = read_report(args.report)
    problems = []

    def resolve(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    def source_through(net, passes):
        """Walks back from a net through the cells that passes() accepts; gives the source and the cells passed."""
        passed = []
        net = resolve(net)
        while net in driven:
            name, pin = driven[net]
            cell, pins = netlist.instances[name]
            step = passes(base_cell(cell), pin)
            if step is None:
                return net, name, passed
            passed.append(name)
            net = resolve(pins[step][0])
        return net, None, passed

    def buffer_step(cell, pin):
        if BUFFER.match(cell) or INVERTER.match(cell):
            return "A"
        return None

    def clock_step(cell, pin):
        if BUFFER.match(cell) or INVERTER.match(cell):
            return "A"
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            return "CLK"
        return None

    # Flops of the netlist
    flops = {name: base_cell(cell) for name, (cell, pins) in netlist.instances.items()
             if FLOP.match(base_cell(cell))}
    synchronizers = sorted(name for name, cell in flops.items() if SYNCHRONIZER.match(cell))
    clock_cache = {}

    def clock_of(name):
        net = resolve(netlist.instances[name][1]["CLK"][0])
        if net not in clock_cache:
            clock_cache[net] = source_through(net, clock_step)[0]
        return clock_cache[net]

    # Chains, walked back from each scan_out
    owner = {}
    found = []
    wrong_enable = []
    for chain in range(16):
        start = f"scan_out[{chain}]"
        if start not in netlist.ports:
            problems.append(f"no port {start}")
            found.append(None)
            continue
        members = []
        inversions = 0
        net = resolve(start)
        broken = None
        while True:
            net, stop, passed = source_through(net, buffer_step)
            inversions += sum(1 for name in passed if INVERTER.match(base_cell(netlist.instances[name][0])))
            if stop is None:
                if net != f"scan_in[{chain}]":
                    broken = f"ends on {net}, not scan_in[{chain}]"
                break
            cell, pins = netlist.instances[stop]
            if not SCAN_FLOP.match(base_cell(cell)) or driven.get(net, (None, None))[1] != "QN":
                broken = f"reaches {stop} ({base_cell(cell)}) instead of a scan flop's QN"
                break
            if stop in owner or stop in members:
                broken = f"meets {stop} a second time"
                break
            members.append(stop)
            enable = source_through(resolve(pins["SE"][0]), buffer_step)[0] if "SE" in pins else None
            if enable != "scan_en":
                wrong_enable.append(f"chain {chain}: {stop} has its SE on {enable}, not scan_en")
            net = resolve(pins["SI"][0])
        members.reverse()
        for name in members:
            owner[name] = chain
        clocks = sorted({clock_of(name) for name in members})
        found.append({"members": members, "inversions": inversions, "clocks": clocks, "broken": broken})
        if broken:
            problems.append(f"chain {chain} {broken} after {len(members)} flops")

    problems.extend(wrong_enable[:10])
    if len(wrong_enable) > 10:
        problems.append(f"{len(wrong_enable) - 10} more scan flops have their SE off scan_en")

    # One line per chain against the stitching report
    by_chain = {entry["chain"]: entry for entry in expected}
    lengths = []
    clocks = []
    for chain, trace in enumerate(found):
        want = by_chain.get(chain)
        if trace is None or want is None:
            problems.append(f"chain {chain}: missing from the {'report' if want is None else 'netlist'}")
            lengths.append(0)
            clocks.append("clk")
            continue
        members = trace["members"]
        length = len(members)
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        verdict = []
        if length != want["length"]:
            verdict.append(f"length {length} against {want['length']} in the report")
        if trace["clocks"] != [want["clock"]]:
            verdict.append(f"clocked by {','.join(trace['clocks']) or 'nothing'}, not {want['clock']}")
        if (first, last) != (want["first"], want["last"]):
            verdict.append("ends differ from the report")
        # Repair may put inverter pairs between flops. An odd count would change the polarity that the
        # shift test expects from the length alone.
        if trace["inversions"] % 2:
            verdict.append(f"{trace['inversions']} inverters between flops, an odd count")
        problems.extend(f"chain {chain}: {text}" for text in verdict)
        polarity = "inverting" if (length + trace["inversions"]) % 2 else "true"
        print(f"chain {chain:2d} {want['clock']:4s} {length:5d} flops (report {want['length']}), "
              f"{trace['inversions']:2d} inverters, {polarity:9s} {'ok' if not verdict and not trace['broken'] else 'FAIL'}"
              f"  {first} .. {last}")
        lengths.append(want["length"])
        clocks.append(want["clock"])

    # Every flop on exactly one chain, the synchronizers on none
    off_chain = sorted(name for name in flops if name not in owner and name not in synchronizers)
    synchronizers_on = [name for name in synchronizers if name in owner]
    for name in off_chain[:10]:
        problems.append(f"flop {name} ({flops[name]}) is on no chain")
    if len(off_chain) > 10:
        problems.append(f"{len(off_chain) - 10} more flops are on no chain")
    for name in synchronizers_on:
        problems.append(f"synchronizer {name} is on chain {owner[name]}")

    # A DFFASRHQN flop off the chains must be a stage of an olf_sync, the only register that uses the cell.
    for name in synchronizers:
        if not SYNCHRONIZER_STAGE.search(name):
            problems.append(f"flop {name} is a DFFASRHQN but no synchronizer stage")

    on_chains = len(owner)
    print(f"flops: {len(flops)} in the netlist, {on_chains} on 16 chains, {len(synchronizers)} synchronizer "
          f"stages (DFFASRHQN) off the chains, {len(off_chain)} others off the chains")
    for name in synchronizers:
        print(f"  synchronizer {name}")

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write(f"+chain_lengths={','.join(str(length) for length in lengths)}\n")
            mask = sum(1 << chain for chain, clock in enumerate(clocks) if clock == "hclk")
            out.write(f"+hclk_chains={mask}\n")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"scan chains: FAIL ({len(problems)} problems)")
        return 1
    print(f"scan chains: PASS (16 chains, {on_chains} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
