#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLOW_SETTINGS = "flow/common.tcl"
FLOORPLAN_SETTINGS = "flow/floorplan.tcl"

# the outline frozen with the RTL at commit 98fd45a, in um
FROZEN_DIE = (0.0, 0.0, 357.48, 180.90)
FROZEN_CORE = (2.16, 2.16, 355.32, 178.74)
TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
PLACED_UTILIZATION_LIMIT = 62.0
ASPECT_RANGE = (1.9, 2.1)
LEAST_STACK_GAP = 14.0
TOP_SIGNAL_LAYER = 7
CHAINS_ON_CLK = 16
SCAN_ENABLE_FANOUT = 64
SLVT_LIMIT = 32.0
FIRST_STAGE = re.compile(r".*_sync\.capture.*")

# the compact derivative's outline, frozen at its first placement (flow/floorplan_compact.tcl), its starting
# utilization and aspect, and its five columns: A to E are 1 to 5, D back to back with C over an open slot; the
# minima store stands against column B with its pins east
COMPACT = {
    "die": (0.0, 0.0, 292.086, 180.90),
    "core": (2.16, 2.16, 289.926, 178.74),
    "utilization": 65.0,
    "placed_limit": 74.0,
    "aspect": (1.5, 1.75),
    "macros": {
        "u_upper_left.u_sram0.u_macro": (1, "MY"),
        "u_upper_left.u_sram1.u_macro": (1, "MY"),
        "u_up.u_sram0.u_macro": (2, "MY"),
        "u_upper_left.u_sram2.u_macro": (2, "R0"),
        "u_up.u_sram1.u_macro": (3, "R0"),
        "u_up.u_sram2.u_macro": (3, "R0"),
        "u_upper_right.u_sram0.u_macro": (4, "MY"),
        "u_upper_right.u_sram1.u_macro": (5, "R0"),
        "u_upper_right.u_sram2.u_macro": (5, "R0"),
    },
    "store": "MY",
}

# column and orientation of each macro; R0 has its pins on the west edge, MY on the east
MACROS = {
    "u_upper_left.u_sram0.u_macro": (1, "MY"),
    "u_upper_left.u_sram1.u_macro": (1, "MY"),
    "u_upper_left.u_sram2.u_macro": (2, "R0"),
    "u_up.u_sram0.u_macro": (3, "MY"),
    "u_up.u_sram1.u_macro": (4, "R0"),
    "u_up.u_sram2.u_macro": (4, "R0"),
    "u_upper_right.u_sram0.u_macro": (5, "MY"),
    "u_upper_right.u_sram1.u_macro": (6, "R0"),
    "u_upper_right.u_sram2.u_macro": (6, "R0"),
}
STORE = "u_minima_store.u_sram.u_macro"
STORE_ORIENTATION = "R0"
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return found


class Design:
    def __init__(self, path, sizes):
        with open(path) as def_file:
            text = def_file.read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count_x * step_x) / self.unit))
        parts = sections(text)
        self.components = {}
        for statement in parts.get("COMPONENTS", []):
            words = statement.split()
            name, master = unescape(words[1]), words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            location = None
            if placed:
                location = (float(placed.group(2)) / self.unit, float(placed.group(3)) / self.unit, placed.group(4))
            width, height = sizes.get(master, (0.0, 0.0))
            if location and location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components[name] = {"master": master, "location": location, "size": (width, height)}
        self.pins = {}
        for statement in parts.get("PINS", []):
            words = statement.split()
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", statement)
            special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
            self.pins[unescape(words[1])] = {
                "layer": layer.group(1) if layer else None,
                "location": (float(placed.group(2)) / self.unit, float(placed.group(3)) / self.unit) if placed else None,
                "special": special,
            }
        self.nets = {}
        self.routed_layers = {}
        for statement in parts.get("NETS", []):
            name = unescape(statement.split()[1])
            head = statement.split("+")[0]
            members = [tuple(unescape(w) for w in m) for m in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = members
            self.routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        self.special_layers = {}
        for statement in parts.get("SPECIALNETS", []):
            name = unescape(statement.split()[1])
            self.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        self.blockages = []
        for statement in parts.get("BLOCKAGES", []):
            if statement.startswith("- PLACEMENT"):
                for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                    self.blockages.append(tuple(float(v) / self.unit for v in box))
        self.pin_net = {}
        for net, members in self.nets.items():
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)

    def box(self, name):
        component = self.components[name]
        x, y, _ = component["location"]
        width, height = component["size"]
        return (x, y, x + width, y + height)

    def is_macro(self, name):
        return self.components[name]["master"].startswith("fakeram")

    def utilization(self):
        core = self.core()
        area = sum(c["size"][0] * c["size"][1] for c in self.components.values())
        return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def read_plan(path):
    plan = {"column": {}, "bay": {}}
    with open(path) as plan_file:
        for line in plan_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "column":
                plan["column"][int(words[1])] = float(words[2])
            elif words[0] == "bay":
                plan["bay"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] in ("bay_density_pct", "unit_area_um2"):
                plan.setdefault(words[0], {})[words[1]] = float(words[2])
            else:
                plan[words[0]] = [float(w) for w in words[1:]]
    return plan


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(design, floorplan, misses):
    core = design.core()
    if any(abs(a - b) > 0.0005 for a, b in zip(design.die, FROZEN_DIE)):
        misses.append("die is ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, not the frozen ({:.3f} {:.3f}) ({:.3f} {:.3f})".format(
            *design.die, *FROZEN_DIE))
    if any(abs(a - b) > 0.0005 for a, b in zip(core, FROZEN_CORE)):
        misses.append("core is ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, not the frozen ({:.3f} {:.3f}) ({:.3f} {:.3f})".format(
            *core, *FROZEN_CORE))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        misses.append(f"core is {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, an aspect of {aspect:.2f}, "
                      f"not within {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    if floorplan is not None:
        start = floorplan.utilization()
        if abs(start - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
            misses.append(f"utilization at the floorplan is {start:.2f}%, not within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}%")
    placed = design.utilization()
    if placed > PLACED_UTILIZATION_LIMIT:
        misses.append(f"placed utilization is {placed:.2f}%, over {PLACED_UTILIZATION_LIMIT}%")
    if placed < TARGET_UTILIZATION - UTILIZATION_TOLERANCE:
        misses.append(f"placed utilization is {placed:.2f}%, under the floorplan's {TARGET_UTILIZATION}%")
    return placed


def check_macros(design, plan, halo, misses):
    core = design.core()
    for name, (column, orientation) in MACROS.items():
        if name not in design.components or design.components[name]["location"] is None:
            misses.append(f"macro {name} is missing or not placed")
            continue
        x, y, placed_orientation = design.components[name]["location"]
        found = DEF_ORIENTATIONS.get(placed_orientation, placed_orientation)
        if found != orientation:
            misses.append(f"macro {name} stands {found}, not {orientation} with its pins towards its bay")
        if plan and abs(x - plan["column"][column]) > 0.01:
            misses.append(f"macro {name} is at x {x:.3f} um, not in column {column} at {plan['column'][column]:.3f} um")
        box = design.box(name)
        if abs(box[1] - core[1]) > 0.05 and abs(box[3] - core[3]) > 0.05:
            misses.append(f"macro {name} is flush with neither the north nor the south edge of the core")
    if STORE in design.components:
        x, y, placed_orientation = design.components[STORE]["location"]
        if DEF_ORIENTATIONS.get(placed_orientation) != STORE_ORIENTATION:
            misses.append(f"macro {STORE} stands {DEF_ORIENTATIONS.get(placed_orientation)}, not {STORE_ORIENTATION}")
        if plan:
            left, width = plan["bay"]["centre"]
            if not left <= x and x + design.components[STORE]["size"][0] <= left + width:
                misses.append(f"macro {STORE} is not inside the centre bay")
    else:
        misses.append(f"macro {STORE} is missing")

    # keep-outs
    macros = [n for n in design.components if design.is_macro(n)]
    for a in macros:
        for b in macros:
            if a < b and overlaps(design.box(a), design.box(b)):
                misses.append(f"macros {a} and {b} overlap")
    gap_columns = {}
    for name, (column, _) in MACROS.items():
        if name in design.components and design.components[name]["location"]:
            gap_columns.setdefault(column, []).append(design.box(name))
    for column, boxes in gap_columns.items():
        if len(boxes) != 2:
            continue
        lower, upper = sorted(boxes, key=lambda b: b[1])
        gap = upper[1] - lower[3]
        if gap < LEAST_STACK_GAP:
            middle = ((lower[0] + lower[2]) / 2, (lower[3] + upper[1]) / 2)
            covered = any(b[0] <= middle[0] <= b[2] and b[1] <= middle[1] <= b[3] for b in design.blockages)
            if not covered:
                misses.append(f"the {gap:.2f} um gap between the macros of column {column} has no placement blockage")
    fenced = [(design.box(m)[0] - halo[0], design.box(m)[1] - halo[1], design.box(m)[2] + halo[0], design.box(m)[3] + halo[1])
              for m in macros]
    intruders = []
    for name, component in design.components.items():
        if component["location"] is None or design.is_macro(name) or component["master"].startswith("TAPCELL"):
            continue
        box = design.box(name)
        if any(overlaps(box, fence) for fence in fenced) or any(overlaps(box, b) for b in design.blockages):
            intruders.append(name)
    if intruders:
        misses.append(f"{len(intruders)} cells lie in a macro halo or a blockage, such as {intruders[0]}")


def check_pins(design, plan, misses):
    die_width, die_height = design.die[2], design.die[3]
    edges = {}
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        distance = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        edge = min(distance, key=distance.get)
        if distance[edge] > 0.5:
            misses.append(f"pin {name} is not on an edge of the die")
        edges[name] = edge
        if name.startswith("px_"):
            wanted = "west"
        elif name.startswith("res_"):
            wanted = "east"
        else:
            wanted = "north"
        if edge != wanted:
            misses.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        layer = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}[edge]
        if pin["layer"] != layer:
            misses.append(f"pin {name} is on {pin['layer']}, not {layer}")
    if "clk" in design.pins and design.pins["clk"]["location"]:
        x = design.pins["clk"]["location"][0]
        if abs(x - die_width / 2) > 0.5:
            misses.append(f"clk is at x {x:.2f} um, not in the middle of the north edge at {die_width / 2:.2f} um")
        if plan:
            left, width = plan["bay"]["centre"]
            if not left <= x <= left + width:
                misses.append("clk is not above the centre bay")
    # bits of a bus stand in order along their edge
    buses = {}
    for name in edges:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and design.pins[name]["location"]:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), design.pins[name]["location"]))
    for bus, bits in buses.items():
        if bus.startswith("scan_"):
            continue
        bits.sort()
        coordinate = 0 if edges[f"{bus}[{bits[0][0]}]"] == "north" else 1
        steps = [b[1][coordinate] - a[1][coordinate] for a, b in zip(bits, bits[1:])]
        if steps and not (all(s > 0 for s in steps) or all(s < 0 for s in steps)):
            misses.append(f"the bits of {bus} are not in order along their edge")


def trace_clock(design, net, drivers):
    for _ in range(32):
        members = design.nets.get(net, [])
        for inst, pin in members:
            if inst == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        master = design.components[driver]["master"]
        if master.startswith("ICG"):
            net = design.pin_net.get((driver, "CLK"))
        elif master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
            net = design.pin_net.get((driver, "A"))
        else:
            return None
    return None


def reach(design, loads, net, port):
    """Scan inputs and the port that a net reaches through buffers and inverters."""
    successors = []
    found_port = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if ("PIN", port) in design.nets.get(current, []):
            found_port = True
        for inst, pin in loads.get(current, []):
            master = design.components[inst]["master"]
            if pin == "SI":
                successors.append(inst)
            elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV", "CKBUF")):
                pending.append(design.pin_net.get((inst, "Y")))
    return successors, found_port


def check_chains(design, misses):
    output_pins = {"QN", "Y", "GCLK", "L", "H", "CON", "SN", "QN0", "QN1", "Q"}
    drivers = {}
    loads = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst != "PIN" and pin in output_pins:
                drivers[net] = inst
            elif inst != "PIN":
                loads.setdefault(net, []).append((inst, pin))
    flops = [n for n, c in design.components.items() if c["master"].startswith("SDFH")]
    plain = [n for n, c in design.components.items() if re.match(r"DFF|SDFL", c["master"])]
    if plain:
        misses.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    if not flops:
        misses.append("the design has no scan flops")
        return {}
    on_chain = {}
    lengths = {}
    for chain in range(CHAINS_ON_CLK + 1):
        port = f"scan_in[{chain}]"
        net = next((n for n, m in design.nets.items() if ("PIN", port) in m), None)
        if net is None:
            misses.append(f"chain {chain} has no net on {port}")
            continue
        order = []
        end = None
        while True:
            successors, ends = reach(design, loads, net, f"scan_out[{chain}]")
            if ends:
                end = net
            if len(successors) != 1:
                break
            flop = successors[0]
            if flop in on_chain or flop in order:
                misses.append(f"chain {chain} loops back to {flop}")
                break
            order.append(flop)
            net = design.pin_net.get((flop, "QN"))
        if end is None or end != net:
            misses.append(f"chain {chain} does not reach scan_out[{chain}]")
        if not order:
            misses.append(f"chain {chain} holds no flop")
            continue
        if FIRST_STAGE.match(order[-1]):
            misses.append(f"chain {chain} ends on the synchronizer's first stage {order[-1]}")
        wanted = "hclk" if chain == CHAINS_ON_CLK else "clk"
        foreign = [f for f in order if trace_clock(design, design.pin_net.get((f, "CLK")), drivers) != wanted]
        if foreign:
            misses.append(f"chain {chain} holds {len(foreign)} flops not clocked by {wanted}, such as {foreign[0]}")
        for flop in order:
            on_chain[flop] = chain
        lengths[chain] = len(order)
    missing = [f for f in flops if f not in on_chain]
    if missing:
        misses.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    clk_lengths = [lengths[c] for c in range(CHAINS_ON_CLK) if c in lengths]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1 + max(clk_lengths) // 50:
        misses.append(f"chains on clk run from {min(clk_lengths)} to {max(clk_lengths)} flops, not even")
    scan_enable = next((n for n, m in design.nets.items() if ("PIN", "scan_en") in m), None)
    if scan_enable is None or len(loads.get(scan_enable, [])) > SCAN_ENABLE_FANOUT:
        misses.append(f"scan_en drives {len(loads.get(scan_enable, []))} pins without buffers")
    return lengths


def check_thresholds(design, misses):
    cells = [c["master"] for c in design.components.values()
             if re.search(r"_ASAP7_75t_(L|R|SL)$", c["master"]) and not c["master"].startswith("TAPCELL")]
    share = 100.0 * sum(1 for m in cells if m.endswith("_SL")) / max(1, len(cells))
    if share > SLVT_LIMIT:
        misses.append(f"SLVT cells are {share:.1f}% of the cells, over {SLVT_LIMIT}%")
    return share


def check_layers(design, misses):
    try:
        with open(FLOW_SETTINGS) as settings:
            match = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", settings.read())
    except OSError:
        match = None
    if match is None:
        misses.append(f"{FLOW_SETTINGS} sets no signal routing layers")
    elif int(match.group(2)) > TOP_SIGNAL_LAYER:
        misses.append(f"signals may route up to M{match.group(2)}, above M{TOP_SIGNAL_LAYER}")
    for net, layers in design.routed_layers.items():
        high = [layer for layer in layers if int(layer[1:]) > TOP_SIGNAL_LAYER]
        if high:
            misses.append(f"net {net} is routed on {', '.join(sorted(high))}")
    for name, pin in design.pins.items():
        if not pin["special"] and pin["layer"] and int(pin["layer"][1:]) > TOP_SIGNAL_LAYER:
            misses.append(f"pin {name} is on {pin['layer']}")
    for net, layers in design.special_layers.items():
        if net not in ("VDD", "VSS") and layers:
            misses.append(f"special net {net} is not a supply")
    for supply in ("VDD", "VSS"):
        if not {"M8", "M9"} <= design.special_layers.get(supply, set()):
            misses.append(f"{supply} has no straps on both M8 and M9")


def floorplan_halo():
    halo = [2.16, 1.08]
    try:
        with open(FLOORPLAN_SETTINGS) as settings:
            text = settings.read()
        for index, axis in enumerate(("x", "y")):
            match = re.search(rf"set halo_{axis} (\S+)", text)
            if match:
                halo[index] = float(match.group(1))
    except OSError:
        pass
    return halo


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--plan", help="the floorplan stage's plan of columns and bays")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--grade", default="", help="compact for the compact derivative's outline and columns")
    args = parser.parse_args()
    if args.grade == "compact":
        global FROZEN_DIE, FROZEN_CORE, TARGET_UTILIZATION, PLACED_UTILIZATION_LIMIT, ASPECT_RANGE, MACROS, STORE_ORIENTATION
        FROZEN_DIE, FROZEN_CORE = COMPACT["die"], COMPACT["core"]
        TARGET_UTILIZATION, PLACED_UTILIZATION_LIMIT = COMPACT["utilization"], COMPACT["placed_limit"]
        ASPECT_RANGE, MACROS, STORE_ORIENTATION = COMPACT["aspect"], COMPACT["macros"], COMPACT["store"]

    sizes = read_lef_sizes(args.lef_dir)
    design = Design(args.placed, sizes)
    floorplan = Design(args.floorplan, sizes) if args.floorplan else None
    plan = read_plan(args.plan) if args.plan else None
    misses = []
    placed = check_outline(design, floorplan, misses)
    check_macros(design, plan, floorplan_halo(), misses)
    check_pins(design, plan, misses)
    lengths = check_chains(design, misses)
    share = check_thresholds(design, misses)
    check_layers(design, misses)

    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print(f"floorplan check failed: {len(misses)} misses in {args.placed}")
        return 1
    chains = ", ".join(str(lengths[c]) for c in sorted(lengths))
    print(f"floorplan check passed: utilization {placed:.2f}%, SLVT {share:.1f}% of cells, chains of {chains} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
