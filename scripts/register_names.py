#!/usr/bin/env python3
"""Register names of one synthesized netlist in another."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
ANONYMOUS = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        if not text.rstrip().endswith("endmodule"):
            raise ValueError(f"{path} does not end with endmodule")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            name = match.group(2)
            self.cells[name] = (match.group(1), pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append(name)
        self.registers = sorted(n for n, (cell, _) in self.cells.items() if is_register(cell))

    # Name a register by its RTL name, or as one of the anonymous ones
    def label(self, name):
        cell = self.cells[name][0]
        if is_register(cell):
            return "anonymous" if ANONYMOUS.match(name) else name
        if "sram" in cell:
            return "macro " + name
        return None

    # Registers, macros and ports that reach the register's input through logic
    def fan_in(self, name):
        leaves = set()
        stack = [self.cells[name][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                leaves.add("port " + net)
                continue
            label = self.label(source)
            if label:
                leaves.add(label)
                continue
            stack.extend(n for pin, n in self.cells[source][1].items() if pin not in OUTPUT_PINS)
        return frozenset(leaves)

    # Registers and macros that the register's output reaches through logic
    def fan_out(self, name):
        sinks = set()
        stack = [self.cells[name][1]["Q"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                label = self.label(load)
                if label:
                    sinks.add(label)
                    continue
                stack.extend(n for pin, n in self.cells[load][1].items() if pin in OUTPUT_PINS)
        return frozenset(sinks)

    # The cell that drives the register's input and the cells at its inputs
    def input_shape(self, name):
        source = self.driver.get(self.cells[name][1]["D"])
        if source is None:
            return "port"
        cell, pins = self.cells[source]
        parts = []
        for pin, net in sorted(pins.items()):
            if pin not in OUTPUT_PINS:
                driver = self.driver.get(net)
                parts.append(pin + "=" + (self.cells[driver][0] if driver else "port"))
        return cell + "(" + ",".join(parts) + ")"

    def signature(self, name):
        return (self.cells[name][1].get("CLK"), self.fan_in(name), self.fan_out(name))


def is_register(cell):
    return "__df" in cell or "__sdf" in cell


def number(name):
    return int(name.strip("_"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist whose register names the layout carries")
    parser.add_argument("new", help="netlist whose register names the layout must take")
    parser.add_argument("--out", required=True, help="file of 'old new' name pairs")
    args = parser.parse_args()

    try:
        old = Netlist(args.old)
        new = Netlist(args.new)
    except (OSError, ValueError) as error:
        print(f"register_names: FAIL {error}")
        return 2
    print(f"register_names: {len(old.registers)} registers in {args.old}, {len(new.registers)} in {args.new}")
    if not old.registers or len(old.registers) != len(new.registers):
        print("register_names: FAIL the netlists do not hold the same number of registers")
        return 1
    named_old = {n for n in old.registers if not ANONYMOUS.match(n)}
    named_new = {n for n in new.registers if not ANONYMOUS.match(n)}
    if named_old != named_new:
        print(f"register_names: FAIL named registers differ: {sorted(named_old ^ named_new)[:10]}")
        return 1

    # Pair the anonymous registers by clock, fan-in and fan-out, then by input shape, then in order
    anonymous_old = [n for n in old.registers if ANONYMOUS.match(n)]
    anonymous_new = [n for n in new.registers if ANONYMOUS.match(n)]
    groups = {}
    for name in anonymous_old:
        groups.setdefault(old.signature(name), ([], []))[0].append(name)
    for name in anonymous_new:
        signature = new.signature(name)
        if signature not in groups:
            print(f"register_names: FAIL {name} of {args.new} has no partner")
            return 1
        groups[signature][1].append(name)
    pairs = {}
    ordered = 0
    for olds, news in groups.values():
        if len(olds) != len(news):
            print(f"register_names: FAIL {sorted(olds)} against {sorted(news)}")
            return 1
        shapes = {}
        for name in olds:
            shapes.setdefault(old.input_shape(name), ([], []))[0].append(name)
        for name in news:
            shapes.setdefault(new.input_shape(name), ([], []))[1].append(name)
        left_old = []
        left_new = []
        for shape_old, shape_new in shapes.values():
            if len(shape_old) == 1 and len(shape_new) == 1:
                pairs[shape_old[0]] = shape_new[0]
            else:
                left_old.extend(shape_old)
                left_new.extend(shape_new)
        for name_old, name_new in zip(sorted(left_old, key=number), sorted(left_new, key=number)):
            pairs[name_old] = name_new
            ordered += 1
    if len(pairs) != len(anonymous_old) or len(set(pairs.values())) != len(pairs):
        print("register_names: FAIL the anonymous registers do not pair one to one")
        return 1

    with open(args.out, "w") as handle:
        for name_old in sorted(pairs, key=number):
            if pairs[name_old] != name_old:
                handle.write(f"{name_old} {pairs[name_old]}\n")
    renamed = sum(1 for name in pairs if pairs[name] != name)
    print(f"register_names: {len(pairs)} anonymous registers paired, {ordered} of them by order, {renamed} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
