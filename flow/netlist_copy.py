import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

STAGES = ("route", "cts", "place")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)", re.S)
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


def plain(name):
    # escaped identifiers lose the backslash and the closing space, and DEF escapes before brackets go too
    return name.strip().lstrip("\\").replace("\\", "")


def reference(value):
    # an escaped identifier ends at white space, so it keeps one before the closing bracket
    return value + " " if value.startswith("\\") else value


def flow_dir():
    return Path(os.environ.get("FLOW_DIR", "build/flow"))


def latest_netlist(folder):
    final = folder / "final" / "sgm_engine.v"
    if final.exists():
        return final
    for stage in STAGES:
        layout = folder / f"{stage}.def"
        if layout.exists():
            return layout
    raise SystemExit(f"no netlist or layout under {folder}")


def netlist_from_def(layout, work):
    # the stages before the last keep only a DEF, so OpenROAD writes its netlist
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    script = work / "write_netlist.tcl"
    netlist = work / f"{layout.stem}.v"
    lines = [f"read_lef {platform}/lef/asap7_tech_1x_201209.lef"]
    for vt in ("L", "R", "SL"):
        lines.append(f"read_lef [glob {platform}/lef/asap7sc7p5t_28_{vt}_1x_*.lef]")
    for macro in ("fakeram7_256x256", "fakeram_256x64"):
        lines.append(f"read_lef {platform}/lef/{macro}.lef")
    lines.append(f"read_def {layout}")
    lines.append(f"write_verilog {netlist}")
    script.write_text("\n".join(lines) + "\n")
    log = work / "write_netlist.log"
    with open(log, "w") as output:
        done = subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=output, stderr=subprocess.STDOUT)
    if done.returncode or not netlist.exists():
        raise SystemExit(f"netlist from {layout} failed, see {log}")
    return netlist


class Instance:
    __slots__ = ("index", "master", "name", "pins")

    def __init__(self, index, master, name, pins):
        self.index = index
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.statements = self.path.read_text().split(";")
        self.added_wires = []
        self.added_cells = []
        self.instances = {}
        self.drivers = {}
        for index, statement in enumerate(self.statements):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            master, name, body = match.groups()
            if master.startswith(PHYSICAL_ONLY):
                self.statements[index] = None
                continue
            pins = {pin: value.strip() for pin, value in PIN.findall(body)}
            instance = Instance(index, master, plain(name), pins)
            self.instances[instance.name] = instance
            for pin in ("Y", "QN", "GCLK"):
                if pin in pins:
                    self.drivers[plain(pins[pin])] = (instance, pin)

    def find(self, pattern):
        expression = re.compile(pattern)
        return [instance for name, instance in self.instances.items() if expression.fullmatch(name)]

    def connect(self, instance, pin, value):
        statement = self.statements[instance.index]
        old = instance.pins[pin]
        connection = f".{pin}({reference(value)})"
        pattern = r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(old))
        updated, count = re.subn(pattern, lambda match: connection, statement)
        if count != 1:
            raise SystemExit(f"pin {pin} of {instance.name} not found")
        self.statements[instance.index] = updated
        instance.pins[pin] = value

    def add(self, wire, cell):
        self.added_wires.append(wire)
        self.added_cells.append(cell)

    def write(self, path):
        last = len(self.statements) - 1
        with open(path, "w") as output:
            for index, statement in enumerate(self.statements):
                if statement is None:
                    continue
                if index == last:
                    for cell in self.added_cells:
                        output.write(f"\n {cell};")
                    output.write(statement)
                    break
                output.write(rvt_master(statement) + ";")
                if index == 0:
                    for wire in self.added_wires:
                        output.write(f"\n wire {wire};")


def rvt_master(statement):
    # the kit's behavioural models exist for RVT only, and the three thresholds share one function
    match = INSTANCE.match(statement)
    if not match or not THRESHOLD_SUFFIX.search(match.group(1)):
        return statement
    renamed = THRESHOLD_SUFFIX.sub("_ASAP7_75t_R", match.group(1))
    return statement[:match.start(1)] + renamed + statement[match.end(1):]


def register(netlist, name):
    found = netlist.find(re.escape(name) + r"(\$.*)?")
    if len(found) != 1:
        raise SystemExit(f"register {name} found {len(found)} times")
    return found[0]


def cut_valid_reset(netlist):
    # res_valid takes result_valid of the check unit with no reset term, as if its own reset
    # branch were gone, and the inverter undoes the QN output of that register
    output = register(netlist, "res_valid")
    source = register(netlist, "u_check.result_valid")
    netlist.add("cut_valid_reset_net",
                f"INVx1_ASAP7_75t_R cut_valid_reset (.A({reference(source.pins['QN'])}), .Y(cut_valid_reset_net))")
    netlist.connect(output, "D", "cut_valid_reset_net")
    print(f"damage: {output.name} D from {source.name} without its reset")


def open_netlist(argument, work):
    source = Path(argument) if argument else latest_netlist(flow_dir())
    if source.suffix == ".def":
        print(f"netlist: written from {source}")
        source = netlist_from_def(source, work)
    print(f"netlist: {source}")
    return Netlist(source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="netlist or DEF, by default the latest stage's")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cut-valid-reset", action="store_true")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    netlist = open_netlist(arguments.netlist, output.parent)
    if arguments.cut_valid_reset:
        cut_valid_reset(netlist)
    netlist.write(output)
    print(f"copy: {output}, {len(netlist.instances)} cells")


if __name__ == "__main__":
    sys.exit(main())
