import argparse
import csv
import re
import sys
from pathlib import Path

from netlist_copy import flow_dir, open_netlist, plain

PASS_THROUGH = ("BUF", "INV", "CKINV")
INVERTING = ("INV", "CKINV")
SPARE_COLUMNS = ["instance", "cell", "x", "y", "bay", "clock"]
TIED_PINS = {"SDF": ("D", "SI", "SE"), "ICG": ("ENA", "SE")}
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        index, clock, length = int(fields[0]), fields[1], int(fields[2])
        flops = [plain(name) for name in fields[3:]]
        if len(flops) != length:
            raise SystemExit(f"chain {index} lists {len(flops)} flops against a length of {length}")
        chains.append((index, clock, flops))
    return chains


def read_spares(path):
    rows = list(csv.reader(Path(path).read_text().splitlines()))
    if not rows or [field.strip() for field in rows[0]] != SPARE_COLUMNS:
        raise SystemExit(f"{path}: the header is not {','.join(SPARE_COLUMNS)}")
    spares = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != len(SPARE_COLUMNS):
            raise SystemExit(f"{path}:{number}: {len(row)} fields, {len(SPARE_COLUMNS)} expected")
        instance, cell, x, y, bay, clock = (field.strip() for field in row)
        try:
            float(x)
            float(y)
        except ValueError:
            raise SystemExit(f"{path}:{number}: position {x}, {y} is not a number")
        name = plain(instance)
        if not name.startswith("spare_"):
            raise SystemExit(f"{path}:{number}: {name} is not named spare_*")
        if clock not in ("clk", "hclk", ""):
            raise SystemExit(f"{path}:{number}: clock {clock} is neither clk nor hclk")
        if name in spares:
            raise SystemExit(f"{path}:{number}: {name} is listed twice")
        spares[name] = (cell, clock)
    if not spares:
        raise SystemExit(f"{path}: no spare cells")
    return spares


def tied_pins(instance):
    # taken from the cell type as well as from the connections, so that a pin left out of the netlist is seen open
    pins = {pin for prefix, names in TIED_PINS.items() if instance.master.startswith(prefix) for pin in names}
    pins.update(pin for names in TIED_PINS.values() for pin in names if pin in instance.pins)
    return sorted(pins)


def check_spares(netlist, spares, listed):
    faults = []
    tie_low = {plain(instance.pins["L"]) for instance in netlist.instances.values()
               if instance.master.startswith("TIELO") and instance.pins.get("L")}
    for name, (cell, clock) in spares.items():
        instance = netlist.instances.get(name)
        if instance is None:
            faults.append(f"{name} of the spare table is not in the netlist")
            continue
        if name in listed:
            faults.append(f"{name} is a spare cell in a chain of the report")
        if THRESHOLD.sub("", instance.master) != THRESHOLD.sub("", cell):
            faults.append(f"{name} is {instance.master} in the netlist but {cell} in the spare table")
        if bool(clock) != ("CLK" in instance.pins):
            faults.append(f"{name} has clock '{clock}' in the spare table against its cell {instance.master}")
        for pin in tied_pins(instance):
            net = plain(instance.pins.get(pin, ""))
            if not net:
                faults.append(f"{pin} of {name} is open")
            elif net not in tie_low:
                faults.append(f"{pin} of {name} is on {net}, which no tie-low cell drives")
    for name in netlist.instances:
        if name.startswith("spare_") and name not in spares:
            faults.append(f"{name} is not in the spare table")
    return faults


def trace_back(netlist, net):
    # from a net back through buffers and inverters to the flop or port that drives it
    inversions = 0
    while True:
        driver = netlist.drivers.get(plain(net))
        if driver is None:
            return plain(net), inversions
        instance, pin = driver
        if pin == "QN" and "SI" in instance.pins:
            return instance.name, inversions
        if not instance.master.startswith(PASS_THROUGH):
            return f"{instance.name} ({instance.master})", inversions
        if instance.master.startswith(INVERTING):
            inversions += 1
        net = instance.pins["A"]


def check_chain(netlist, index, flops):
    faults = []
    inversions = 0
    expected = f"scan_in[{index}]"
    for flop in flops:
        instance = netlist.instances.get(flop)
        if instance is None or "SI" not in instance.pins:
            faults.append(f"{flop} is not a scan flop of the netlist")
            expected = flop
            continue
        source, count = trace_back(netlist, instance.pins["SI"])
        inversions += count + 1
        if source != expected:
            faults.append(f"SI of {flop} comes from {source}, not {expected}")
        expected = flop
    source, count = trace_back(netlist, f"scan_out[{index}]")
    inversions += count
    if source != expected:
        faults.append(f"scan_out[{index}] comes from {source}, not {expected}")
    return inversions % 2, faults


def swap_scan_inputs(netlist, chains, places):
    # the scan inputs of two flops trade places, which joins the head of each chain to the tail of the other
    picked = []
    for place in places:
        chain, position = (int(value) for value in place.split(":"))
        flops = next(flops for index, clock, flops in chains if index == chain)
        picked.append(netlist.instances[flops[position]])
    first, second = picked
    first_net = first.pins["SI"]
    second_net = second.pins["SI"]
    netlist.connect(first, "SI", second_net)
    netlist.connect(second, "SI", first_net)
    print(f"damage: scan inputs of {first.name} and {second.name} swapped")


def open_spare_scan_input(netlist, spares):
    # the pin keeps an empty connection, .SI(), so that the copy still reads as Verilog
    flops = [netlist.instances[name] for name in spares if name in netlist.instances
             and netlist.instances[name].master.startswith("SDF") and netlist.instances[name].pins.get("SI")]
    if not flops:
        raise SystemExit("no spare scan flop of the table is in the netlist")
    netlist.connect(flops[0], "SI", "")
    print(f"damage: scan input of {flops[0].name} left open")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="netlist or DEF, by default the latest stage's")
    parser.add_argument("--chains", help="chain report of the scan stage")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION")
    parser.add_argument("--spares", metavar="CSV", help="spare cell table, whose cells stay out of the chains")
    parser.add_argument("--open-spare-si", action="store_true")
    arguments = parser.parse_args()
    if arguments.open_spare_si and not arguments.spares:
        parser.error("--open-spare-si needs --spares")

    output = Path(arguments.output_dir)
    output.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains or flow_dir() / "reports" / "scan.chains")
    spares = read_spares(arguments.spares) if arguments.spares else {}
    netlist = open_netlist(arguments.netlist, output)
    if arguments.swap:
        swap_scan_inputs(netlist, chains, arguments.swap)
    if arguments.open_spare_si:
        open_spare_scan_input(netlist, spares)
    netlist.write(output / "netlist.v")

    # lengths and order come from the chain report, the inversion of each chain from the cells of the netlist
    table = []
    broken = 0
    for index, clock, flops in chains:
        inverted, faults = check_chain(netlist, index, flops)
        table.append(f"{index} {len(flops)} {inverted}")
        print(f"chain {index:2d} on {clock:4s} {len(flops):4d} flops, output {'inverted' if inverted else 'true'}")
        for fault in faults[:4]:
            print(f"  {fault}")
        if len(faults) > 4:
            print(f"  and {len(faults) - 4} more")
        broken += bool(faults)
    (output / "chains.txt").write_text("\n".join(table) + "\n")

    # every scan flop of the netlist but the spares sits in one chain of the report
    listed = {flop for index, clock, flops in chains for flop in flops}
    unlisted = [instance.name for instance in netlist.instances.values()
                if "SI" in instance.pins and instance.name not in listed and instance.name not in spares]
    for name in unlisted[:4]:
        print(f"{name} is in no chain of the report")

    # spares outside the chains with their inputs tied low
    spare_faults = check_spares(netlist, spares, listed) if spares else []
    for fault in spare_faults[:8]:
        print(fault)
    if len(spare_faults) > 8:
        print(f"and {len(spare_faults) - 8} more")

    if broken or unlisted or spare_faults:
        print(f"{broken} chains of the report do not match the netlist, {len(unlisted)} scan flops are in no chain")
        if spares:
            print(f"{len(spare_faults)} faults in the {len(spares)} spare cells of the table")
        return 1
    print(f"{len(chains)} chains match the report and hold all {len(listed)} scan flops")
    if spares:
        print(f"{len(spares)} spare cells of the table are in the netlist and in no chain, their inputs tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
