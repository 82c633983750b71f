#!/usr/bin/env python3
"""Hand-off view check"""
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
MODES = ["func", "scan_shift"]
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])


def head(path, size=65536):
    with open(path, "rb") as handle:
        return handle.read(size)


def tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(max(0, path.stat().st_size - size))
        return handle.read()


def text_has(*patterns, end=()):
    def check(path):
        start = head(path).decode(errors="replace")
        finish = tail(path).decode(errors="replace")
        missing = [pattern for pattern in patterns if not re.search(pattern, start, re.M)]
        missing += [text for text in end if text not in finish]
        return f"lacks {', '.join(missing)}" if missing else ""
    return check


def gds(path):
    return "" if head(path, 4) == GDS_HEADER else "is no GDS stream"


def pins(path):
    sides = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.split()[0] == "supply":
            continue
        fields = line.split()
        if len(fields) != 7 or fields[0] not in ("west", "south", "east", "north"):
            return f"has an unparsed line: {line.strip()}"
        sides[fields[0]] = sides.get(fields[0], 0) + 1
    abstract = path.with_suffix(".lef")
    if not abstract.is_file():
        return f"has no {abstract.name} to compare with"
    signals = [name for name in re.findall(r"^\s*PIN (\S+)", abstract.read_text(), re.M) if name not in ("VPWR", "VGND")]
    if sum(sides.values()) != len(signals):
        return f"lists {sum(sides.values())} signal pins, {abstract.name} has {len(signals)}"
    return ""


def timing(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(setup|hold)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    missing = [check for check in ("setup", "hold") if check not in found]
    return f"has no {' or '.join(missing)} summary" if missing else ""


def clock(path):
    lines = [line for line in path.read_text().splitlines() if re.match(r"clock_report: (pass|FAIL) ", line)]
    return "" if len(lines) >= 2 else "has no clock figures for clk and cfg_clk"


def ir(path):
    text = path.read_text()
    if not re.search(r"^Worst drop\s+\d+\.\d+ mV", text, re.M):
        return "has no worst drop"
    return "" if "Percentage drop" in text else "has no solver report"


def views(level):
    expected = [(f"{level}.gds", "GDS", gds),
                (f"{level}.lef", "LEF abstract", text_has(r"^MACRO ", r"^\s*PIN VPWR", end=("END LIBRARY",))),
                (f"{level}.v", "netlist", text_has(r"^module ")),
                (f"{level}.pg.v", "netlist with supplies", text_has(r"^module ", r"inout VPWR")),
                (f"{level}.pins", "pin order", pins)]
    for corner in CORNERS:
        expected.append((f"{level}_{corner}.lib", f"Liberty {corner}",
                         text_has(r"^library \(", r"Estimate", r"max_clock_tree_path")))
        expected.append((f"{level}_{corner}.spef", f"SPEF {corner}", text_has(r"^\*SPEF", r"^\*DESIGN ", end=("*D_NET", "*END"))))
    for mode in MODES:
        expected.append((f"{level}.{mode}.sdc", f"SDC {mode}", text_has(r"^create_clock -name clk ")))
        for corner in CORNERS:
            expected.append((f"reports/timing_{mode}_{corner}.rpt", f"timing {mode} {corner}", timing))
    for corner in CORNERS:
        expected.append((f"reports/{corner}_clock.rpt", f"clock trees {corner}", clock))
    for net in ("VPWR", "VGND"):
        expected.append((f"reports/ir_{net}.rpt", f"IR drop {net}", ir))
    return expected


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_handoff.py LEVEL_DIR ...")
    failures = 0
    for folder in map(Path, sys.argv[1:]):
        level = folder.name
        print(f"handoff: checking {folder}")
        for name, view, check in views(level):
            path = folder / name
            if not path.is_file():
                problem = "is missing"
            elif path.stat().st_size == 0:
                problem = "is empty"
            else:
                problem = check(path)
            size = path.stat().st_size if path.is_file() else 0
            verdict = "FAIL" if problem else "ok"
            print(f"  {verdict:4} {view:30} {name:44} {size:>12,} bytes {problem}".rstrip())
            failures += bool(problem)
    if failures:
        print(f"handoff: FAIL {failures} views missing, empty or unreadable")
        sys.exit(1)
    print("handoff: every view present")


if __name__ == "__main__":
    main()
