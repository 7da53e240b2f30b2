#!/usr/bin/env python3
"""Stage-by-stage timing of one A0 build, as a table for a run record."""
import argparse
import sys
from pathlib import Path

STAGES = [
    ("placement", "detail_place/timing.rpt"),
    ("clock tree", "cts/timing.rpt"),
    ("global route, before repair", "global_route/timing_before_repair.rpt"),
    ("global route", "global_route/timing.rpt"),
    ("detailed route", "detail_route/timing.rpt"),
    ("ECO", "eco/timing.rpt"),
    ("fix", "fix/timing.rpt"),
    ("mend", "mend/timing.rpt"),
    ("SRAM antennas", "sram_antenna/timing.rpt"),
    ("SRAM electrical", "sram_electrical/timing.rpt"),
    ("SRAM mend", "sram_mend/timing.rpt"),
    ("final (with fill)", "final/timing.rpt"),
]


def read_report(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"FAIL unparsed line in {path}: {line!r}")
        figures[fields[0]] = float(fields[1])
    for name in ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns"):
        if name not in figures:
            sys.exit(f"FAIL {path} has no {name}")
    return figures


MODE_STAGES = [
    ("placement", "place"),
    ("clock tree", "cts"),
    ("global route", "global_route"),
    ("detailed route", "detail_route"),
    ("ECO", "eco"),
    ("fix", "fix"),
    ("mend", "mend"),
    ("SRAM antennas", "sram_antenna"),
    ("SRAM electrical", "sram_electrical"),
    ("SRAM mend", "sram_mend"),
]
MODES = ("func", "scan_shift", "scan_capture")
CORNERS = ("slow", "typ", "fast")


def read_mode(stage_dir, mode):
    """Figures of one mode report, by corner, and its violating endpoints."""
    path = stage_dir / f"mode_{mode}.rpt"
    if not path.exists():
        sys.exit(f"FAIL no report {path}")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0] != mode or fields[1] not in CORNERS:
            sys.exit(f"FAIL unparsed line in {path}: {line!r}")
        corner = figures.setdefault(fields[1], {})
        if fields[2].startswith("from_") and len(fields) == 7 and fields[3:6:2] == ["setup_ns", "hold_ns"]:
            corner[fields[2]] = (float(fields[4]), float(fields[6]))
            continue
        if len(fields) % 2:
            sys.exit(f"FAIL unparsed line in {path}: {line!r}")
        for name, value in zip(fields[2::2], fields[3::2]):
            corner[name] = float(value)
    for corner in CORNERS:
        if "setup_wns_ns" not in figures.get(corner, {}) or "hold_wns_ns" not in figures[corner]:
            sys.exit(f"FAIL {path} has no setup or hold figures at the {corner} corner")
    listing = stage_dir / f"mode_{mode}_violators.txt"
    if not listing.exists():
        sys.exit(f"FAIL no list {listing}")
    violators = set()
    for line in listing.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("setup", "hold"):
            sys.exit(f"FAIL unparsed line in {listing}: {line!r}")
        violators.add((fields[0], fields[1], fields[2]))
    return figures, violators


def mode_table(build):
    """Per-mode figures of each stage; shift-only counts the shift misses that functional mode
    does not also miss at the same corner."""
    rows = []
    for name, stage in MODE_STAGES:
        func, func_misses = read_mode(build / stage, "func")
        shift, shift_misses = read_mode(build / stage, "scan_shift")
        capture, capture_misses = read_mode(build / stage, "scan_capture")
        if "from_scan_en" not in capture["slow"]:
            sys.exit(f"FAIL {build / stage} has no scan_en figures in scan capture")
        shift_only = {miss for miss in shift_misses | capture_misses
                      if (miss[0], miss[1], miss[2]) not in func_misses and miss[1] == "hold"}
        rows.append([
            name,
            " / ".join(f"{func[c]['setup_wns_ns']:+.3f}" for c in CORNERS),
            f"{func['slow']['setup_tns_ns']:.2f}",
            " / ".join(f"{func[c]['hold_wns_ns']:+.3f}" for c in CORNERS),
            " / ".join(f"{shift[c]['hold_wns_ns']:+.3f}" for c in CORNERS),
            f"{len(shift_only)}",
            f"{capture['slow']['from_scan_en'][0]:+.2f} / {capture['fast']['from_scan_en'][1]:+.3f}",
        ])
    heading = ["stage", "functional setup WNS, slow / typ / fast (ns)", "functional setup TNS, slow (ns)",
               "functional hold WNS, slow / typ / fast (ns)", "shift hold WNS, slow / typ / fast (ns)",
               "shift and capture hold misses not in functional mode",
               "scan_en to scan enables at 25 MHz, setup slow / hold fast (ns)"]
    return heading, rows


def print_table(heading, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [heading] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}" if cell else "     -")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="the design's build folder, e.g. build/sanya_bfrx")
    parser.add_argument("--modes", action="store_true",
                        help="the table of each stage in every mode, from make modes")
    args = parser.parse_args()

    if args.modes:
        print_table(*mode_table(args.build))
        return

    rows = []
    previous_cells = None
    for name, relative in STAGES:
        path = args.build / relative
        if not path.exists():
            sys.exit(f"FAIL no report {path}")
        figures = read_report(path)
        cells = figures.get("instances")
        added = ""
        if name in ("ECO", "fix", "mend", "SRAM antennas", "SRAM mend") and cells is not None and previous_cells is not None:
            added = f"{int(cells - previous_cells):+,}"
        hold = f"{figures['hold_wns_ns']:+.3f}"
        if "hold_wns_slow_ns" in figures:
            hold += f" / {figures['hold_wns_slow_ns']:+.3f}"
        rows.append([name, f"{figures['setup_wns_ns']:+.3f} / {figures['setup_tns_ns']:.2f}", hold,
                     f"{int(cells):,}" if cells is not None else "", added])
        if cells is not None:
            previous_cells = cells

    heading = ["stage", "setup WNS / TNS, slow (ns)", "hold WNS, fast / slow (ns)", "cells", "cells added"]
    print_table(heading, rows)


if __name__ == "__main__":
    main()
