#!/usr/bin/env python3
"""Test of the B0 ECO budget script"""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "eco_count.py"


def write_report(folder, name, figures, frozen="pass"):
    folder.mkdir(parents=True, exist_ok=True)
    report = {"name": name, "figures": figures, "checks": {"frozen": {"status": frozen}}}
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def run(a0, rounds):
    result = subprocess.run([sys.executable, str(SCRIPT), "--a0", str(a0)] + [str(path) for path in rounds],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as temporary:
        root = Path(temporary)
        a0 = write_report(root / "a0", "lane", {"placed_cells": 10000})
        counts = {"cells_added": 10, "cells_removed": 0, "cells_resized": 200, "cells_moved": 40}
        first = write_report(root / "lane_b0-b0_1", "lane_b0-b0_1", counts)
        second = write_report(root / "lane_b0-b0_2", "lane_b0-b0_2", dict(counts))
        over = write_report(root / "lane_b0-b0_3", "lane_b0-b0_3", dict(counts, cells_resized=260))
        missing = write_report(root / "lane_b0-b0_4", "lane_b0-b0_4", {"cells_added": 1, "cells_removed": 0, "cells_resized": 2})
        text = write_report(root / "lane_b0-b0_5", "lane_b0-b0_5", dict(counts, cells_moved="12"))
        error = write_report(root / "lane_b0-b0_6", "lane_b0-b0_6", counts, frozen="error")
        broken = root / "lane_b0-b0_7"
        broken.mkdir()
        (broken / "report.json").write_text('{"figures": {"cells_added": 1,')

        # Each case: rounds, the exit status wanted, a word of the output
        cases = [
            ("two rounds within 5%", [first, second], 0, "PASS, 500 changed cells"),
            ("three rounds over 5%", [first, second, over], 1, "FAIL, 810 changed cells"),
            ("a figure missing", [first, missing], 1, "figure cells_moved missing"),
            ("a figure as text", [text], 1, "figure cells_moved missing or not a number"),
            ("frozen check in error", [error], 1, "frozen check reads error"),
            ("report cut short", [broken], 1, "unreadable"),
            ("no report", [root / "lane_b0-none"], 1, "no such report"),
        ]
        for label, rounds, wanted, word in cases:
            status, output = run(a0, rounds)
            ok = status == wanted and word in output
            print(f"test_eco_count: {label}: {'PASS' if ok else 'FAIL'} (exit {status})")
            if not ok:
                print(output)
                failures += 1

        status, output = run(root / "none", [first])
        ok = status == 1 and "no such report" in output
        print(f"test_eco_count: no A0 report: {'PASS' if ok else 'FAIL'} (exit {status})")
        failures += 0 if ok else 1

    print(f"test_eco_count: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
