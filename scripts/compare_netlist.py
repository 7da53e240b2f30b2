#!/usr/bin/env python3
"""Compares revision A1's final netlist with A0's outside the nets that the A1 ECO changed.

    scripts/compare_netlist.py A0.v A1.v ECO_REPORT
    scripts/compare_netlist.py --moved-pin A1.v ECO_REPORT COPY.v

Every cell of A0 must stand in A1 with the same master, and every pin must keep its net
unless the ECO's report lists the new net as changed. A pin that left A0's net for a listed
net must come from a listed net too, from no net, or from a net that only spare cells used.
--moved-pin writes a copy of A1 in which one engine register's D input is on another
register's D net, which the comparison must fail.
"""
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    read = 0
    for master, name, pins in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        found = PIN.findall(pins)
        read += len(found)
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in found if net.strip()})
    if not cells:
        raise SystemExit(f"NETLIST FAIL: no cells read from {path}")

    # every pin of the file must have been read
    written = len(re.findall(r"(?:^|[\s(,])\.\w+\s*\(", body, re.M))
    if read != written:
        raise SystemExit(f"NETLIST FAIL: {written} pins in {path}, {read} read")
    return cells


def read_changed_nets(path):
    changed = set()
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "wire" and words[1] != "total":
            changed.add(words[1].replace("\\[", "[").replace("\\]", "]"))
    if not changed:
        raise SystemExit(f"NETLIST FAIL: no changed nets listed in {path}")
    return changed


def compare(a0, a1, changed):
    errors = []
    spare_only = {}
    for name, (master, connections) in a0.items():
        for net in connections.values():
            spare_only[net] = spare_only.get(net, True) and name.startswith("spare_")

    for name, (master, connections) in a0.items():
        if name not in a1:
            errors.append(f"cell {name} ({master}) is missing from A1")
            continue
        master1, connections1 = a1[name]
        if master1 != master:
            errors.append(f"cell {name} is {master1} in A1, {master} in A0")
        for pin in sorted(set(connections) | set(connections1)):
            before = connections.get(pin)
            after = connections1.get(pin)
            if before == after:
                continue
            if after is not None and after in changed and (
                    before is None or before in changed or spare_only.get(before, False)):
                continue
            errors.append(f"pin {name}/{pin} moved from {before} to {after}, outside the changed nets")
    for name in a1:
        if name not in a0:
            errors.append(f"cell {name} ({a1[name][0]}) is new in A1")
    return errors


def write_moved_pin(source, changed, target):
    cells = read_netlist(source)
    registers = sorted(name for name, (master, pins) in cells.items()
                       if ".u_engine." in name and "D" in pins and pins["D"] not in changed)
    if len(registers) < 2:
        raise SystemExit("NETLIST FAIL: no engine registers to change")
    victim, donor = registers[0], registers[-1]
    old_net, new_net = cells[victim][1]["D"], cells[donor][1]["D"]
    text = open(source).read()
    escaped = "\\" + victim + " "
    start = text.index(escaped if escaped in text else victim)
    end = text.index(");", start)
    instance = text[start:end]
    pin = re.search(r"\.D\(\s*\\?" + re.escape(old_net) + r"\s*\)", instance)
    if not pin:
        raise SystemExit(f"NETLIST FAIL: pin D of {victim} not found")
    replacement = f".D(\\{new_net} )" if not re.fullmatch(r"[A-Za-z_][\w$]*", new_net) else f".D({new_net})"
    instance = instance[:pin.start()] + replacement + instance[pin.end():]
    open(target, "w").write(text[:start] + instance + text[end:])
    print(f"copy {target}: {victim}/D moved from {old_net} to {new_net}")


def main():
    if sys.argv[1:2] == ["--moved-pin"] and len(sys.argv) == 5:
        write_moved_pin(sys.argv[2], read_changed_nets(sys.argv[3]), sys.argv[4])
        return
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    a0 = read_netlist(sys.argv[1])
    a1 = read_netlist(sys.argv[2])
    changed = read_changed_nets(sys.argv[3])

    errors = compare(a0, a1, changed)
    touched = sorted({name for name, (master, pins) in a1.items() if set(pins.values()) & changed})
    pins = sum(len(connections) for master, connections in a0.values())
    for error in errors[:20]:
        print(error)
    if errors:
        raise SystemExit(f"NETLIST FAIL: {len(errors)} differences outside the {len(changed)} changed nets")
    print(f"NETLIST PASS: {len(a0)} cells and {pins} pin connections of A0 compared, every difference "
          f"is on the {len(changed)} nets that the ECO lists ({len(touched)} cells touch them)")


if __name__ == "__main__":
    main()
