#!/usr/bin/env python3
"""Put the wiring of the routed spare nets from the scratch DEF into the placed DEF, which keeps every other wire."""
import argparse
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            found[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"unparsed line in {lines[start].split()[0]}: {line.rstrip()}")
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.placed) as file:
        placed = file.readlines()
    with open(args.scratch) as file:
        scratch = file.readlines()
    with open(args.nets) as file:
        wanted = [line.strip() for line in file if line.strip()]

    start, end = sections(scratch, "NETS")
    routed, _ = entries(scratch, start, end)
    missing = [name for name in wanted if name not in routed]
    if missing:
        raise SystemExit(f"{len(missing)} nets are not routed in {args.scratch}: {' '.join(missing[:5])}")
    unrouted = [name for name in wanted if not any("ROUTED" in line for line in routed[name])]
    if unrouted:
        raise SystemExit(f"{len(unrouted)} nets have no wiring in {args.scratch}: {' '.join(unrouted[:5])}")

    # vias that the router made and the placed DEF lacks
    via_start, via_end = sections(scratch, "VIAS")
    scratch_vias, via_order = entries(scratch, via_start, via_end)
    placed_via_start, placed_via_end = sections(placed, "VIAS")
    placed_vias, placed_order = entries(placed, placed_via_start, placed_via_end)
    new_vias = [name for name in via_order if name not in placed_vias]

    net_start, net_end = sections(placed, "NETS")
    nets, order = entries(placed, net_start, net_end)
    absent = [name for name in wanted if name not in nets]
    if absent:
        raise SystemExit(f"{len(absent)} nets are not in {args.placed}: {' '.join(absent[:5])}")
    for name in wanted:
        nets[name] = routed[name]

    output = placed[:placed_via_start]
    output.append(f"VIAS {len(placed_order) + len(new_vias)} ;\n")
    for name in placed_order + new_vias:
        output.extend(placed_vias.get(name) or scratch_vias[name])
    output.extend(placed[placed_via_end:net_start + 1])
    for name in order:
        output.extend(nets[name])
    output.extend(placed[net_end:])
    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"spliced {len(wanted)} nets and {len(new_vias)} new vias into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
