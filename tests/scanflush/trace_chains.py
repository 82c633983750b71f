#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["cfg_clk"]
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdfxtp_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


def progress(message):
    print(f"trace: {message}", flush=True)


# Read pin directions from the cell models
def read_models(paths):
    directions = {}
    storage = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", body):
                pins[declaration.group(2)] = declaration.group(1)
            directions[name] = pins
            if re.search(r"\breg\b", body):
                storage.add(name)
    return directions, storage


# Split the netlist into statements of tokens, keeping each statement's place in the text
def statements(text):
    current = []
    start = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*")):
            continue
        if start is None:
            start = match.start()
        if token == ";":
            yield current, start, match.end()
            current = []
            start = None
        else:
            current.append(token)


# Turn an expression's tokens into bit names, keeping constants as they are written
def bits(tokens, widths):
    result = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            result.extend([token] * int(token.split("'")[0]))
            index += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            result.append(f"{name}[{tokens[index + 2]}]")
            index += 4
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            index += 1
        else:
            result.append(name)
            index += 1
    return result


class Netlist:
    def __init__(self, path, directions):
        self.text = Path(path).read_text()
        self.directions = directions
        self.cells = {}
        self.spans = {}
        self.drivers = {}
        self.inputs = set()
        self.unknown = set()
        widths = {}
        for tokens, start, end in statements(self.text):
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "wire"):
                width = None
                names = tokens[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    if width:
                        widths[name] = width
                    if keyword == "input":
                        for bit in bits([name], widths):
                            self.inputs.add(bit)
                            self.drivers[bit] = ("port", bit, None)
            elif keyword == "assign":
                equals = tokens.index("=")
                for left, right in zip(bits(tokens[1:equals], widths), bits(tokens[equals + 1:], widths)):
                    self.drivers[left] = ("assign", left, right)
            elif keyword in ("module", "endmodule"):
                continue
            else:
                self.add_cell(tokens, start, end, widths)

    def add_cell(self, tokens, start, end, widths):
        master = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                expression = []
                index += 2
                while True:
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    index += 1
                pins[pin] = bits(expression, widths)
            index += 1
        self.cells[name] = (master, pins)
        self.spans[name] = (start, end)
        if master not in self.directions:
            self.unknown.add(master)
            return
        for pin, nets in pins.items():
            if self.directions[master].get(pin) == "output":
                for net in nets:
                    self.drivers[net] = ("cell", name, pin)

    def net(self, cell, pin):
        nets = self.cells[cell][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Follow a net back through buffers to the cell or port behind them
    def source(self, net):
        seen = set()
        while net not in seen:
            if net is None:
                return ("open", "", None)
            if "'" in net:
                return ("constant", net, None)
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, None)
            kind, name, pin = driver
            if kind == "assign":
                net = pin
                continue
            if kind == "cell" and BUFFER.match(self.cells[name][0]):
                net = self.net(name, "A")
                continue
            return driver
        return ("loop", net, None)


def describe(netlist, driver):
    kind, name, pin = driver
    if kind == "cell":
        return f"{netlist.cells[name][0]} {name} pin {pin}"
    if kind == "port":
        return f"port {name}"
    if kind == "open":
        return "nothing, the pin is open"
    if kind == "constant":
        return f"constant {name}"
    if kind == "loop":
        return f"a loop of buffers at net {name}"
    return f"undriven net {name}"


# Find the clock port behind a flop's clock pin, through buffers, clock gates and inverters
# A clock behind an odd number of inverters is named as inverted, so that its chain fails.
def clock_port(netlist, net, cache):
    if net in cache:
        return cache[net]
    driver = netlist.source(net)
    kind, name, pin = driver
    if kind == "port":
        result = name
    elif kind == "cell" and CLOCK_GATE.match(netlist.cells[name][0]) and pin == "GCLK":
        result = clock_port(netlist, netlist.net(name, "CLK"), cache)
    elif kind == "cell" and INVERTER.match(netlist.cells[name][0]) and pin == "Y":
        behind = clock_port(netlist, netlist.net(name, "A"), cache)
        result = behind[: -len(" inverted")] if behind.endswith(" inverted") else behind + " inverted"
    else:
        result = f"({describe(netlist, driver)})"
    cache[net] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--lengths", required=True, help="file for the chain lengths")
    parser.add_argument("--cut", type=int, help="chain whose middle flop loses its scan input in the copy")
    parser.add_argument("--cut-netlist", help="copy of the netlist with the cut")
    options = parser.parse_args()

    # Read models and netlist
    directions, storage = read_models(options.models)
    progress(f"reading {options.netlist}")
    netlist = Netlist(options.netlist, directions)
    problems = []
    if netlist.unknown:
        problems.append(f"no model for {' '.join(sorted(netlist.unknown))}")
    scan_flops = sorted(name for name, (master, pins) in netlist.cells.items() if SCAN_FLOP.match(master))
    clock_gates = sorted(name for name, (master, pins) in netlist.cells.items() if CLOCK_GATE.match(master))
    progress(f"{len(netlist.cells)} cells, {len(scan_flops)} scan flops, {len(clock_gates)} clock gates")

    # Reject storage cells that shift would not reach
    for name, (master, pins) in sorted(netlist.cells.items()):
        if master in storage and not SCAN_FLOP.match(master) and not CLOCK_GATE.match(master):
            problems.append(f"{name} ({master}) is storage outside the scan chains")

    # Hold every scan enable pin to scan_en
    for name in scan_flops + clock_gates:
        driver = netlist.source(netlist.net(name, "SCE"))
        if driver != ("port", "scan_en", None):
            problems.append(f"SCE of {name} comes from {describe(netlist, driver)}, not scan_en")

    # Trace each chain from its output back to its input
    chains = []
    owner = {}
    clock_cache = {}
    for chain in range(CHAINS):
        order = []
        status = "ok"
        driver = netlist.source(f"scan_out[{chain}]")
        while True:
            kind, name, pin = driver
            if kind == "cell" and SCAN_FLOP.match(netlist.cells[name][0]) and pin == "Q":
                if name in order:
                    status = f"loops back to {name}"
                    break
                order.append(name)
                driver = netlist.source(netlist.net(name, "SCD"))
                continue
            if driver != ("port", f"scan_in[{chain}]", None):
                at = f"the scan input of {order[-1]}" if order else f"scan_out[{chain}]"
                status = f"broken: {at} comes from {describe(netlist, driver)}"
            break
        order.reverse()
        if status != "ok":
            problems.append(f"chain {chain} {status}")

        # Check the chain's clock domain
        clocks = {}
        for name in order:
            clock = clock_port(netlist, netlist.net(name, "CLK"), clock_cache)
            clocks.setdefault(clock, []).append(name)
            if name in owner:
                problems.append(f"{name} lies on chains {owner[name]} and {chain}")
            owner[name] = chain
        if set(clocks) - {CHAIN_CLOCKS[chain]}:
            mixed = ", ".join(f"{len(names)} on {clock}" for clock, names in sorted(clocks.items()))
            problems.append(f"chain {chain} should hold only {CHAIN_CLOCKS[chain]} flops but has {mixed}")
        domain = "+".join(sorted(clocks)) or "none"
        chains.append((chain, len(order), domain, status, order))
        progress(f"chain {chain}: {len(order)} flops on {domain}, {status}, "
                 f"from {order[0] if order else '-'} to {order[-1] if order else '-'}")

    # Account for every scan flop
    orphans = [name for name in scan_flops if name not in owner]
    if orphans:
        problems.append(f"{len(orphans)} scan flops lie on no chain, such as {', '.join(orphans[:3])}")
    progress(f"{len(owner)} of {len(scan_flops)} scan flops lie on a chain")

    # Write the lengths for the testbench
    with open(options.lengths, "w") as lengths:
        lengths.write(f"# Generated by tests/scanflush/trace_chains.py from {options.netlist}\n")
        for chain, length, domain, status, order in chains:
            lengths.write(f"{chain} {length} {domain}\n")

    # Cut the middle flop of one chain off its scan input in a copy of the netlist
    if options.cut is not None:
        order = chains[options.cut][4]
        victim = order[len(order) // 2]
        start, end = netlist.spans[victim]
        statement, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD()", netlist.text[start:end])
        if count != 1:
            sys.exit(f"trace: cannot find the scan input of {victim}")
        header = (f"// Generated by tests/scanflush/trace_chains.py from {options.netlist}, "
                  f"with the scan input of {victim} on chain {options.cut} left open\n")
        Path(options.cut_netlist).write_text(header + netlist.text[:start] + statement + netlist.text[end:])
        progress(f"wrote {options.cut_netlist} with the scan input of {victim} "
                 f"(flop {len(order) // 2 + 1} of {len(order)} on chain {options.cut}) left open")

    for problem in problems[:50]:
        print(f"trace: FAIL {problem}")
    if len(problems) > 50:
        print(f"trace: FAIL and {len(problems) - 50} more")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
