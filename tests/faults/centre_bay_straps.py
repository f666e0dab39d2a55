#!/usr/bin/env python3
# deliberate test bug: three of every four M5 strap pairs taken out over one bay
"""Thin the M5 supply straps over a bay of a routed DEF, in place, to a quarter, with their vias.

usage: centre_bay_straps.py DEF [--bay WEST EAST] [--kept-every N]

By default the bay is the fast grade's centre bay, between macro columns 3 and 4, whose rows reach no rail outside
it, so one strap pair in four stays to keep every rail and the minima store on the grid; the rails there are then
fed every 10.8 um. --bay names another bay by its west and east edges in um (the compact derivative's upper-right
bay with column D's open slot), and --kept-every keeps one pair in N instead of one in four.
"""
import argparse
import re
import sys

BAY = (153.41, 217.24)
KEPT_EVERY = 4

STRIPE = re.compile(r"\s*(?:\+ ROUTED|NEW) M5 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \S+ \d+ \)")
VIA = re.compile(r"\s*NEW M\d \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) (VIA23|VIA34|VIA45|VIA56|via4_5|via5_6)\S*\s*$",
                 re.IGNORECASE)
# pdngen's M3 patches on the via stacks
PATCH = re.compile(r"\s*NEW M\d \d+ \+ SHAPE DRCFILL \( (\d+) \d+ \) \( (\d+) \S+ \)")
NET = re.compile(r"\s*- (\S+) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--bay", nargs=2, type=float, default=BAY, metavar=("WEST", "EAST"))
    parser.add_argument("--kept-every", type=int, default=KEPT_EVERY, metavar="N", help="strap pairs kept: one in N")
    args = parser.parse_args()
    path = args.def_file
    with open(path) as handle:
        lines = handle.readlines()

    units = next((int(m.group(1)) for m in map(re.compile(r"UNITS DISTANCE MICRONS (\d+)").match, lines) if m), None)
    if units is None:
        sys.exit(f"{path}: no units")
    low, high = (round(edge * units) for edge in args.bay)

    # strap positions of each supply net in the bay, west to east
    straps = {}
    net = None
    in_special = False
    for line in lines:
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            match = NET.match(line)
            if match:
                net = match.group(1)
            match = STRIPE.match(line)
            if match and low <= int(match.group(1)) <= high:
                straps.setdefault(net, set()).add(int(match.group(1)))
    if set(straps) != {"VDD", "VSS"}:
        sys.exit(f"{path}: expected M5 straps of VDD and VSS in the bay, found {sorted(straps)}")
    removed = {name: {x for index, x in enumerate(sorted(xs)) if index % args.kept_every}
               for name, xs in straps.items()}

    out = []
    counts = {"straps": 0, "vias": 0, "patches": 0}
    in_special = False
    for line in lines:
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            match = NET.match(line)
            if match:
                net = match.group(1)
            stripe = STRIPE.match(line)
            via = VIA.match(line)
            if net in removed and stripe and int(stripe.group(1)) in removed[net]:
                if line.lstrip().startswith("+ ROUTED"):
                    sys.exit(f"{path}: the first wire of {net} is a strap to remove")
                counts["straps"] += 1
                continue
            if net in removed and via and int(via.group(1)) in removed[net]:
                counts["vias"] += 1
                continue
            patch = PATCH.match(line)
            if net in removed and patch and (int(patch.group(1)) + int(patch.group(2))) // 2 in removed[net]:
                counts["patches"] += 1
                continue
        out.append(line)

    if counts["straps"] == 0 or counts["vias"] == 0:
        sys.exit(f"{path}: nothing removed")
    with open(path, "w") as handle:
        handle.writelines(out)
    kept = sum(len(xs) for xs in straps.values()) - sum(len(xs) for xs in removed.values())
    print(f"{path}: removed {counts['straps']} M5 strap pieces, {counts['vias']} vias and {counts['patches']} patches "
          f"over the bay from {args.bay[0]} to {args.bay[1]} um, "
          f"{kept} straps kept")


if __name__ == "__main__":
    main()
