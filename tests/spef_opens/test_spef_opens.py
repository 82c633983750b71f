#!/usr/bin/env python3
"""Self-test of scripts/spef_opens.py on small SPEF files: a joined net passes, a net in two pieces
fails, and a cut file or a missing one is an error, never a pass."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "spef_opens.py")

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "t"
*NAME_MAP
*1 n\\.a\\[0\\]
*2 u1
*3 u2
*4 u3

"""
JOINED = """*D_NET *1 0.01
*CONN
*I *2:X O
*I *3:A I
*I *4:A I
*CAP
1 *1:1 0.001
*RES
1 *2:X *1:1 1.0
2 *1:1 *3:A 1.0
3 *1:1 *4:A 1.0
*END

"""
SPLIT = JOINED.replace("3 *1:1 *4:A 1.0\n", "3 *1:2 *4:A 1.0\n")


def run(text, *options):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "t.spef")
        if text is not None:
            with open(path, "w") as handle:
                handle.write(text)
        out = os.path.join(folder, "opens.txt")
        result = subprocess.run([sys.executable, SCRIPT, path, "--out", out, *options],
                                capture_output=True, text=True)
        listed = open(out).read().split() if os.path.exists(out) else None
        return result.returncode, result.stdout, listed


def main():
    failures = 0
    cases = [
        ("joined net passes", run(HEADER + JOINED, "--fail"), 0, []),
        ("net in two pieces fails", run(HEADER + SPLIT, "--fail"), 1, ["n.a\\[0\\]"]),
        ("net in two pieces is listed without --fail", run(HEADER + SPLIT), 0, ["n.a\\[0\\]"]),
        ("file cut inside a net is an error", run(HEADER + JOINED[:60], "--fail"), 2, None),
        ("file without nets is an error", run(HEADER, "--fail"), 2, None),
        ("missing file is an error", run(None, "--fail"), 2, None),
    ]
    for name, (code, stdout, listed), want_code, want_listed in cases:
        ok = code == want_code and listed == want_listed
        print(f"{'pass' if ok else 'FAIL'}: {name} (exit {code}, listed {listed})")
        if not ok:
            print(stdout)
            failures += 1
    print(f"spef_opens self-test: {len(cases) - failures} of {len(cases)} cases pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
