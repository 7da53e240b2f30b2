#!/usr/bin/env python3
"""Flat gate netlists for the project's own Icarus runs: clock-to-Q delays, scan chains, broken copies."""

import argparse
import os
import re
import subprocess
import sys
from collections import deque

PDK_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(PDK_REF, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(PDK_REF, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
    os.path.join(PDK_REF, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x16_c2_bm_bist.v"),
    os.path.join(PDK_REF, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
]

# cells that only pass a scan bit on, with their inversion
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_?\w*$")
CONTROL_OUTPUTS = ["fft_ready", "est_ready", "dmp_valid", "mac_rx_ready", "mac_tx_valid", "mac_tx_first"]

TOKEN = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<const>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<punct>[(){}\[\]:;,.=#])"
    r"|(?P<space>\s+)"
    r"|(?P<other>.)",
    re.S,
)


def strip_comments(text):
    """Blank out comments and attributes, keeping every offset."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\)", blank, text, flags=re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(0)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


def const_bits(text):
    width, _, rest = text.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 10:
        bits = bin(int(digits))[2:]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * step
            else:
                bits += bin(int(digit, base))[2:].zfill(step)
    width = int(width) if width else len(bits)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [("$const", bit) for bit in bits]


class Netlist:
    """One flat module: declarations, continuous assigns and cell instances, at bit level."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text)
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.end_offset = None
        self.parse()
        self.parent = {}
        for left, right in self.assigns:
            for bit_left, bit_right in zip(left, right):
                self.union(bit_left, bit_right)

    # statements

    def parse(self):
        tokens = self.tokens
        position = 0
        while position < len(tokens):
            kind, value, start, _ = tokens[position]
            end = position
            while end < len(tokens) and tokens[end][1] != ";" and tokens[end][1] != "endmodule":
                end += 1
            statement = tokens[position:end]
            if value == "endmodule":
                self.end_offset = start
                position += 1
                continue
            if not statement:
                position = end + 1
                continue
            head = statement[0][1]
            if head == "module":
                self.header_end = tokens[end][3]
            elif head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.parse_declaration(statement)
            elif head == "assign":
                self.parse_assign(statement)
            elif statement[0][0] == "name":
                self.parse_instance(statement)
            position = end + 1

    def parse_declaration(self, statement):
        head = statement[0][1]
        index = 1
        bounds = None
        if index < len(statement) and statement[index][1] == "[":
            msb = int(statement[index + 1][1])
            lsb = int(statement[index + 3][1])
            bounds = (msb, lsb)
            index += 5
        for kind, value, _, _ in statement[index:]:
            if kind != "name":
                continue
            if bounds is not None:
                self.ranges[value] = bounds
            if head in ("input", "output", "inout"):
                self.directions[value] = head

    def parse_expression(self, tokens, index):
        """Bits, most significant first, of the expression at tokens[index]; returns (bits, next index)."""
        kind, value, _, _ = tokens[index]
        if value == "{":
            bits = []
            index += 1
            while tokens[index][1] != "}":
                part, index = self.parse_expression(tokens, index)
                bits += part
                if tokens[index][1] == ",":
                    index += 1
            return bits, index + 1
        if kind == "const":
            return const_bits(value), index + 1
        if kind == "number":
            return const_bits("32'd" + value), index + 1
        if kind != "name":
            raise ValueError(f"{self.path}: unexpected '{value}' in an expression")
        index += 1
        if index < len(tokens) and tokens[index][1] == "[":
            first = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ":":
                last = int(tokens[index + 3][1])
                index += 5
            else:
                last = first
                index += 3
            step = -1 if first >= last else 1
            return [(value, bit) for bit in range(first, last + step, step)], index
        if value in self.ranges:
            msb, lsb = self.ranges[value]
            step = -1 if msb >= lsb else 1
            return [(value, bit) for bit in range(msb, lsb + step, step)], index
        return [(value, None)], index

    def parse_assign(self, statement):
        equal = next(i for i, token in enumerate(statement) if token[1] == "=")
        left, _ = self.parse_expression(statement, 1)
        right, _ = self.parse_expression(statement, equal + 1)
        if len(left) != len(right):
            right = ([("$const", "0")] * len(left) + right)[-len(left):]
        self.assigns.append((left, right))

    def parse_instance(self, statement):
        cell = statement[0][1]
        index = 1
        if statement[index][1] == "#":
            depth = 0
            while True:
                index += 1
                if statement[index][1] == "(":
                    depth += 1
                elif statement[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = statement[index][1]
        index += 2
        pins = {}
        spans = {}
        while index < len(statement):
            if statement[index][1] == ".":
                pin = statement[index + 1][1]
                open_index = index + 2
                depth = 0
                close_index = open_index
                while True:
                    if statement[close_index][1] == "(":
                        depth += 1
                    elif statement[close_index][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close_index += 1
                if close_index > open_index + 1:
                    bits, _ = self.parse_expression(statement, open_index + 1)
                    pins[pin] = bits
                spans[pin] = (statement[open_index][3], statement[close_index][2])
                index = close_index + 1
            else:
                index += 1
        self.instances.append({"cell": cell, "name": name, "pins": pins, "spans": spans})

    # connectivity

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent and self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first[0] == "$const":
            first, second = second, first
        self.parent[first] = second

    def port_bit(self, name, index):
        return self.find((name, index) if name in self.ranges else (name, None))

    def build_pin_maps(self, directions):
        """Drivers and loads of every net, from the cells' port directions."""
        self.cell_directions = directions
        self.drivers = {}
        self.loads = {}
        for number, instance in enumerate(self.instances):
            cell_pins = directions.get(instance["cell"])
            if cell_pins is None:
                raise ValueError(f"no model for cell {instance['cell']} ({instance['name']})")
            for pin, bits in instance["pins"].items():
                direction = cell_pins.get(pin, "input")
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    entry = (number, pin, len(bits) - 1 - offset)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)

    def pin_net(self, instance, pin):
        bits = instance["pins"].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.find(bits[0])

    # edits: each replaces the text inside one pin's parentheses

    def write_edited(self, path, edits, declarations=(), extra_lines=(), header=""):
        pieces = []
        cursor = 0
        end = self.end_offset
        if declarations:
            edits = edits + [(self.header_end, self.header_end, "\n" + "\n".join(declarations))]
        for start, stop, replacement in sorted(edits):
            pieces.append(self.text[cursor:start])
            pieces.append(replacement)
            cursor = stop
        pieces.append(self.text[cursor:end])
        pieces.extend(line + "\n" for line in extra_lines)
        pieces.append(self.text[end:])
        with open(path, "w") as handle:
            handle.write(header + "".join(pieces))


def read_cell_directions(paths):
    directions = {}
    for path in paths:
        module = None
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\b(endmodule)\b()|\b(module|input|output|inout)\b([^;]*)", text):
            keyword = match.group(1) or match.group(3)
            rest = match.group(4) or ""
            if keyword == "module":
                module = re.match(r"\s*(\w+)", rest).group(1)
                directions[module] = {}
            elif keyword == "endmodule":
                module = None
            elif module is not None:
                rest = re.sub(r"\[[^\]]*\]", " ", rest)
                rest = re.sub(r"\b(wire|reg|logic)\b", " ", rest)
                for pin in re.findall(r"[A-Za-z_]\w*", rest):
                    directions[module][pin] = keyword
    return directions


def is_sequential(cell):
    return re.match(r"^sg13g2_(s?df\w+|dl[hl]\w*)$", cell) is not None


def load_netlist(path):
    netlist = Netlist(path)
    netlist.build_pin_maps(read_cell_directions(CELL_MODELS))
    return netlist


# clock-to-Q delay

def add_clock_to_q(netlist, out_path, delay):
    """Every flop and latch output through a small delay, so no flop behind a clock gate or
    buffer samples data that changed in the same time step."""
    edits = []
    wires = []
    lines = []
    count = 0
    for instance in netlist.instances:
        if not is_sequential(instance["cell"]):
            continue
        for pin in ("Q", "Q_N"):
            if pin not in instance["pins"]:
                continue
            start, stop = instance["spans"][pin]
            original = netlist.text[start:stop].strip()
            wire = f"clock_to_q_{count}"
            count += 1
            edits.append((start, stop, wire))
            wires.append(f"  wire {wire};")
            lines.append(f"  assign #{delay} {original} = {wire};")
    netlist.write_edited(out_path, edits, wires, lines, header="`timescale 1ns/1ps\n")
    return count


# scan chains

def pass_through(netlist, net):
    """Nets reached from net through buffers and inverters, with their inversion."""
    reached = [(net, 0)]
    queue = deque(reached)
    seen = {net}
    while queue:
        current, inversion = queue.popleft()
        for number, pin, _ in netlist.loads.get(current, []):
            instance = netlist.instances[number]
            if not PASS_CELLS.match(instance["cell"]):
                continue
            output_pin = "Y" if "inv" in instance["cell"] else "X"
            output = netlist.pin_net(instance, output_pin)
            if output is None or output in seen:
                continue
            seen.add(output)
            item = (output, inversion ^ ("inv" in instance["cell"]))
            reached.append(item)
            queue.append(item)
    return reached


def source_through_buffers(netlist, net):
    """The net behind a chain of buffers, with the inversions on the way."""
    inversion = 0
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance = netlist.instances[drivers[0][0]]
        if not PASS_CELLS.match(instance["cell"]):
            break
        inversion ^= "inv" in instance["cell"]
        net = netlist.pin_net(instance, "A")
    return net, inversion


def trace_chains(netlist, chain_count):
    scan_en = netlist.port_bit("scan_en", None)
    chains = []
    problems = []
    for chain in range(chain_count):
        net = netlist.port_bit("scan_in", chain)
        scan_out = netlist.port_bit("scan_out", chain)
        flops = []
        inversion = 0
        seen = set()
        while True:
            steps = []
            for reached, reached_inversion in pass_through(netlist, net):
                if reached == scan_out:
                    steps.append(("out", None, reached_inversion))
                for number, pin, _ in netlist.loads.get(reached, []):
                    if pin == "SCD":
                        steps.append(("flop", number, reached_inversion))
            if not steps:
                problems.append(f"chain {chain} ends after {len(flops)} registers: "
                                f"{flops[-1] if flops else 'scan_in'} reaches neither a scan input nor scan_out[{chain}]")
                break
            if len(steps) > 1:
                names = [netlist.instances[n]["name"] if kind == "flop" else f"scan_out[{chain}]"
                         for kind, n, _ in steps]
                problems.append(f"chain {chain} forks after {len(flops)} registers into {', '.join(names)}")
                break
            kind, number, step_inversion = steps[0]
            inversion ^= step_inversion
            if kind == "out":
                chains.append({"chain": chain, "length": len(flops), "invert": inversion,
                               "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                               "flops": flops})
                break
            instance = netlist.instances[number]
            if number in seen:
                problems.append(f"chain {chain} loops back to {instance['name']}")
                break
            seen.add(number)
            flops.append(instance["name"])
            enable, enable_inversion = source_through_buffers(netlist, netlist.pin_net(instance, "SCE"))
            if enable != scan_en or enable_inversion:
                problems.append(f"chain {chain}: {instance['name']} has SCE not driven by scan_en")
            net = netlist.pin_net(instance, "Q")
            if net is None:
                net = netlist.pin_net(instance, "Q_N")
                inversion ^= 1
            if net is None:
                problems.append(f"chain {chain}: {instance['name']} has no output connected")
                break
    return chains, problems


def clock_root(netlist, net):
    """The port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        if net[1] is None and netlist.directions.get(net[0]) == "input":
            return net[0]
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance = netlist.instances[drivers[0][0]]
        if PASS_CELLS.match(instance["cell"]):
            net = netlist.pin_net(instance, "A")
        elif re.match(r"^sg13g2_s?lgcp_", instance["cell"]):
            net = netlist.pin_net(instance, "CLK")
        else:
            return None
    return None


def scan_flops(netlist):
    return [instance["name"] for instance in netlist.instances if "SCD" in instance["pins"]]


# broken copies for the self-tests

def tie_pin(netlist, out_path, instance_name, pin, constant):
    instance = next(item for item in netlist.instances if item["name"] == instance_name)
    start, stop = instance["spans"][pin]
    netlist.write_edited(out_path, [(start, stop, constant)])


def combinational_fanin(netlist, net, limit=20000):
    """Flops in the fan-in cone of net, nearest first, stopping at every register."""
    flops = []
    seen = {net}
    queue = deque([net])
    while queue and len(seen) < limit:
        current = queue.popleft()
        for number, pin, _ in netlist.drivers.get(current, []):
            instance = netlist.instances[number]
            if is_sequential(instance["cell"]):
                if number not in flops:
                    flops.append(number)
                continue
            if instance["cell"].startswith("RM_"):
                continue
            for input_pin, bits in instance["pins"].items():
                if netlist.cell_directions[instance["cell"]].get(input_pin) == "output":
                    continue
                for bit in bits:
                    source = netlist.find(bit)
                    if source not in seen and source[0] != "$const":
                        seen.add(source)
                        queue.append(source)
    return flops


def holds_itself(netlist, number):
    """Whether the flop's own output reaches its D input without passing another register."""
    instance = netlist.instances[number]
    target = netlist.pin_net(instance, "D")
    return target is not None and number in combinational_fanin(netlist, target)


def pick_control_flop(netlist):
    """A flop with a real reset behind a control output that feeds back on itself, so an
    unknown start can survive the reset."""
    for port in CONTROL_OUTPUTS:
        for number in combinational_fanin(netlist, netlist.port_bit(port, None)):
            instance = netlist.instances[number]
            reset = netlist.pin_net(instance, "RESET_B")
            if reset is None or reset[0] == "$const":
                continue
            drivers = netlist.drivers.get(reset, [])
            if drivers and netlist.instances[drivers[0][0]]["cell"].startswith("sg13g2_tie"):
                continue
            if holds_itself(netlist, number):
                return port, instance["name"]
    return None, None


# netlist of a placed database, written by OpenROAD

FLOW_BUILD = os.path.join("build", "sanya_bfrx")
PLACED_STAGES = ["place", "detail_place", "global_place"]


def latest_database():
    """The latest placed database, since chains are stitched in global placement."""
    for stage in PLACED_STAGES:
        path = os.path.join(FLOW_BUILD, stage, stage + ".odb")
        if os.path.isfile(path):
            return path
    return None


def export_netlist(database, out_path):
    script = out_path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {out_path}\n")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out_path):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    delay = commands.add_parser("clock-to-q")
    delay.add_argument("netlist")
    delay.add_argument("output")
    delay.add_argument("--delay", default="0.1")
    chains = commands.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("--count", type=int, default=8)
    chains.add_argument("--plusargs")
    chains.add_argument("--clocks", help="clock port of each chain, comma-separated")
    cut_chain = commands.add_parser("cut-chain")
    cut_chain.add_argument("netlist")
    cut_chain.add_argument("output")
    cut_chain.add_argument("--chain", type=int, default=0)
    cut_reset = commands.add_parser("cut-reset")
    cut_reset.add_argument("netlist")
    cut_reset.add_argument("output")
    export = commands.add_parser("export")
    export.add_argument("output")
    export.add_argument("--database")
    arguments = parser.parse_args()

    if arguments.command == "export":
        database = arguments.database or latest_database()
        if database is None:
            print(f"FAIL no placed database under {FLOW_BUILD}")
            return 1
        print(f"netlist of {database}")
        return 0 if export_netlist(database, arguments.output) else 1

    if arguments.command == "clock-to-q":
        netlist = Netlist(arguments.netlist)
        count = add_clock_to_q(netlist, arguments.output, arguments.delay)
        print(f"{count} register outputs delayed by {arguments.delay} ns in {arguments.output}")
        return 0

    netlist = load_netlist(arguments.netlist)

    if arguments.command == "chains":
        traced, problems = trace_chains(netlist, arguments.count)
        on_chains = {name for chain in traced for name in chain["flops"]}
        off_chains = [name for name in scan_flops(netlist) if name not in on_chains]
        for chain in traced:
            print(f"chain {chain['chain']} length {chain['length']} invert {chain['invert']} "
                  f"first {chain['first']} last {chain['last']}")
        print(f"scan registers {len(scan_flops(netlist))}, on chains {len(on_chains)}")
        if arguments.clocks:
            by_name = {instance["name"]: instance for instance in netlist.instances}
            expected = arguments.clocks.split(",")
            for chain in traced:
                roots = {}
                for name in chain["flops"]:
                    root = clock_root(netlist, netlist.pin_net(by_name[name], "CLK"))
                    roots.setdefault(root, []).append(name)
                for root, names in sorted(roots.items(), key=lambda item: str(item[0])):
                    if root != expected[chain["chain"]]:
                        problems.append(f"chain {chain['chain']} should run on {expected[chain['chain']]}, "
                                        f"but {len(names)} registers are clocked from {root or 'no port'}, "
                                        f"first {names[0]}")
        for name in off_chains[:20]:
            problems.append(f"scan register {name} is on no chain")
        if len(off_chains) > 20:
            problems.append(f"and {len(off_chains) - 20} more scan registers on no chain")
        plain = [i["name"] for i in netlist.instances if is_sequential(i["cell"]) and "SCD" not in i["pins"]]
        if plain:
            problems.append(f"{len(plain)} registers without scan, first {plain[0]}")
        for problem in problems:
            print(f"FAIL {problem}")
        if arguments.plusargs and not problems:
            with open(arguments.plusargs, "w") as handle:
                for chain in traced:
                    handle.write(f"+length{chain['chain']}={chain['length']}\n")
                    handle.write(f"+invert{chain['chain']}={chain['invert']}\n")
        return 1 if problems or len(traced) != arguments.count else 0

    if arguments.command == "cut-chain":
        traced, problems = trace_chains(netlist, arguments.chain + 1)
        chain = next(item for item in traced if item["chain"] == arguments.chain)
        victim = chain["flops"][len(chain["flops"]) // 2]
        tie_pin(netlist, arguments.output, victim, "SCD", "1'b0")
        print(f"chain {arguments.chain}: SCD of {victim} (register {len(chain['flops']) // 2 + 1} "
              f"of {chain['length']}) tied to 0 in {arguments.output}")
        return 0

    if arguments.command == "cut-reset":
        port, victim = pick_control_flop(netlist)
        if victim is None:
            print("FAIL no control register with a reset found")
            return 1
        tie_pin(netlist, arguments.output, victim, "RESET_B", "1'b1")
        print(f"RESET_B of {victim}, behind {port}, tied high in {arguments.output}")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
