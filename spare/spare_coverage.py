#!/usr/bin/env python3
"""Distance from every standard cell of release 1.1 to the nearest spare cluster of a placed or routed DEF."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design, read_lef_sizes  # noqa: E402
from spare_table import default_lef_dir, spare_clusters  # noqa: E402


def centre(design, name):
    x0, y0, x1, y1 = design.box(name)
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("--limit", type=float, default=30.0, help="largest distance allowed, um (Manhattan)")
    parser.add_argument("--report", help="tab-separated copy of the table")
    parser.add_argument("--lef-dir", default=default_lef_dir())
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef_dir)
    design = Design(args.final_def, sizes)
    for name, component in design.components.items():
        if component["master"] not in sizes:
            raise SystemExit(f"{name}: cell {component['master']} is in no LEF of {args.lef_dir}")
        if component["location"] is None:
            raise SystemExit(f"{name} is not placed")

    # cluster centres
    clusters = []
    for cluster, members in sorted(spare_clusters(design).items()):
        points = [centre(design, name) for name, _ in members]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        clusters.append((cluster, members[0][1], x, y))
    if not clusters:
        raise SystemExit(f"{args.final_def} contains no spare cluster")

    # nearest cluster of every other standard cell
    bays = {}
    for cluster, bay, x, y in clusters:
        bays.setdefault(bay, {"clusters": [], "cells": 0, "farthest": None})["clusters"].append(x)
    farthest = None
    beyond = 0
    for name, component in design.components.items():
        if name.startswith("spare_") or component["master"].startswith("FILLER") or design.is_macro(name):
            continue
        x, y = centre(design, name)
        best = None
        for cluster, bay, cluster_x, cluster_y in clusters:
            distance = abs(x - cluster_x) + abs(y - cluster_y)
            if best is None or distance < best[0]:
                best = (distance, cluster, bay)
        distance, cluster, bay = best
        if distance > args.limit:
            beyond += 1
        entry = bays[bay]
        entry["cells"] += 1
        if entry["farthest"] is None or distance > entry["farthest"][0]:
            entry["farthest"] = (distance, name, cluster)
        if farthest is None or distance > farthest[0]:
            farthest = (distance, name, cluster)
    if farthest is None:
        raise SystemExit(f"{args.final_def} contains no standard cell outside the spare clusters")

    # one line per bay, west to east
    header = ("bay", "clusters", "cells", "farthest_cell", "nearest_cluster", "distance_um")
    rows = []
    for bay, entry in sorted(bays.items(), key=lambda item: sum(item[1]["clusters"]) / len(item[1]["clusters"])):
        distance, name, cluster = entry["farthest"] or (0.0, "", "")
        rows.append((bay, str(len(entry["clusters"])), str(entry["cells"]), name, cluster, f"{distance:.3f}"))
    cells = sum(entry["cells"] for entry in bays.values())
    rows.append(("all", str(len(clusters)), str(cells), farthest[1], farthest[2], f"{farthest[0]:.3f}"))

    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if args.report:
        with open(args.report, "w") as report:
            for row in [header] + rows:
                report.write("\t".join(row) + "\n")

    if farthest[0] > args.limit:
        print(f"FAIL: {beyond} cells farther than {args.limit:g} um from a spare cluster, the farthest {farthest[1]} "
              f"at {farthest[0]:.3f} um")
        return 1
    print(f"PASS: every cell within {args.limit:g} um of a spare cluster")
    return 0


if __name__ == "__main__":
    sys.exit(main())
