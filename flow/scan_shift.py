import argparse
import sys
from pathlib import Path

from netlist_copy import flow_dir, open_netlist, plain

PASS_THROUGH = ("BUF", "INV", "CKINV")
INVERTING = ("INV", "CKINV")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="netlist or DEF, by default the latest stage's")
    parser.add_argument("--chains", help="chain report of the scan stage")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION")
    arguments = parser.parse_args()

    output = Path(arguments.output_dir)
    output.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains or flow_dir() / "reports" / "scan.chains")
    netlist = open_netlist(arguments.netlist, output)
    if arguments.swap:
        swap_scan_inputs(netlist, chains, arguments.swap)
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

    # every scan flop of the netlist sits in one chain of the report
    listed = {flop for index, clock, flops in chains for flop in flops}
    unlisted = [instance.name for instance in netlist.instances.values()
                if "SI" in instance.pins and instance.name not in listed]
    for name in unlisted[:4]:
        print(f"{name} is in no chain of the report")

    if broken or unlisted:
        print(f"{broken} chains of the report do not match the netlist, {len(unlisted)} scan flops are in no chain")
        return 1
    print(f"{len(chains)} chains match the report and hold all {len(listed)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
