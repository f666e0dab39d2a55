#!/usr/bin/env python3
"""Delay of kit cells at SS and FF against TT, for the derate of the typical-only SRAM views.

usage: corner_ratios.py [LIB_DIR]   (default: $FLOW_HOME/platforms/asap7/lib/NLDM)
"""

import bisect
import gzip
import os
import re
import sys

CORNERS = ("TT", "SS", "FF")

# cell, library family, output pin, related pin; read at a middle slew and load of the TT tables
ARCS = (
    ("SDFHx1_ASAP7_75t_R", "SEQ", "QN", "CLK"),
    ("DFFHQNx1_ASAP7_75t_R", "SEQ", "QN", "CLK"),
    ("BUFx4_ASAP7_75t_R", "INVBUF", "Y", "A"),
)
SLEW_PS = 40.0
LOAD_FF = 5.76


def library_file(lib_dir, family, corner):
    pattern = re.compile(rf"asap7sc7p5t_{family}_RVT_{corner}_nldm_\d+\.lib(\.gz)?$")
    names = sorted(name for name in os.listdir(lib_dir) if pattern.match(name))
    if not names:
        sys.exit(f"no {family} RVT library at {corner} in {lib_dir}")
    return os.path.join(lib_dir, names[0])


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """Text of the braced group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def numbers(field):
    return [float(value) for value in re.split(r"[\s,\\\"]+", field) if value]


def table(group, name):
    match = re.search(rf"\b{name}\s*\([^)]*\)\s*{{", group)
    if not match:
        raise ValueError(f"no {name} table")
    body = block(group, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", rows)]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        raise ValueError(f"{name} table does not match its indices")
    return index_1, index_2, values


def interpolate(index, value):
    position = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return position, (value - low) / (high - low)


def lookup(index_1, index_2, values, slew, load):
    row, row_fraction = interpolate(index_1, slew)
    column, column_fraction = interpolate(index_2, load)
    low = values[row - 1][column - 1] + column_fraction * (values[row - 1][column] - values[row - 1][column - 1])
    high = values[row][column - 1] + column_fraction * (values[row][column] - values[row][column - 1])
    return low + row_fraction * (high - low)


def arc_delays(text, cell, pin, related):
    match = re.search(rf"cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not match:
        raise ValueError(f"no cell {cell}")
    cell_body = block(text, match.start())
    pin_match = re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)", cell_body)
    if not pin_match:
        raise ValueError(f"no pin {pin} on {cell}")
    pin_body = block(cell_body, pin_match.start())
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
        timing_body = block(pin_body, timing.start())
        if re.search(rf"related_pin\s*:\s*\"?{related}\"?\s*;", timing_body):
            return {edge: lookup(*table(timing_body, f"cell_{edge}"), SLEW_PS, LOAD_FF) for edge in ("rise", "fall")}
    raise ValueError(f"no arc {related} to {pin} on {cell}")


def main():
    lib_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    texts = {}
    ratios = {"SS": [], "FF": []}
    print(f"delay at {SLEW_PS:g} ps input slew and {LOAD_FF:g} fF load, ps")
    print(f"{'arc':34} {'edge':5} {'TT':>7} {'SS':>7} {'FF':>7} {'SS/TT':>6} {'FF/TT':>6}")
    for cell, family, pin, related in ARCS:
        delays = {}
        for corner in CORNERS:
            path = library_file(lib_dir, family, corner)
            if path not in texts:
                texts[path] = read_text(path)
            delays[corner] = arc_delays(texts[path], cell, pin, related)
        for edge in ("rise", "fall"):
            typical = delays["TT"][edge]
            slow = delays["SS"][edge] / typical
            fast = delays["FF"][edge] / typical
            ratios["SS"].append(slow)
            ratios["FF"].append(fast)
            print(f"{cell + ' ' + related + '->' + pin:34} {edge:5} {typical:7.2f} {delays['SS'][edge]:7.2f} "
                  f"{delays['FF'][edge]:7.2f} {slow:6.3f} {fast:6.3f}")

    # the largest SS ratio and the smallest FF ratio bound the SRAM arcs from both sides
    slow = max(ratios["SS"])
    fast = min(ratios["FF"])
    print(f"ss_over_tt {slow:.3f}")
    print(f"ff_over_tt {fast:.3f}")
    print(f"late_derate_ss {slow * 1.05:.3f}")
    print(f"early_derate_ff {fast * 0.95:.3f}")


if __name__ == "__main__":
    main()
