#!/usr/bin/env python3
"""Self-test of scripts/register_names.py on small netlists: unnamed registers pair by their
connections whatever their numbers, and a missing register, a changed clock, a cut file or a missing
one fails."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "register_names.py")

# Two named registers and two unnamed ones, each unnamed one fed by its own named register
NETLIST = """module t (clk, a, y);
  input clk;
  input a;
  output y;
  sky130_fd_sc_hd__dfxtp_1 first_reg ( .CLK(clk), .D(a), .Q(first) );
  sky130_fd_sc_hd__dfxtp_1 second_reg ( .CLK(clk), .D(first), .Q(second) );
  sky130_fd_sc_hd__dfxtp_1 {one} ( .CLK(clk), .D(n1), .Q(q1) );
  sky130_fd_sc_hd__dfxtp_1 {two} ( .CLK({clock}), .D(n2), .Q(q2) );
  sky130_fd_sc_hd__inv_1 _9_ ( .A(first), .Y(n1) );
  sky130_fd_sc_hd__inv_1 _10_ ( .A(second), .Y(n2) );
  sky130_fd_sc_hd__nand2_1 _11_ ( .A(q1), .B(q2), .Y(y) );
endmodule
"""


def netlist(one, two, clock="clk", second="second_reg"):
    return NETLIST.format(one=one, two=two, clock=clock).replace("second_reg", second)


def run(old, new):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for name, text in (("old.v", old), ("new.v", new)):
            path = os.path.join(folder, name)
            if text is not None:
                with open(path, "w") as handle:
                    handle.write(text)
            paths.append(path)
        out = os.path.join(folder, "names.txt")
        result = subprocess.run([sys.executable, SCRIPT, *paths, "--out", out], capture_output=True, text=True)
        pairs = open(out).read().split("\n")[:-1] if os.path.exists(out) else None
        return result.returncode, result.stdout, pairs


def main():
    old = netlist("_5_", "_6_")
    failures = 0
    cases = [
        ("unnamed registers pair across their numbers", run(old, netlist("_4_", "_3_")), 0,
         ["_5_ _4_", "_6_ _3_"]),
        ("equal netlists rename nothing", run(old, old), 0, []),
        ("a missing named register fails", run(old, netlist("_4_", "_3_", second="other_reg")), 1, None),
        ("an unnamed register on another clock fails", run(old, netlist("_4_", "_3_", clock="clk2")), 1, None),
        ("a cut netlist is an error", run(old, old[:200]), 2, None),
        ("a missing netlist is an error", run(old, None), 2, None),
    ]
    for name, (code, stdout, pairs), want_code, want_pairs in cases:
        ok = code == want_code and pairs == want_pairs
        print(f"{'pass' if ok else 'FAIL'}: {name} (exit {code}, pairs {pairs})")
        if not ok:
            print(stdout)
            failures += 1
    print(f"register_names self-test: {len(cases) - failures} of {len(cases)} cases pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
