#!/usr/bin/env python3
"""Cell area and density of each bay of a placed DEF, and where each unit's cells stand, by the floorplan's plan.

A bay is the x range between its columns that the plan gives; the upper-right bay of the compact derivative also
takes column D's open slot (from column C's east edge to the bay, below D's SRAM). Density is standard-cell area,
taps and end caps included, over the bay's rows.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design, read_lef_sizes, read_plan  # noqa: E402

SRAM_WIDTH = 33.25


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--plan", required=True, help="the floorplan stage's plan")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    design = Design(args.placed, read_lef_sizes(args.lef_dir))
    plan = read_plan(args.plan)
    if not plan["bay"] or not plan["column"]:
        sys.exit(f"{args.plan} gives no bays or columns")
    bays = sorted(plan["bay"].items(), key=lambda item: item[1][0])
    # each bay reaches from its west edge to the next bay's west edge, so that the halos and the column between count
    # with the bay to their west; on the compact derivative (five columns) the upper-right bay starts at column C's
    # east edge, so that it takes column D's open slot, and the centre bay ends there
    lefts = [left for _, (left, _) in bays]
    if len(plan["column"]) == 5 and "upper_right" in plan["bay"]:
        index = [name for name, _ in bays].index("upper_right")
        lefts[index] = plan["column"][3] + SRAM_WIDTH
    edges = [(name, lefts[i], lefts[i + 1] if i + 1 < len(bays) else design.die[2]) for i, (name, _) in enumerate(bays)]

    def bay_of(x):
        for name, left, right in edges:
            if left <= x < right:
                return name
        return None

    row_area = {name: 0.0 for name, _, _ in edges}
    for x0, y, x1 in design.rows:
        for name, left, right in edges:
            row_area[name] += max(0.0, min(x1, right) - max(x0, left)) * 0.27
    cell_area = {name: 0.0 for name, _, _ in edges}
    unit_bay = {}
    for name, component in design.components.items():
        if component["location"] is None or design.is_macro(name):
            continue
        width, height = component["size"]
        box = design.box(name)
        bay = bay_of((box[0] + box[2]) / 2)
        if bay is None:
            continue
        cell_area[bay] += width * height
        unit = name.split(".")[0] if "." in name else "top"
        unit_bay.setdefault(unit, {}).setdefault(bay, 0.0)
        unit_bay[unit][bay] += width * height

    print("bay\trow_area_um2\tcell_area_um2\tdensity_pct")
    for name, _, _ in edges:
        density = 100.0 * cell_area[name] / row_area[name] if row_area[name] else float("nan")
        print(f"{name}\t{row_area[name]:.1f}\t{cell_area[name]:.1f}\t{density:.1f}")
    print()
    print("unit\tbay shares of its cell area (%)")
    for unit in sorted(unit_bay):
        total = sum(unit_bay[unit].values())
        if total < 50.0:
            continue
        shares = sorted(unit_bay[unit].items(), key=lambda item: -item[1])
        print(unit + "\t" + ", ".join(f"{bay} {100.0 * area / total:.0f}" for bay, area in shares if area / total >= 0.02))
    return 0


if __name__ == "__main__":
    sys.exit(main())
