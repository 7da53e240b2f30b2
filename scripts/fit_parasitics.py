#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of the global-route estimate, fitted to the extracted
detailed routes of one run, with via, pin and coupling terms."""
import argparse
import gzip
import math
import sys
from collections import defaultdict

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
FACTORS = {"slow": 1.12, "typ": 1.00, "fast": 0.88}
WINDOW = 2


def plain(name):
    return name.replace("\\", "")


def read_segments(path, dbu):
    """Global-route length per layer and the wire segments of each net."""
    nets = {}
    net = None
    with open(path) as segments:
        for line in segments:
            words = line.split()
            if not words or words[0] == "(":
                continue
            if words[0] == ")":
                net = None
                continue
            if len(words) == 1:
                net = {"length": dict.fromkeys(LAYERS, 0.0), "samples": []}
                nets[plain(words[0])] = net
                continue
            x1, y1, layer1, x2, y2, layer2 = int(words[0]), int(words[1]), words[2], int(words[3]), int(words[4]), words[5]
            if layer1 != layer2:
                continue
            length = (abs(x2 - x1) + abs(y2 - y1)) / dbu
            net["length"][layer1] += length
            net["samples"].append((x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu, layer1, length))
    return nets


def read_spef(path):
    """Total, coupling and resistance of every net, in fF and ohm, as written (scaled)."""
    names = {}
    nets = {}
    section = None
    net = None
    cap_unit = res_unit = 1.0
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as spef:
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
                names[key] = plain(words[1])
            elif key == "*D_NET":
                net = [float(words[2]) * cap_unit, 0.0, 0.0]
                nets[names.get(words[1], plain(words[1]))] = net
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = None
            elif section == "*CAP" and len(words) == 4:
                net[1] += float(words[3]) * cap_unit
            elif section == "*RES" and len(words) == 4:
                net[2] += float(words[3]) * res_unit
    return nets


def density_grids(cells_path, segments, bin_size):
    """Placement density and track use per layer in bins of one gcell, averaged over a window."""
    cells = numpy.loadtxt(cells_path, delimiter=",", skiprows=1, ndmin=2)
    width = int(max(cells[:, 2].max(), max(max(s[0], s[2]) for n in segments.values() for s in n["samples"])) / bin_size) + 2
    height = int(max(cells[:, 3].max(), max(max(s[1], s[3]) for n in segments.values() for s in n["samples"])) / bin_size) + 2
    area = numpy.zeros((width, height))
    ix = ((cells[:, 0] + cells[:, 2]) / 2 / bin_size).astype(int)
    iy = ((cells[:, 1] + cells[:, 3]) / 2 / bin_size).astype(int)
    numpy.add.at(area, (ix, iy), (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1]))
    use = {layer: numpy.zeros((width, height)) for layer in LAYERS}
    for net in segments.values():
        for x, y, layer, length in walk(net["samples"], bin_size):
            use[layer][x, y] += length * PITCH[layer]
    placement = smooth(area) / smooth(numpy.ones_like(area)) / bin_size ** 2
    tracks = {layer: smooth(use[layer]) / smooth(numpy.ones_like(area)) / bin_size ** 2 for layer in LAYERS}
    return placement, tracks


def smooth(grid):
    padded = numpy.pad(grid, WINDOW)
    total = numpy.zeros_like(grid)
    for dx in range(2 * WINDOW + 1):
        for dy in range(2 * WINDOW + 1):
            total += padded[dx:dx + grid.shape[0], dy:dy + grid.shape[1]]
    return total


def walk(samples, bin_size):
    """Each segment cut into pieces of at most one gcell, with the bin of each piece."""
    for x1, y1, x2, y2, layer, length in samples:
        pieces = max(1, int(math.ceil(length / bin_size)))
        for k in range(pieces):
            t = (k + 0.5) / pieces
            yield int((x1 + (x2 - x1) * t) / bin_size), int((y1 + (y2 - y1) * t) / bin_size), layer, length / pieces


def collect(args):
    dbu = float(open(f"{args.fit_dir}/units.txt").read().split()[1])
    segments = read_segments(f"{args.fit_dir}/segments.txt", dbu)
    steps = [s[5] for n in segments.values() for s in n["samples"] if s[5] > 0]
    bin_size = min(steps)
    placement, tracks = density_grids(f"{args.fit_dir}/cells.csv", segments, bin_size)
    slow = read_spef(args.spef_slow)
    fast = read_spef(args.spef_fast)
    worst = {}
    for path in args.worst_nets:
        for line in list(open(path))[1:]:
            name, kind = line.strip().rsplit(",", 1)
            worst.setdefault(plain(name), kind)
    pins = {}
    for line in list(open(f"{args.fit_dir}/nets.csv"))[1:]:
        words = line.strip().rsplit(",", 6)
        pins[plain(words[0])] = (words[1], int(words[2]))

    # the estimator's own lengths and cuts, from its unit runs
    estimated = {}
    for level, layer in enumerate(["Metal1"] + LAYERS, start=1):
        for name, (length, _, cuts) in read_spef(f"{args.fit_dir}/unit_{layer}_slow.spef").items():
            entry = estimated.setdefault(name, {})
            entry[layer] = length
            if level > 1:
                entry[f"Via{level - 1}"] = round(cuts)

    rows = []
    factor_check = []
    for name, net in segments.items():
        if name not in slow or name not in fast or name not in pins or name not in estimated:
            continue
        total_length = sum(net["length"].values())
        placed = routed = 0.0
        for x, y, layer, length in walk(net["samples"], bin_size):
            placed += length * placement[x, y]
            routed += length * tracks[layer][x, y]
        total, coupling, resistance = slow[name]
        nominal = total / FACTORS["slow"]
        factor_check.append((nominal, fast[name][0] / FACTORS["fast"]))
        kind, count = pins[name]
        estimate = estimated[name]
        rows.append([name, "clock" if kind == "CLOCK" else "signal", worst.get(name, ""), count,
                     *[estimate[layer] for layer in ["Metal1"] + LAYERS], *[estimate[cut] for cut in CUTS],
                     total_length, placed, routed, nominal, coupling / FACTORS["slow"], resistance])
    nominal = numpy.array(factor_check)
    spread = numpy.abs(nominal[:, 0] - nominal[:, 1]).max()
    print(f"{len(rows)} nets in the global routes and both extractions of {len(segments)} routed nets; "
          f"largest difference of nominal capacitance between the slow and fast extraction {spread:.4f} fF")
    if spread > 0.01:
        sys.exit("the extractions do not scale one nominal capacitance by the corner factors")
    header = ["net", "kind", "worst_path", "pins", *[f"length_{l}" for l in ["Metal1"] + LAYERS],
              *[f"cuts_{c}" for c in CUTS], "route_length", "placement_density_length", "track_use_length", "c_extracted_ff", "c_coupling_ff",
              "r_extracted_ohm"]
    with gzip.open(args.data, "wt") as out:
        out.write(f"# Generated by scripts/fit_parasitics.py collect from {args.source}\n")
        out.write(",".join(header) + "\n")
        for row in rows:
            out.write(",".join(v if isinstance(v, str) else (str(v) if isinstance(v, int) else f"{v:.3f}")
                               for v in row) + "\n")
    print(f"gcell {bin_size:.2f} um, written {args.data}")


def load(path):
    with gzip.open(path, "rt") as data:
        header = data.readline()
        while header.startswith("#"):
            header = data.readline()
        header = header.strip().split(",")
        rows = [line.rstrip("\n").split(",") for line in data]
    table = {}
    for i, key in enumerate(header):
        column = [r[i] for r in rows]
        table[key] = column if key in ("net", "kind", "worst_path") else numpy.array(column, dtype=float)
    return table


def nnls(a, b, iterations=200):
    """Least squares with every coefficient zero or positive (Lawson and Hanson)."""
    n = a.shape[1]
    x = numpy.zeros(n)
    passive = numpy.zeros(n, dtype=bool)
    for _ in range(iterations):
        gradient = a.T @ (b - a @ x)
        if passive.all() or gradient[~passive].max() <= 1e-9 * numpy.abs(gradient).max():
            break
        candidates = numpy.where(~passive, gradient, -numpy.inf)
        passive[candidates.argmax()] = True
        while True:
            z = numpy.zeros(n)
            z[passive] = numpy.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            shrink = passive & (z <= 0)
            alpha = (x[shrink] / (x[shrink] - z[shrink])).min()
            x = x + alpha * (z - x)
            passive &= x > 1e-12
    return x


def columns(table, model, threshold):
    names = [f"length_{l}" for l in LAYERS]
    values = [table[n] for n in names]
    if "cuts" in model:
        names += [f"cuts_{c}" for c in CUTS]
        values += [table[f"cuts_{c}"] for c in CUTS]
    if "pins" in model:
        names.append("pins")
        values.append(table["pins"])
    long_net = table["route_length"] > threshold
    if "density" in model:
        names.append("placement_density_length")
        values.append(numpy.where(long_net, table["placement_density_length"], 0.0))
    if "coupling" in model:
        names.append("track_use_length")
        values.append(numpy.where(long_net, table["track_use_length"], 0.0))
    return names, numpy.column_stack(values)


MODELS = {
    "layers": ("layers",),
    "layers, pins": ("layers", "pins"),
    "layers, cuts, pins": ("layers", "cuts", "pins"),
    "layers, cuts, pins, density": ("layers", "cuts", "pins", "density"),
    "layers, cuts, pins, coupling": ("layers", "cuts", "pins", "coupling"),
}


def residual_line(label, predicted, measured):
    error = predicted - measured
    total = measured.sum()
    return (f"{label:44} {len(measured):6d} {total / 1e3:9.2f} {error.sum() / total * 100:+7.2f} "
            f"{math.sqrt((error ** 2).mean()):7.2f} {numpy.percentile(numpy.abs(error), 95):7.2f} "
            f"{numpy.abs(error).max():8.2f}")


def fit(args):
    table = load(args.data)
    measured_c = table["c_extracted_ff"]
    measured_r = table["r_extracted_ohm"]
    worst = numpy.array([w == "data" or w == "clock" for w in table["worst_path"]])
    groups = {"all nets": numpy.ones_like(worst), "worst-path nets": worst}
    report = []
    heading = (f"{'fit, judged on':44} {'nets':>6} {'C_pF':>9} {'err_%':>7} {'rms_fF':>7} {'p95_fF':>7} "
               f"{'max_fF':>8}")

    # coupling threshold: the net length above which each density term lowers the residual most
    thresholds = [0, 50, 100, 200, 400, 800]
    chosen = {}
    report.append("Net length above which a density term counts, and the rms residual of all nets (fF)")
    for model in ("layers, cuts, pins, density", "layers, cuts, pins, coupling"):
        scores = []
        for threshold in thresholds:
            _, a = columns(table, MODELS[model], threshold)
            x = nnls(a, measured_c)
            scores.append(math.sqrt(((a @ x - measured_c) ** 2).mean()))
        chosen[model] = thresholds[int(numpy.argmin(scores))]
        report.append(f"  {model}: " + ", ".join(f"{t} um {v:.3f}" for t, v in zip(thresholds, scores))
                      + f"; chosen {chosen[model]} um")
    report.append("")

    coefficients = {}
    report.append("Capacitance, nominal (fF); coefficients per um, per cut, per pin, per um of track use")
    for fitted_on, selection in groups.items():
        for model, terms in MODELS.items():
            names, a = columns(table, terms, chosen.get(model, 0))
            x = nnls(a[selection], measured_c[selection])
            coefficients[(fitted_on, model)] = dict(zip(names, x))
            report.append(f"fit on {fitted_on}, {model}: " + ", ".join(f"{n} {v:.4f}" for n, v in zip(names, x)))
    report.append("")
    report.append("Capacitance residuals (estimate minus extraction, nominal)")
    report.append(heading)
    for fitted_on in groups:
        for model, terms in MODELS.items():
            names, a = columns(table, terms, chosen.get(model, 0))
            x = numpy.array([coefficients[(fitted_on, model)][n] for n in names])
            for judged_on, selection in groups.items():
                report.append(residual_line(f"{fitted_on[:5]} / {model} / {judged_on[:5]}", a[selection] @ x,
                                            measured_c[selection]))
    report.append("")

    # resistance: per-layer wire and per-cut via terms, one value for every layer as the rules give
    names_r, a_r = columns(table, ("layers", "cuts"), 0)
    resistance = {}
    report.append("Resistance, nominal (ohm); coefficients per um and per cut")
    for fitted_on, selection in groups.items():
        x = nnls(a_r[selection], measured_r[selection])
        resistance[fitted_on] = dict(zip(names_r, x))
        report.append(f"fit on {fitted_on}: " + ", ".join(f"{n} {v:.4f}" for n, v in zip(names_r, x)))
    report.append(f"{'fit, judged on':44} {'nets':>6} {'R_kohm':>9} {'err_%':>7} {'rms_ohm':>7} {'p95_ohm':>7} "
                  f"{'max_ohm':>8}")
    for fitted_on in groups:
        x = numpy.array([resistance[fitted_on][n] for n in names_r])
        for judged_on, selection in groups.items():
            report.append(residual_line(f"{fitted_on[:5]} / layers, cuts / {judged_on[:5]}", a_r[selection] @ x,
                                        measured_r[selection]))
    report.append("")
    coupling = table["c_coupling_ff"].sum() / measured_c.sum()
    report.append(f"Coupling is {coupling * 100:.1f}% of the extracted capacitance of all nets, "
                  f"{table['c_coupling_ff'][worst].sum() / measured_c[worst].sum() * 100:.1f}% on the worst-path nets.")
    text = "\n".join(report)
    print(text)
    if args.residuals:
        with open(args.residuals, "w") as out:
            out.write(f"Generated by scripts/fit_parasitics.py fit from {args.data}\n\n{text}\n")
    if args.tcl:
        write_tcl(args, table, coefficients[(args.fitted_on, args.model)], resistance[args.resistance_on])
        if args.model != "layers":
            print(f"not applied by the estimator: " + ", ".join(
                f"{n} {v:.4f}" for n, v in coefficients[(args.fitted_on, args.model)].items()
                if not n.startswith("length_")))


def write_tcl(args, table, capacitance, resistance):
    """The estimate as the flow applies it: set_layer_rc per layer and via, set_wire_rc, per corner."""
    weights = {layer: table[f"length_{layer}"].sum() for layer in LAYERS}
    wire_r = sum(resistance[f"length_{l}"] * weights[l] for l in LAYERS) / sum(weights.values())
    wire_c = sum(capacitance[f"length_{l}"] * weights[l] for l in LAYERS) / sum(weights.values())
    lines = [f"# Generated by scripts/fit_parasitics.py from {args.source}: capacitance fitted on {args.fitted_on}, "
             f"resistance on {args.resistance_on}",
             "",
             "# capacitance scaled per corner as the extraction scales it, resistance nominal",
             "set capacitance_factors {" + " ".join(f"{c} {f:.2f}" for c, f in FACTORS.items()) + "}",
             "set corners [sta::scenes]",
             "foreach corner $corners {",
             "  if {[dict exists $capacitance_factors $corner]} {",
             "    set factor [dict get $capacitance_factors $corner]",
             "  } elseif {[llength $corners] == 1} {",
             "    set factor 1.00",
             "  } else {",
             "    error \"no capacitance factor for corner $corner\"",
             "  }",
             "",
             "  # wires per um, pin wires included; Metal1 takes Metal2's values for the rare pin wire",
             "  # that the estimator draws on the pin layer"]
    for layer in ["Metal1"] + LAYERS:
        fitted = "Metal2" if layer == "Metal1" else layer
        lines.append(f"  set_layer_rc -corner $corner -layer {layer} -resistance {resistance[f'length_{fitted}'] / 1e3:.4E} "
                     f"-capacitance [expr {{{capacitance[f'length_{fitted}'] / 1e3:.4E} * $factor}}]")
    lines += ["", "  # vias, per cut"]
    for cut in CUTS:
        lines.append(f"  set_layer_rc -corner $corner -via {cut} -resistance {resistance[f'cuts_{cut}'] / 1e3:.4E}")
    lines += ["", "  # placement estimate, the layers weighted by their estimated length"]
    for kind in ("signal", "clock"):
        lines.append(f"  set_wire_rc -corner $corner -{kind} -resistance {wire_r / 1e3:.4E} "
                     f"-capacitance [expr {{{wire_c / 1e3:.4E} * $factor}}]")
    lines.append("}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"written {args.tcl}")


def adjust(args):
    """Add the coupling term to each net of an estimate's SPEF, spread over its nodes."""
    table = load(args.data)
    extra = dict(zip(table["net"], table["track_use_length"] * args.coefficient * args.factor / 1e3))
    cap_unit = 1.0
    names = {}
    out = open(args.out, "w")
    block = []

    def flush():
        if not block:
            return
        name = names.get(block[0].split()[1], plain(block[0].split()[1]))
        total = float(block[0].split()[2])
        ratio = (total + extra.get(name, 0.0) / cap_unit) / total if total > 0 else 1.0
        section = None
        for line in block:
            words = line.split()
            if words and words[0] == "*D_NET":
                line = f"*D_NET {words[1]} {total * ratio:.6g}\n"
            elif words and words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif section == "*CAP" and len(words) == 3:
                line = f"{words[0]} {words[1]} {float(words[2]) * ratio:.6g}\n"
            out.write(line)
        block.clear()

    section = None
    for line in open(args.spef):
        words = line.split()
        if words and words[0] == "*C_UNIT":
            cap_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
        elif words and words[0] == "*NAME_MAP":
            section = "map"
        elif section == "map" and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = plain(words[1])
        if words and words[0] == "*D_NET":
            section = "net"
            block.append(line)
            continue
        if block:
            block.append(line)
            if words and words[0] == "*END":
                flush()
            continue
        out.write(line)
    out.close()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect", help="join global routes and extraction into one table")
    gather.add_argument("--fit-dir", required=True, help="output folder of scripts/fit_parasitics.tcl")
    gather.add_argument("--spef-slow", required=True)
    gather.add_argument("--spef-fast", required=True)
    gather.add_argument("--worst-nets", nargs="*", default=[], help="nets of the worst paths (net,kind)")
    gather.add_argument("--data", required=True, help="table to write (.csv.gz)")
    gather.add_argument("--source", default="the run's global routes and extraction")
    solve = commands.add_parser("fit", help="fit the estimate and report residuals")
    solve.add_argument("--data", required=True)
    solve.add_argument("--residuals")
    solve.add_argument("--tcl", help="estimate to write for the flow")
    solve.add_argument("--fitted-on", default="all nets", choices=("all nets", "worst-path nets"))
    solve.add_argument("--resistance-on", default="all nets", choices=("all nets", "worst-path nets"))
    solve.add_argument("--model", default="layers", choices=list(MODELS), help="model whose layer values go to --tcl")
    solve.add_argument("--source", default="the run's global routes and extraction")
    shift = commands.add_parser("adjust", help="add the coupling term to an estimate's SPEF")
    shift.add_argument("--data", required=True)
    shift.add_argument("--spef", required=True)
    shift.add_argument("--out", required=True)
    shift.add_argument("--coefficient", type=float, required=True, help="fF per um of track use, nominal")
    shift.add_argument("--factor", type=float, required=True, help="the corner's capacitance factor")
    args = parser.parse_args()
    {"collect": collect, "fit": fit, "adjust": adjust}[args.command](args)


if __name__ == "__main__":
    main()
