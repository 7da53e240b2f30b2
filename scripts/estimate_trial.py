#!/usr/bin/env python3
"""Loss of the worst setup and hold paths from global routes to extracted detailed routes, split
into launch clock, capture clock, data cells and data wire, from scripts/estimate_trial.tcl."""
import argparse
import re
import sys

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((.*)\)\s*$")
NOTE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(\S.*)$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
CLOCK_GROUPS = ("clk_core", "clk_mac")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse(path):
    """Every complete path of a full_clock_expanded report with input pins and nets."""
    blocks = []
    block = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            block = {"lines": []}
            blocks.append(block)
        if block is not None:
            block["lines"].append(line.rstrip("\n"))
    return [p for p in (figures(b["lines"]) for b in blocks) if p is not None]


def figures(lines):
    group = next((l.split(":", 1)[1].strip() for l in lines if l.startswith("Path Group:")), None)
    kind = next((l.split(":", 1)[1].strip() for l in lines if l.startswith("Path Type:")), None)
    slack = next((float(m.group(1)) for m in map(SLACK.match, lines) if m), None)
    startpoint = lines[0].split()[1]
    if slack is None or group not in CLOCK_GROUPS:
        return None
    rows = []
    for line in lines:
        match = ROW.match(line)
        if match:
            rows.append({"incr": float(match.group(1)), "time": float(match.group(2)), "pin": match.group(4),
                         "cell": match.group(5), "net": None})
            continue
        match = NET.match(line)
        if match and rows:
            rows[-1]["net"] = match.group(1)
            continue
        match = TOTAL.match(line)
        if match:
            rows.append({"incr": 0.0, "time": float(match.group(1)), "pin": None, "note": match.group(2), "net": None})
            continue
        match = NOTE.match(line)
        if match:
            rows.append({"incr": float(match.group(1)), "time": float(match.group(2)), "pin": None,
                         "note": match.group(3).strip(), "net": None})
    notes = [i for i, r in enumerate(rows) if r["pin"] is None]
    edges = [i for i in notes if rows[i]["note"].startswith("clock ") and rows[i]["note"].endswith("edge)")]
    arrival = next(i for i in notes if rows[i]["note"] == "data arrival time")
    launch_edge, capture_edge = edges[0], edges[1]

    # launch clock: up to the startpoint's clock pin, or to the input delay of a port
    external = next((i for i in notes if launch_edge < i < arrival and rows[i]["note"].startswith("input external")),
                    None)
    if external is not None:
        launch_end = external - 1
        start = next(r["pin"] for r in rows[external:arrival] if r["pin"] is not None)
    else:
        launch_end = next(i for i in range(launch_edge + 1, arrival)
                          if rows[i]["pin"] is not None and instance(rows[i]["pin"]) == startpoint)
        start = rows[launch_end]["pin"]
    launch = rows[launch_end]["time"] - rows[launch_edge]["time"]

    # data: a row on the pin of the cell before it is a cell arc, any other row a wire
    cells = wire = 0.0
    previous = rows[launch_end]["pin"] if external is None else None
    data_nets = []
    for i in range(launch_end + 1, arrival):
        row = rows[i]
        if row["pin"] is None:
            cells += row["incr"]
            continue
        if previous is not None and instance(row["pin"]) is not None and instance(row["pin"]) == instance(previous):
            cells += row["incr"]
        else:
            wire += row["incr"]
        if row["net"]:
            data_nets.append(row["net"])
        previous = row["pin"]
    end = rows[arrival - 1]["pin"]

    capture_end = capture_edge
    uncertainty = crpr = check = 0.0
    for i in range(capture_edge + 1, len(rows)):
        row = rows[i]
        note = row.get("note", "")
        if row["pin"] is None and note == "data required time":
            break
        if note.startswith("clock uncertainty"):
            uncertainty = row["incr"]
        elif note.startswith("clock reconvergence pessimism"):
            crpr = row["incr"]
        elif note.startswith("library ") or note.startswith("output external delay"):
            check = row["incr"]
        elif row["pin"] is not None or note.startswith("clock network delay"):
            capture_end = i
    capture = rows[capture_end]["time"] - rows[capture_edge]["time"]
    clock_nets = [r["net"] for r in rows[launch_edge:launch_end + 1] + rows[capture_edge:capture_end + 1] if r["net"]]
    return {"group": group, "type": kind, "start": start, "end": end, "slack": slack, "launch": launch,
            "cells": cells, "wire": wire, "capture": capture, "crpr": crpr, "uncertainty": uncertainty,
            "check": check, "data_nets": data_nets, "clock_nets": clock_nets}


def worst(paths, count):
    return sorted(paths, key=lambda p: p["slack"])[:count]


def loss(estimate, routed, sign):
    """Positive figures are lost slack from the estimate to the extraction."""
    parts = {"launch": sign * (routed["launch"] - estimate["launch"]),
             "capture": sign * ((estimate["capture"] + estimate["crpr"]) - (routed["capture"] + routed["crpr"])),
             "cells": sign * (routed["cells"] - estimate["cells"] + estimate["check"] - routed["check"]),
             "wire": sign * (routed["wire"] - estimate["wire"])}
    parts["slack"] = estimate["slack"] - routed["slack"]
    rest = parts["slack"] - parts["launch"] - parts["capture"] - parts["cells"] - parts["wire"]
    if abs(rest) > 0.002:
        sys.exit(f"path {routed['start']} -> {routed['end']}: parts miss the slack change by {rest:.4f} ns")
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="report of every endpoint on the extracted routes")
    parser.add_argument("--kind", choices=("setup", "hold"), required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--pairs", help="write the worst paths' startpoints and endpoints")
    parser.add_argument("--nets", help="write the worst paths' nets, data and clock")
    parser.add_argument("--estimate", nargs="*", default=[], help="NAME=REPORT of the same pairs on global routes")
    parser.add_argument("--table", help="write one line per path and estimate")
    args = parser.parse_args()

    routed = worst(parse(args.routed), args.count)
    if len(routed) < args.count:
        sys.exit(f"only {len(routed)} paths in {args.routed}")
    print(f"{args.kind}: {len(routed)} paths, slack {routed[0]['slack']:.3f} to {routed[-1]['slack']:.3f} ns")
    if args.pairs:
        with open(args.pairs, "w") as out:
            for p in routed:
                out.write(f"{{{p['start']}}} {{{p['end']}}}\n")
    if args.nets:
        with open(args.nets, "w") as out:
            out.write("net,kind\n")
            seen = {}
            for p in routed:
                for net in p["clock_nets"]:
                    seen.setdefault(net, "clock")
                for net in p["data_nets"]:
                    seen.setdefault(net, "data")
            for net, kind in seen.items():
                out.write(f"{net},{kind}\n")
    sign = 1 if args.kind == "setup" else -1
    lines = []
    print(f"{'estimate':10} {'paths':>5} {'mean_loss':>9} {'worst':>7} {'launch':>7} {'capture':>7} {'cells':>7} "
          f"{'wire':>7} {'slack_gr':>8} {'slack_dr':>8}")
    for item in args.estimate:
        name, report = item.split("=", 1)
        pairs = {(p["start"], p["end"]): p for p in parse(report)}
        parts = []
        for p in routed:
            q = pairs.get((p["start"], p["end"]))
            if q is None:
                sys.exit(f"{name}: no path {p['start']} -> {p['end']}")
            part = loss(q, p, sign)
            parts.append(part)
            lines.append(f"{name},{args.kind},{p['start']},{p['end']},{q['slack']:.4f},{p['slack']:.4f},"
                         f"{part['launch']:.4f},{part['capture']:.4f},{part['cells']:.4f},{part['wire']:.4f}")
        mean = {k: sum(x[k] for x in parts) / len(parts) for k in parts[0]}
        slack_gr = sum(pairs[(p["start"], p["end"])]["slack"] for p in routed) / len(routed)
        slack_dr = sum(p["slack"] for p in routed) / len(routed)
        print(f"{name:10} {len(parts):5d} {mean['slack']:9.3f} {max(x['slack'] for x in parts):7.3f} "
              f"{mean['launch']:7.3f} {mean['capture']:7.3f} {mean['cells']:7.3f} {mean['wire']:7.3f} "
              f"{slack_gr:8.3f} {slack_dr:8.3f}")
    if args.table:
        with open(args.table, "w") as out:
            out.write(f"# Generated by scripts/estimate_trial.py from {args.routed}\n")
            out.write("estimate,kind,start,end,slack_global_route,slack_extracted,loss_launch,loss_capture,"
                      "loss_cells,loss_wire\n")
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
