#!/usr/bin/env python3
"""Total capacitance and resistance of each net in two SPEF files of one netlist, for the nets
that change most between them."""
import argparse


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    cap_unit = res_unit = 1.0
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * cap_unit, 0.0]
                section = "net"
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
            elif section == "res" and len(words) == 4:
                nets[net][1] += float(words[3]) * res_unit
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="SPEF of the earlier estimate")
    parser.add_argument("after", help="SPEF of the later estimate")
    parser.add_argument("--nets", nargs="*", default=[], help="nets to list in any case")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    before = read_spef(args.before)
    after = read_spef(args.after)
    common = [n for n in before if n in after]
    total_before = sum(before[n][0] for n in common)
    total_after = sum(after[n][0] for n in common)
    print(f"{len(common)} nets, total capacitance {total_before / 1e3:.2f} pF before, {total_after / 1e3:.2f} pF after")
    ratios = sorted(after[n][0] / before[n][0] for n in common if before[n][0] > 0)
    print(f"capacitance after over before, per net: min {ratios[0]:.4f} median {ratios[len(ratios) // 2]:.4f} "
          f"max {ratios[-1]:.4f}")
    print(f"{'net':60} {'C_before_fF':>11} {'C_after_fF':>10} {'R_before':>9} {'R_after':>9}")
    chosen = list(args.nets)
    chosen += sorted(common, key=lambda n: after[n][0] - before[n][0], reverse=True)[:args.top]
    for net in chosen:
        if net not in before or net not in after:
            print(f"{net:60} not in both files")
            continue
        print(f"{net:60} {before[net][0]:11.1f} {after[net][0]:10.1f} {before[net][1]:9.0f} {after[net][1]:9.0f}")


if __name__ == "__main__":
    main()
