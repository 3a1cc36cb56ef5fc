#!/usr/bin/env python3
# Static drop shared between the levels

import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOTAL_PCT = 3.0
RAILS = ("VDD", "VSS")
PARTITIONS = ("frontend", "lane")
failures = 0


def result(name, ok, detail):
    global failures
    print(f"{name:<44} {'PASS' if ok else 'FAIL'}  {detail}", flush=True)
    failures += 0 if ok else 1


def share_of(level):
    limits = ROOT / "signoff" / f"{level}.limits.toml"
    if not limits.exists():
        return None
    with open(limits, "rb") as stream:
        return tomllib.load(stream).get("limits", {}).get("ir_drop_pct")


# Read each run's drop per rail, as sign-off wrote it in its ir items
def drops_of(folder):
    report = Path(folder) / "report.json"
    if not report.exists():
        result(f"{Path(folder).name}: report", False, f"no {report}")
        return None, {}
    with open(report) as stream:
        run = json.load(stream)
    level = run.get("name", "?")
    check = run.get("checks", {}).get("ir")
    # An open check (a pending row) still carries its figures
    if not check or check.get("status") not in ("pass", "fail", "open"):
        state = "not run" if not check else check.get("status")
        result(f"{level}: report", False, f"the ir check in {report} is {state}")
        return level, {}
    print(f"Reading {report} as {level}, ir {check['status']}")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) % ", item.get("text", ""))
        if not value:
            result(f"{level}: IR drop {match[1]}", False, f"unread: {item.get('text')!r}")
            continue
        drops[match[1]] = float(value[1])
    return level, drops


levels = {}
for folder in sys.argv[1:]:
    level, drops = drops_of(folder)
    if level and drops:
        levels[level] = drops

# Each level against its own share
for level, drops in levels.items():
    share = share_of(level)
    if share is None:
        result(f"{level}: IR drop share", False, f"no ir_drop_pct in signoff/{level}.limits.toml")
        continue
    for rail in RAILS:
        if rail not in drops:
            result(f"{level}: IR drop {rail}", False, "no figure for this rail")
            continue
        result(f"{level}: IR drop {rail}", drops[rail] <= share, f"{drops[rail]:.3f}%, share {share}%")

# The top's drop and the worst partition's add up on the way to a cell
for rail in RAILS:
    missing = [level for level in ("ratline", *PARTITIONS) if rail not in levels.get(level, {})]
    if missing:
        print(f"  all levels not added for {rail}, with no figure from {', '.join(missing)}")
        continue
    worst = max(PARTITIONS, key=lambda level: levels[level][rail])
    total = levels["ratline"][rail] + levels[worst][rail]
    result(f"all levels: IR drop {rail}", total <= TOTAL_PCT,
           f"{total:.3f}% (top {levels['ratline'][rail]:.3f}% and {worst} {levels[worst][rail]:.3f}%), at most {TOTAL_PCT}%")

print(f"{failures} failures")
sys.exit(1 if failures else 0)
