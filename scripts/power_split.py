#!/usr/bin/env python3
"""Workload power by kind and by unit, from sign-off's instance table and the final netlist."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict, deque

KINDS = ["clock buffers", "clock gates", "registers", "logic", "SRAMs"]


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(paths):
    """Cell name -> (set of output pins, sequential, clock gate)."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells[cell] = [set(), False, False]
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r'\s*direction\s*:\s*"?output', line) and pin:
                    cells[cell][0].add(pin)
                if re.match(r'\s*(ff|latch|ff_bank|latch_bank)\s*\(', line):
                    cells[cell][1] = True
                if re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    cells[cell][2] = True
    return cells


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for part in re.findall(r"\\\S+|[^,\s]+", expression):
        part = identifier(part)
        if part and not re.match(r"^\d+'[bhd]", part):
            nets.append(part)
    return nets


def read_netlist(path, cells):
    """Instance -> (master, {pin: [nets]}); net -> driver instance."""
    instances = {}
    text = open(path).read()
    module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(0)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              body, re.M):
        for name in names.split(","):
            name = identifier(name)
            if width:
                high, low = sorted(int(bound) for bound in re.findall(r"\d+", width))[::-1]
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = split_nets(expression)
        instances[identifier(name)] = (master, pins)
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in cells:
            fail(f"netlist instance {name} of {master}, which no Liberty file defines")
        outputs = cells[master][0]
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs or re.sub(r"\[\d+\]$", "", pin) in outputs:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    return instances, driver, loads, ports


def unit_of(name):
    """The unit that a named instance belongs to, or None for a tool-made name."""
    if name.startswith("spare_"):
        return "spares"
    head = re.split(r"\.", name, 1)
    if name.startswith("u_"):
        if head[0] == "u_jacobi_array" and len(head) > 1:
            match = re.match(r"g_engine\[(\d+)\]", head[1])
            if match:
                return f"u_jacobi_array.engine{match.group(1)}"
        return head[0]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    total_of = parser.add_mutually_exclusive_group(required=True)
    total_of.add_argument("--report", help="sign-off's report.json, for power_mw")
    total_of.add_argument("--total-mw", type=float, help="the total of an estimate made outside sign-off")
    parser.add_argument("--netlist", required=True, help="final netlist of the same database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk_core", "clk_mac"])
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, driver, loads, ports = read_netlist(args.netlist, cells)

    # clock network: from the clock ports through buffers, inverters, delay cells and gates
    clock_cells = set()
    clock_children = defaultdict(list)
    queue = deque((port, None) for port in args.clock)
    seen = set()
    for port in args.clock:
        if port not in loads:
            fail(f"clock port {port} drives nothing in the netlist")
    while queue:
        net, parent = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            outputs, sequential, gate = cells[master]
            if parent is not None:
                clock_children[parent].append(name)
            if sequential or master.startswith("RM_"):
                continue
            if gate and pin != "CLK":
                continue
            if not gate and len([p for p in pins if p not in outputs]) != 1:
                continue
            clock_cells.add(name)
            for out in outputs:
                for next_net in pins.get(out, []):
                    queue.append((next_net, name))

    def kind(name, master):
        outputs, sequential, gate = cells[master]
        if master.startswith("RM_"):
            return "SRAMs"
        if gate:
            return "clock gates"
        if sequential:
            return "registers"
        if name in clock_cells:
            return "clock buffers"
        return "logic"

    # units: named instances by name; a clock cell by the most of the registers below it; any
    # other cell by the nearest named instance that it feeds, else by the nearest that feeds it
    unit = {}
    for name in instances:
        named = unit_of(name)
        if named:
            unit[name] = named

    def below(name, memo={}):
        if name in memo:
            return memo[name]
        count = Counter()
        for child in clock_children.get(name, []):
            if child in clock_cells:
                count.update(below(child))
            elif child in unit:
                count[unit[child]] += 1
        memo[name] = count
        return count

    sys.setrecursionlimit(100000)
    for name in clock_cells:
        if name not in unit:
            count = below(name)
            if count:
                unit[name] = count.most_common(1)[0][0]

    input_nets = defaultdict(list)
    for name, (master, pins) in instances.items():
        outputs = cells[master][0]
        for pin, nets in pins.items():
            if pin not in outputs:
                input_nets[name].extend(nets)
    queue = deque(name for name in instances if name in unit)
    while queue:
        name = queue.popleft()
        for net in input_nets[name]:
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)
    for name, direction in ports.items():
        if direction == "output":
            source = driver.get(name)
            if source and source not in unit:
                unit[source] = "top ports"
                queue.append(source)
    while queue:
        name = queue.popleft()
        for net in input_nets[name]:
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)
    output_nets = defaultdict(list)
    for name, (master, pins) in instances.items():
        outputs = cells[master][0]
        for pin, nets in pins.items():
            if pin in outputs:
                output_nets[name].extend(nets)
    for name, direction in ports.items():
        if direction == "input":
            for load, _pin in loads.get(name, []):
                if load not in unit:
                    unit[load] = "top ports"
    queue = deque(name for name in instances if name in unit)
    while queue:
        name = queue.popleft()
        for net in output_nets[name]:
            for load, _pin in loads.get(net, []):
                if load not in unit:
                    unit[load] = unit[name]
                    queue.append(load)

    # instance table
    by_kind = Counter()
    by_unit = defaultdict(Counter)
    rows = 0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.instances}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.instances}:{number}: {len(fields)} fields")
            name, master = fields[0], fields[1]
            try:
                total = float(fields[5])
            except ValueError:
                fail(f"{args.instances}:{number}: total '{fields[5]}' is not a number")
            if master not in cells:
                fail(f"{args.instances}:{number}: cell {master} of {name} is in no Liberty file")
            if name not in instances:
                fail(f"{args.instances}:{number}: instance {name} is not in the netlist")
            if instances[name][0] != master:
                fail(f"{args.instances}:{number}: {name} is {master} here and {instances[name][0]} in the netlist")
            which = kind(name, master)
            place = unit.get(name)
            if place is None:
                if total > 0:
                    fail(f"{args.instances}:{number}: {name} ({master}, {total:.3g} W) belongs to no unit")
                place = "unconnected"
            by_kind[which] += total * 1e3
            by_unit[place][which] += total * 1e3
            rows += 1

    if args.report:
        expected = json.load(open(args.report)).get("figures", {}).get("power_mw")
        if expected is None:
            fail(f"{args.report}: no power_mw figure")
        source = "sign-off power_mw"
    else:
        expected = args.total_mw
        source = "estimate total"
    total = sum(by_kind.values())
    if abs(total - expected) > args.tolerance_mw:
        fail(f"kinds add up to {total:.3f} mW, {source} is {expected:.3f} mW")

    print(f"{rows} instances, {total:.2f} mW ({source} {expected:.2f} mW)")
    print()
    print(f"{'kind':<16} {'mW':>8} {'share':>7}")
    for which in KINDS:
        print(f"{which:<16} {by_kind[which]:8.2f} {100 * by_kind[which] / total:6.1f}%")
    print()
    print(f"{'unit':<32} " + " ".join(f"{which:>13}" for which in KINDS) + f" {'total':>8}")
    for place in sorted(by_unit, key=lambda p: -sum(by_unit[p].values())):
        row = by_unit[place]
        print(f"{place:<32} " + " ".join(f"{row[which]:13.2f}" for which in KINDS)
              + f" {sum(row.values()):8.2f}")


if __name__ == "__main__":
    main()
