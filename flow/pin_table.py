#!/usr/bin/env python3
import argparse
import re
import sys

COLUMNS = "port,edge,layer,order,position_um"
EDGES = ("west", "north", "east", "south")


def read_pins(path):
    """Die and signal pins of a DEF, read up to the end of its PINS section."""
    unit = None
    die = None
    statement = ""
    pins = []
    in_pins = False
    with open(path) as layout:
        for line in layout:
            if unit is None and line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement += line
                if statement.rstrip().endswith(";"):
                    pins.append(" ".join(statement.split()))
                    statement = ""
    if unit is None or die is None or not pins:
        sys.exit(f"{path} has no units, die area or pins")
    return unit, die, pins


def pin_rows(path):
    unit, die, statements = read_pins(path)
    x_low, y_low, x_high, y_high = die
    placed = []
    for statement in statements:
        name = statement.split()[1].replace("\\", "")
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        location = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if layer is None or location is None:
            sys.exit(f"pin {name} of {path} is not placed")
        x, y = (int(value) for value in location.groups())
        distance = {"west": x - x_low, "north": y_high - y, "east": x_high - x, "south": y - y_low}
        edge = min(EDGES, key=distance.get)
        along = x if edge in ("north", "south") else y
        placed.append((edge, along, name, layer.group(1)))

    # order counts from the west end of the north and south edges and from the north end of the others
    rows = []
    for edge in EDGES:
        on_edge = sorted((p for p in placed if p[0] == edge), key=lambda p: p[1] if edge in ("north", "south") else -p[1])
        for order, (_, along, name, layer) in enumerate(on_edge, 1):
            rows.append(f"{name},{edge},{layer},{order},{along / unit:.3f}")
    return (x_high - x_low) / unit, (y_high - y_low) / unit, rows


def table_rows(path):
    with open(path) as table:
        lines = [line.strip() for line in table if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != COLUMNS:
        sys.exit(f"{path} does not start with the columns {COLUMNS}")
    return lines[1:]


def compare(built, committed):
    built_rows = {row.split(",")[0]: row for row in built}
    committed_rows = {row.split(",")[0]: row for row in committed}
    differences = []
    for port in sorted(set(built_rows) | set(committed_rows)):
        if port not in built_rows:
            differences.append(f"{port} is missing from the layout")
        elif port not in committed_rows:
            differences.append(f"{port} is in the layout but not in the table")
        elif built_rows[port] != committed_rows[port]:
            found = built_rows[port].split(",", 1)[1]
            wanted = committed_rows[port].split(",", 1)[1]
            differences.append(f"{port} stands at {found} in the layout, not at {wanted}")
    if not differences and built != committed:
        differences.append("the rows stand in another order")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Pin order table of a DEF, and its comparison with the committed table.")
    parser.add_argument("layout", help="DEF whose pins are read")
    parser.add_argument("--output", help="table to write")
    parser.add_argument("--title", default="pin order of sgm_engine, written by make handoff with flow/pin_table.py from the final DEF")
    parser.add_argument("--compare", help="table that the pins must equal")
    arguments = parser.parse_args()

    width, height, rows = pin_rows(arguments.layout)
    if arguments.output:
        with open(arguments.output, "w") as table:
            table.write(f"# {arguments.title}\n")
            table.write(f"# die of {width:.2f} x {height:.2f} um, pins counted along each edge from its north or west end\n")
            table.write(COLUMNS + "\n")
            table.write("\n".join(rows) + "\n")

    if arguments.compare:
        differences = compare(rows, table_rows(arguments.compare))
        for difference in differences[:10]:
            print(difference)
        if differences:
            rows_named = "1 row" if len(differences) == 1 else f"{len(differences)} rows"
            print(f"pin check failed: {arguments.layout} and {arguments.compare} differ in {rows_named}")
            return 1
        print(f"pin check passed: the {len(rows)} pins of {arguments.layout} stand as {arguments.compare} gives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
