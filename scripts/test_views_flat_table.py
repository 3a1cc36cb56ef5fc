#!/usr/bin/env python3
"""Test of the views-against-flat table: it passes on figures within the
limit and fails on a difference over it, a missing file, an unparsed line
and a pin that the views list lacks."""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "views_flat_table.py"


def write(folder, views, flat):
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            (folder / f"boundary_abstract_{mode}_{corner}.txt").write_text("# views\n" + views)
            (folder / f"boundary_flat_{mode}_{corner}.txt").write_text("# flat\n" + flat)


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "10"], capture_output=True, text=True)


def main():
    failures = 0
    cases = [
        ("within the limit", "u_lane0/a 5.0 20.0\nu_lane0/b - 3.0\n", "u_lane0/a -4.0 15.0\nu_lane0/b - 1.0\n", 0),
        ("over the limit", "u_lane0/a 5.0 20.0\n", "u_lane0/a -6.0 15.0\n", 1),
        ("unparsed line", "u_lane0/a 5.0\n", "u_lane0/a 5.0 20.0\n", 1),
        ("pin missing on the views", "u_lane0/a 5.0 20.0\n", "u_lane1/a 5.0 20.0\n", 1),
        ("timed on one side only", "u_lane0/a - 20.0\n", "u_lane0/a 5.0 20.0\n", 1),
    ]
    for name, views, flat, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            write(Path(folder), views, flat)
            result = run(folder)
            if result.returncode != expected:
                print(f"FAIL {name}: exit {result.returncode}, expected {expected}\n{result.stdout}")
                failures += 1
            else:
                print(f"pass {name}")
    with tempfile.TemporaryDirectory() as folder:
        result = run(folder)
        if result.returncode != 1:
            print("FAIL missing files: passed")
            failures += 1
        else:
            print("pass missing files")
    print("test_views_flat_table: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
