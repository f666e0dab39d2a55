#!/usr/bin/env python3
"""Spare-cell table of a routed DEF: every spare instance with its cell, placement, bay and clock port."""
import argparse
import csv
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import Design, read_lef_sizes  # noqa: E402

SUFFIXES = ("tie_high", "tie_low", "clock_buffer", "inv_0", "inv_1", "buf", "nand_0", "nand_1", "nor_0", "nor_1", "ao21", "oa21",
            "xor", "mux", "flop_0", "flop_1", "gate")
SPARE_NAME = re.compile(r"^spare_(?P<bay>\w+)_(?P<number>\d\d)_(?P<suffix>" + "|".join(SUFFIXES) + r")$")
CLOCK_STAGE = re.compile(r"^(BUF|INV|CKINV|HB)")


def default_lef_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")


# a spare_ name that fits no cell of the cluster stops the script, so that a renamed cell cannot drop out unseen
def spare_clusters(design):
    clusters = {}
    for name in design.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise SystemExit(f"{name}: not a spare cell name (spare_<bay>_<NN>_<cell>)")
        cluster = f"spare_{match.group('bay')}_{match.group('number')}"
        clusters.setdefault(cluster, []).append((name, match.group("bay")))
    return clusters


def read_lef_pins(lef_dir):
    pins = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "USE":
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return pins


def trace_clock(design, pins, net):
    seen = set()
    path = [net]
    while True:
        if net in seen:
            raise SystemExit(f"clock trace loops at {net}")
        seen.add(net)
        if net not in design.nets:
            raise SystemExit(f"net {net} is not in the NETS section")
        drivers = []
        ports = []
        for inst, pin in design.nets[net]:
            if inst == "PIN":
                ports.append(pin)
                continue
            if inst not in design.components:
                raise SystemExit(f"net {net} connects {inst}, which is not in the COMPONENTS section")
            master = design.components[inst]["master"]
            if master not in pins:
                raise SystemExit(f"net {net} connects {inst}, whose cell {master} is in no LEF")
            if pins[master].get(pin, {}).get("direction") == "OUTPUT":
                drivers.append((inst, master))
        if len(drivers) > 1:
            raise SystemExit(f"net {net} has {len(drivers)} drivers")
        if not drivers:
            if len(ports) != 1:
                raise SystemExit(f"clock trace {' <- '.join(path)} ends at a net with no driver and "
                                 f"{len(ports)} ports")
            return ports[0]
        inst, master = drivers[0]
        if not CLOCK_STAGE.match(master):
            raise SystemExit(f"clock trace {' <- '.join(path)} ends at {inst} ({master}), not at a port")
        inputs = [pin for pin, data in pins[master].items() if data["direction"] == "INPUT" and data["use"] not in
                  ("POWER", "GROUND")]
        if len(inputs) != 1 or (inst, inputs[0]) not in design.pin_net:
            raise SystemExit(f"clock trace {' <- '.join(path)} stops at {inst} ({master}), whose input is not "
                             "connected")
        net = design.pin_net[(inst, inputs[0])]
        path.append(net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("--output", required=True, help="CSV file")
    parser.add_argument("--lef-dir", default=default_lef_dir())
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef_dir)
    pins = read_lef_pins(args.lef_dir)
    design = Design(args.final_def, sizes)
    clusters = spare_clusters(design)
    if not clusters:
        raise SystemExit(f"{args.final_def} contains no spare cell")

    rows = []
    clocked = {}
    for cluster, members in clusters.items():
        for name, bay in members:
            component = design.components[name]
            master = component["master"]
            if master not in pins:
                raise SystemExit(f"{name}: cell {master} is in no LEF of {args.lef_dir}")
            if component["location"] is None:
                raise SystemExit(f"{name} is not placed")
            x, y, _ = component["location"]
            clock = ""
            if "CLK" in pins[master]:
                net = design.pin_net.get((name, "CLK"))
                if net is None:
                    raise SystemExit(f"{name} ({master}) has no connection on CLK")
                clock = trace_clock(design, pins, net)
                kind = "clock gates" if name.endswith("_gate") else "flops"
                clocked[(kind, clock)] = clocked.get((kind, clock), 0) + 1
            rows.append((name, master, f"{x:.3f}", f"{y:.3f}", bay, clock))
    rows.sort()

    with open(args.output, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(("instance", "cell", "x", "y", "bay", "clock"))
        writer.writerows(rows)

    counts = ", ".join(f"{kind} on {clock} {count}" for (kind, clock), count in sorted(clocked.items()))
    print(f"spare table: {len(rows)} instances in {len(clusters)} clusters; {counts or 'no clocked cell'}")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
