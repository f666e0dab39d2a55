#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_plan  # noqa: E402

DIRECTIONS = {"M1": "vertical", "M2": "horizontal", "M3": "vertical", "M4": "horizontal", "M5": "vertical",
              "M6": "horizontal", "M7": "vertical", "M8": "horizontal", "M9": "vertical"}
NUMBER = r"-?\d+"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)((?: LAYER \S+)+) ;$")
SPECIAL_WIRE = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE [A-Z]+ (.*?)\s*;?$")
NET_WIRE = re.compile(r"^(?:\+ ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* (.*?)\s*;?$")


class ParseError(Exception):
    pass


def points_of(text, line_number):
    # a path is points, then either a via name or a patch rectangle
    rest = text
    points = []
    while True:
        match = POINT.match(rest)
        if not match:
            break
        points.append(match.groups())
        rest = rest[match.end():].lstrip()
    via = None
    if rest.startswith("RECT"):
        if not re.fullmatch(r"RECT \(\s*" + r"\s+".join([NUMBER] * 4) + r"\s*\)", rest):
            raise ParseError(f"line {line_number}: patch {rest!r}")
        rest = ""
        via = "RECT"
    elif rest.startswith("VIRTUAL"):
        raise ParseError(f"line {line_number}: virtual wire")
    elif rest:
        if not re.fullmatch(r"\S+", rest):
            raise ParseError(f"line {line_number}: path ends in {rest!r}")
        via = rest
    if not points:
        raise ParseError(f"line {line_number}: no points in {text!r}")
    resolved = []
    x = y = None
    for px, py, _ in points:
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if x is None or y is None:
            raise ParseError(f"line {line_number}: path starts with *")
        resolved.append((x, y))
    return resolved, via


def read_def(path):
    design = {"tracks": {}, "special": [], "wires": [], "units": None, "die": None}
    section = None
    net = None
    statement = ""
    with open(path) as def_file:
        for line_number, line in enumerate(def_file, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    design["die"] = [int(v) for v in re.findall(NUMBER, text)]
                elif text.startswith("TRACKS"):
                    match = TRACKS.match(text)
                    if not match:
                        raise ParseError(f"line {line_number}: tracks {text!r}")
                    axis, start, count, step, layers = match.groups()
                    coordinates = [int(start) + i * int(step) for i in range(int(count))]
                    for layer in layers.split()[1::2]:
                        design["tracks"].setdefault((layer, axis), set()).update(coordinates)
                elif text.startswith("SPECIALNETS"):
                    section = "special"
                elif text.startswith("NETS"):
                    section = "nets"
                continue
            if text in ("END SPECIALNETS", "END NETS"):
                section = None
                continue

            if text.startswith("- "):
                net = text.split()[1]
                continue
            if text.split()[:2] in (["+", "FIXED"], ["+", "COVER"], ["+", "SHIELD"]):
                raise ParseError(f"line {line_number}: routing kind {text!r}")
            if not (text.startswith("+ ROUTED") or text.startswith("NEW")):
                continue
            if net is None:
                raise ParseError(f"line {line_number}: wire outside a net")

            if section == "special":
                match = SPECIAL_WIRE.match(text)
                if not match:
                    raise ParseError(f"line {line_number}: special wire {text!r}")
                layer, width, path_text = match.groups()
                points, via = points_of(path_text, line_number)
                if int(width) == 0:
                    if via is None or len(points) != 1:
                        raise ParseError(f"line {line_number}: special path without width {text!r}")
                    continue
                if via is not None or len(points) != 2:
                    raise ParseError(f"line {line_number}: special wire {text!r}")
                design["special"].append((net, layer, int(width), points))
            else:
                match = NET_WIRE.match(text)
                if not match:
                    raise ParseError(f"line {line_number}: wire {text!r}")
                layer, path_text = match.groups()
                points, via = points_of(path_text, line_number)
                if via == "RECT" or len(points) < 2:
                    continue
                for start, end in zip(points, points[1:]):
                    design["wires"].append((net, layer, start, end))
    if section is not None:
        raise ParseError(f"{path}: {section} section not closed")
    if design["units"] is None or design["die"] is None:
        raise ParseError(f"{path}: no units or die area")
    return design


def clip(low, high, box_low, box_high):
    return max(0, min(high, box_high) - max(low, box_low))


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def layer_use(design, layer, box):
    x0, y0, x1, y1 = box
    horizontal = DIRECTIONS[layer] == "horizontal"
    axis = "Y" if horizontal else "X"
    if (layer, axis) not in design["tracks"]:
        raise ParseError(f"no {axis} tracks on {layer}")
    track_low, track_high = (y0, y1) if horizontal else (x0, x1)
    tracks = sorted(t for t in design["tracks"][(layer, axis)] if track_low <= t <= track_high)
    if not tracks:
        raise ParseError(f"no {layer} track inside {box}")
    run = (x1 - x0) if horizontal else (y1 - y0)
    capacity = len(tracks) * run

    # signal wire inside the footprint
    wire = 0
    nets = set()
    for net, wire_layer, (ax, ay), (bx, by) in design["wires"]:
        if wire_layer != layer:
            continue
        if ay == by:
            length = clip(min(ax, bx), max(ax, bx), x0, x1) if y0 <= ay <= y1 else 0
        elif ax == bx:
            length = clip(min(ay, by), max(ay, by), y0, y1) if x0 <= ax <= x1 else 0
        else:
            raise ParseError(f"diagonal {layer} wire on {net}")
        if length > 0:
            wire += length
            nets.add(net)

    # supply straps over the tracks: covered by the track centre line, and blocked where a minimum wire of half the
    # pitch would sit closer to the strap than half the pitch, which adds one track on each side
    pitch = tracks[1] - tracks[0] if len(tracks) > 1 else 0
    covered = {}
    blocked = {}
    for net, strap_layer, width, ((ax, ay), (bx, by)) in design["special"]:
        if strap_layer != layer:
            continue
        if ay == by:
            rect = (min(ax, bx), ay - width // 2, max(ax, bx), ay + width // 2)
        elif ax == bx:
            rect = (ax - width // 2, min(ay, by), ax + width // 2, max(ay, by))
        else:
            raise ParseError(f"diagonal {layer} strap on {net}")
        across = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
        along = (max(rect[0], x0), min(rect[2], x1)) if horizontal else (max(rect[1], y0), min(rect[3], y1))
        if along[1] <= along[0]:
            continue
        for track in tracks:
            if across[0] <= track <= across[1]:
                covered.setdefault(track, []).append(along)
            if across[0] - pitch < track < across[1] + pitch:
                blocked.setdefault(track, []).append(along)
    return {
        "tracks": len(tracks),
        "capacity": capacity,
        "wire": wire,
        "nets": len(nets),
        "strap": sum(merged_length(intervals) for intervals in covered.values()),
        "blocked": sum(merged_length(intervals) for intervals in blocked.values()),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--layers", nargs="+", default=["M6", "M5", "M7"])
    parser.add_argument("--column-width", type=float, default=33.25)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    if len(plan["column"]) < 1 or "die_um" not in plan or "core_um" not in plan:
        sys.exit(f"{args.plan} gives no columns, die or core")
    try:
        design = read_def(args.routed)
    except ParseError as error:
        sys.exit(f"{args.routed}: {error}")
    units = design["units"]
    die_x, die_y = plan["die_um"]
    core_x, core_y = plan["core_um"]
    if abs(design["die"][2] / units - die_x) > 1e-3 or abs(design["die"][3] / units - die_y) > 1e-3:
        sys.exit(f"{args.routed}: die {design['die']} is not the plan's {die_x} x {die_y} um")
    if not design["wires"] or not design["special"]:
        sys.exit(f"{args.routed}: no routed signal wires or no supply straps")
    core_low = round((die_y - core_y) / 2 * units)
    core_high = round((die_y + core_y) / 2 * units)

    print(f"core y {core_low / units:.3f} to {core_high / units:.3f} um, column width {args.column_width} um")
    for layer in args.layers:
        if layer not in DIRECTIONS:
            sys.exit(f"no routing layer {layer}")
        pitches = sorted(design["tracks"].get((layer, "Y" if DIRECTIONS[layer] == "horizontal" else "X"), []))
        pitch = pitches[1] - pitches[0] if len(pitches) > 1 else 0
        print()
        print(f"{layer} ({DIRECTIONS[layer]}, track pitch {pitch / units:.3f} um)")
        print("column\tx_um\ttracks\tcapacity_um\tsignal_um\tsignal_pct\tstrap_pct\tblocked_pct\tsignal_of_free_pct\tnets")
        for number, west in sorted(plan["column"].items()):
            box = (round(west * units), core_low, round((west + args.column_width) * units), core_high)
            try:
                use = layer_use(design, layer, box)
            except ParseError as error:
                sys.exit(f"{args.routed}: {error}")
            capacity = use["capacity"]
            free = capacity - use["blocked"]
            print("\t".join([
                "ABCDEFGHIJ"[number - 1],
                f"{west:.3f}-{west + args.column_width:.3f}",
                str(use["tracks"]),
                f"{capacity / units:.0f}",
                f"{use['wire'] / units:.0f}",
                f"{100.0 * use['wire'] / capacity:.1f}",
                f"{100.0 * use['strap'] / capacity:.1f}",
                f"{100.0 * use['blocked'] / capacity:.1f}",
                f"{100.0 * use['wire'] / free:.1f}" if free > 0 else "nan",
                str(use["nets"]),
            ]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
