#!/usr/bin/env python3
"""List the nets whose extracted resistor network leaves their pins in more than one piece.

Usage: spef_opens.py FILE.spef [--out LIST] [--fail]

A net is open when the *RES section of its *D_NET, read as a graph, does not join every pin of its
*CONN section. The net names are written one a line in the database's form (SPEF's escaped dots
unescaped, escaped brackets kept). With --fail the script exits 1 when a net is open. It exits 2 when
the file has no *D_NET or a section it cannot read, so that a missing or cut file never passes.
"""
import re
import sys


def read_opens(path):
    names = {}
    opens = []
    nets = 0
    current = None
    section = None
    pins = []
    edges = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)$", text)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not text:
                    continue
                section = None
            if text.startswith("*D_NET"):
                if current is not None:
                    raise ValueError(f"{path}: *D_NET {current} has no *END")
                current = text.split()[1]
                pins, edges, section = [], [], None
                nets += 1
                continue
            if current is None:
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                section = text[1:].lower()
                continue
            if text == "*END":
                parent = {}

                def find(node):
                    while parent.setdefault(node, node) != node:
                        parent[node] = parent[parent[node]]
                        node = parent[node]
                    return node

                for a, b in edges:
                    parent[find(a)] = find(b)
                pieces = {find(pin) for pin in pins}
                if len(pins) > 1 and len(pieces) > 1:
                    opens.append((names.get(current, current), len(pins), len(pieces)))
                current = None
                continue
            if section == "conn" and (text.startswith("*I ") or text.startswith("*P ")):
                pins.append(text.split()[1])
            elif section == "res" and text:
                fields = text.split()
                if len(fields) < 4:
                    raise ValueError(f"{path}: unreadable resistor line: {text}")
                edges.append((fields[1], fields[2]))
    if current is not None:
        raise ValueError(f"{path}: the file ends inside *D_NET {current}")
    if nets == 0:
        raise ValueError(f"{path}: no *D_NET")
    return nets, opens


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    path = args[0]
    out = args[args.index("--out") + 1] if "--out" in args else None
    try:
        nets, opens = read_opens(path)
    except (OSError, ValueError) as error:
        print(f"spef_opens: FAIL {error}")
        sys.exit(2)
    for name, count, pieces in opens:
        print(f"spef_opens: open {name}: {count} pins in {pieces} pieces")
    verdict = "FAIL" if opens else "pass"
    print(f"spef_opens: {verdict} {len(opens)} of {nets} nets open in {path}")
    if out:
        with open(out, "w") as handle:
            for name, _, _ in opens:
                handle.write(name.replace("\\.", ".") + "\n")
    if opens and "--fail" in args:
        sys.exit(1)


if __name__ == "__main__":
    main()
