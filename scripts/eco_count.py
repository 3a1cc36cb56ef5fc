#!/usr/bin/env python3
"""B0 ECO budget of one partition"""

import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")
LIMIT_PERCENT = 5.0


class CountError(Exception):
    pass


def read_report(path):
    path = Path(path)
    if path.is_dir():
        path = path / "report.json"
    if not path.is_file():
        raise CountError(f"{path}: no such report")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CountError(f"{path}: unreadable ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise CountError(f"{path}: no figures")
    return path, report


def figure(path, report, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CountError(f"{path}: figure {name} missing or not a number ({value!r})")
    if value < 0 or value != int(value):
        raise CountError(f"{path}: figure {name} is not a count ({value!r})")
    return int(value)


def round_key(path):
    # Order rounds by their folders' names, numbers by value (b0_10 after b0_9)
    path = Path(path)
    folder = path.parent.name if path.name == "report.json" else path.name
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", folder)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0's signoff report.json or run folder")
    parser.add_argument("rounds", nargs="+", help="each B0 round's report.json or run folder")
    arguments = parser.parse_args()

    try:
        a0_path, a0 = read_report(arguments.a0)
        instances = figure(a0_path, a0, "placed_cells")
        if instances == 0:
            raise CountError(f"{a0_path}: placed_cells is 0")
        limit = instances * LIMIT_PERCENT / 100.0
        print(f"eco_count: A0 {a0.get('name', '?')} from {a0_path}, {instances} instances, limit {limit:.0f} ({LIMIT_PERCENT:.0f}%)")

        rows = []
        for round_path in sorted(arguments.rounds, key=round_key):
            path, report = read_report(round_path)
            frozen = report.get("checks", {}).get("frozen")
            if not isinstance(frozen, dict):
                raise CountError(f"{path}: the frozen check did not run")
            if frozen.get("status") in ("error", "n/a"):
                raise CountError(f"{path}: the frozen check reads {frozen.get('status')}")
            counts = [figure(path, report, name) for name in FIGURES]
            rows.append((report.get("name", path.parent.name), frozen.get("status"), counts))
    except CountError as error:
        print(f"eco_count: FAIL, {error}")
        return 1

    # Print the table
    header = ("round", "frozen") + FIGURES + ("sum", "percent")
    widths = [max(24, max(len(row[0]) for row in rows))] + [8] + [len(name) for name in FIGURES] + [7, 7]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    total = [0] * len(FIGURES)
    for name, status, counts in rows:
        changed = sum(counts)
        total = [a + b for a, b in zip(total, counts)]
        cells = [name, status] + [str(count) for count in counts] + [str(changed), f"{100.0 * changed / instances:.2f}"]
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)))
    changed = sum(total)
    cells = ["all rounds", ""] + [str(count) for count in total] + [str(changed), f"{100.0 * changed / instances:.2f}"]
    print("  ".join(text.ljust(width) for text, width in zip(cells, widths)))

    # Judge the sum over all rounds. Every round's frozen check starts from
    # A0's database, so a cell that one round changed counts again in each
    # later round, and the sum is an upper bound.
    if changed > limit:
        print(f"eco_count: FAIL, {changed} changed cells over {len(rows)} rounds, limit {limit:.0f}")
        return 1
    print(f"eco_count: PASS, {changed} changed cells over {len(rows)} rounds, limit {limit:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
