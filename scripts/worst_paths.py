#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from a sign-off run's timing reports.

usage: scripts/worst_paths.py SIGNOFF_OUT_FOLDER > runs/NAME_worst_paths.txt
"""
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1]) / "timing"
modes = sorted(p for p in out.iterdir() if p.is_dir()) if out.is_dir() else []
if not modes:
    sys.exit(f"no timing reports under {out}")

print(f"# written by scripts/worst_paths.py from {sys.argv[1]}")
print(f"{'mode':<11} {'corner':<17} {'check':<6} {'slack ns':>9}  path group, startpoint -> endpoint")
failed = False
for mode in modes:
    for corner in sorted(p for p in mode.iterdir() if p.is_dir()):
        for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            report = corner / name
            if not report.exists():
                print(f"{mode.name:<11} {corner.name:<17} {check:<6} {'missing':>9}")
                failed = True
                continue
            paths = []
            for block in report.read_text().split("Startpoint: ")[1:]:
                start = block.split()[0]
                end = re.search(r"Endpoint: (\S+)", block)
                group = re.search(r"Path Group: (\S+)", block)
                slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
                if not (end and group and slack):
                    sys.exit(f"{report}: a path without endpoint, group or slack")
                paths.append((float(slack.group(1)), group.group(1), start, end.group(1)))
            if not paths:
                print(f"{mode.name:<11} {corner.name:<17} {check:<6} {'no path':>9}")
                continue
            slack, group, start, end = min(paths)
            print(f"{mode.name:<11} {corner.name:<17} {check:<6} {slack:>9.3f}  {group}, {start} -> {end}")
sys.exit(1 if failed else 0)
