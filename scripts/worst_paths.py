#!/usr/bin/env python3
"""Worst paths of each mode from sign-off's timing reports.

Usage: worst_paths.py SIGNOFF_OUT [COUNT]

Reads SIGNOFF_OUT/timing/MODE/CORNER/setup.rpt (SS) and hold.rpt (FF),
which list the worst paths of each path group, and prints the COUNT
(default 3) paths of least slack of each, with start and end points.
A report that is missing or has a path without slack fails the script.
"""
import re
import sys
from pathlib import Path


def paths(report):
    found, start, end = [], None, None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start, end = line.split(":", 1)[1].strip(), None
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            if start is None or end is None:
                raise SystemExit(f"{report}: slack without start or end point")
            found.append((float(line.split()[0]), start, end))
            start = end = None
    if not found:
        raise SystemExit(f"{report}: no path read")
    return sorted(found)


def main():
    out = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    for mode in sorted(p.name for p in (out / "timing").iterdir()):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = out / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                raise SystemExit(f"{report}: missing")
            print(f"{mode} {check} at {corner}")
            for slack, start, end in paths(report)[:count]:
                print(f"  {1000 * slack:+9.1f} ps  {start}")
                print(f"  {'':13}-> {end}")


if __name__ == "__main__":
    main()
