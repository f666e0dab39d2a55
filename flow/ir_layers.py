#!/usr/bin/env python3
"""Split a static drop by layer, from the sign-off's maps of one supply net.

usage: ir_layers.py IR_FOLDER NET DEF [INSTANCE]

From the terminal of INSTANCE (by default the cell with the largest drop in NET.voltage.csv), the walk follows
the branch of largest current towards the M9 feeds, through NET.current.csv, and sums each branch's current
times its resistance: sheet resistance times length over width for a wire, cut resistance over the cuts of the
via for a via. Sheet and cut resistances are those that NET.tcl gives the solver; wire widths and cut counts are
the supply net's own in DEF. The walk is one path of a mesh, so its sum is compared with the drop at the cell.
"""
import collections
import csv
import re
import sys


def read_resistances(path):
    text = open(path).read()
    match = re.search(r'set ::so::ohms \[list ((?:"[^"]*" ?)+)\]', text)
    if not match:
        sys.exit(f"{path}: no layer resistances")
    values = re.findall(r'"([^"]*)"', match.group(1))
    return {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}


def read_grid(def_path, net):
    """widest use of each layer's stripes, and the cuts of each via pair, on the net"""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M).group(1)
    for name, body in re.findall(r"- (\S+)(.*?);", vias, re.S):
        layers = re.search(r"LAYERS (M\d) V\d (M\d)", body)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        if layers and rowcol:
            cuts[name] = (layers.groups(), int(rowcol.group(1)) * int(rowcol.group(2)))
        elif layers:
            cuts[name] = (layers.groups(), 1)
        else:
            rects = re.findall(r"RECT (\S+) ", body)
            metals = sorted({r for r in rects if r.startswith("M")}, key=lambda m: int(m[1:]))
            cut_count = sum(1 for r in rects if r.startswith("V"))
            if len(metals) == 2 and cut_count:
                cuts[name] = (tuple(metals), cut_count)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    body = re.search(r"^\s*- " + re.escape(net) + r" (.*?)(?=^\s*- |\Z)", special, re.S | re.M).group(1)
    widths = collections.defaultdict(collections.Counter)
    via_uses = collections.defaultdict(collections.Counter)
    for layer, width in re.findall(r"(M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( \S+ \S+ \) \(", body):
        widths[layer][int(width) / units] += 1
    for name in re.findall(r"\) (\S+)\s*$", body, re.M):
        if name in cuts:
            pair, count = cuts[name]
            via_uses[pair][count] += 1
    width = {layer: counter.most_common(1)[0][0] for layer, counter in widths.items()}
    via_cuts = {pair: counter.most_common(1)[0][0] for pair, counter in via_uses.items()}
    return width, via_cuts


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    folder, net, def_path = sys.argv[1:4]
    ohms = read_resistances(f"{folder}/{net}.tcl")
    width, via_cuts = read_grid(def_path, net)
    volts = re.search(r'set ::so::volts "([^"]+)"', open(f"{folder}/{net}.tcl").read())
    if not volts:
        sys.exit(f"{folder}/{net}.tcl: no supply voltage")
    supply = 0.0 if net == "VSS" else float(volts.group(1))

    worst = None
    with open(f"{folder}/{net}.voltage.csv", newline="") as handle:
        reader = csv.reader(handle)
        next(reader)
        voltages = [(row[0], float(row[3]), float(row[4]), float(row[5])) for row in reader]
    drops = [(abs(supply - v), name, x, y) for name, x, y, v in voltages]
    if len(sys.argv) > 4:
        worst = next(d for d in drops if d[1] == sys.argv[4])
    else:
        worst = max(drops)

    branches = collections.defaultdict(list)
    with open(f"{folder}/{net}.current.csv", newline="") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            a = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
            b = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
            current = float(row[6])
            if a[0] == b[0]:
                length = abs(a[1] - b[1]) + abs(a[2] - b[2])
                resistance = ohms[a[0]] * length / width.get(a[0], 0.1)
                kind = a[0]
            else:
                pair = tuple(sorted((a[0], b[0]), key=lambda m: int(m[1:])))
                cut_layer = "V" + pair[0][1:]
                resistance = ohms[cut_layer] / via_cuts.get(pair, 1)
                kind = f"{pair[0]}-{pair[1]}"
            branches[a].append((b, current, resistance, kind))
            branches[b].append((a, current, resistance, kind))

    start = min((node for node in branches if node[0] == "M1"),
                key=lambda node: abs(node[1] - worst[2]) + abs(node[2] - worst[3]))
    node, seen, shares = start, {start}, collections.OrderedDict()
    while node[0] != "M9":
        options = [(current, other, resistance, kind) for other, current, resistance, kind in branches[node]
                   if other not in seen]
        if not options:
            sys.exit(f"walk stopped at {node}")
        current, node, resistance, kind = max(options)
        shares[kind] = shares.get(kind, 0.0) + current * resistance * 1000.0
        seen.add(node)

    print(f"{net}: {worst[1]} at ({worst[2]:.3f}, {worst[3]:.3f}) um drops {worst[0] * 1000:.2f} mV")
    print(f"{'layer':10s} {'mV':>7s}")
    for kind, millivolts in shares.items():
        print(f"{kind:10s} {millivolts:7.2f}")
    print(f"{'walk':10s} {sum(shares.values()):7.2f}")


if __name__ == "__main__":
    main()
