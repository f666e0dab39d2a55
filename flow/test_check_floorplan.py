#!/usr/bin/env python3
import os
import re
import subprocess
import sys

MOVED_PIN = "px_valid"
FLIPPED_MACRO = "u_up.u_sram0.u_macro"


def run_check(flow_dir, placed, grade):
    command = [sys.executable, "flow/check_floorplan.py", placed,
               "--plan", os.path.join(flow_dir, "reports", "floorplan.plan"),
               "--floorplan", os.path.join(flow_dir, "floorplan.def"), "--grade", grade]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def perturb(text):
    die_width = re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text).group(1)

    # the pin moves from the west edge to the east edge at the same height
    pin = re.compile(rf"(- {re.escape(MOVED_PIN)} .*?\+ (?:FIXED|PLACED) \( )(\S+)( \S+ \) )(\S+)( ;)", re.S)
    text, count = pin.subn(lambda m: f"{m.group(1)}{int(die_width) - 42}{m.group(3)}FS{m.group(5)}", text, count=1)
    assert count == 1, f"no pin {MOVED_PIN} in the DEF"

    # the macro turns its pins away from its bay
    macro = re.compile(rf"(- {re.escape(FLIPPED_MACRO)} \S+ \+ FIXED \( \S+ \S+ \) )(\S+)( ;)")
    flipped = {"FN": "N", "N": "FN"}
    text, count = macro.subn(lambda m: f"{m.group(1)}{flipped[m.group(2)]}{m.group(3)}", text, count=1)
    assert count == 1, f"no macro {FLIPPED_MACRO} in the DEF"

    # the die grows by one row at the north edge
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.compile(r"(DIEAREA \( \S+ \S+ \) \( \S+ )(\S+)( \))")
    text, count = die.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + round(0.27 * unit)}{m.group(3)}", text, count=1)
    assert count == 1, "no DIEAREA in the DEF"
    return text


def main():
    flow_dir = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    grade = sys.argv[2] if len(sys.argv) > 2 else ""
    placed = os.path.join(flow_dir, "place.def")
    work_dir = os.path.join(flow_dir, "check_test")
    os.makedirs(work_dir, exist_ok=True)

    code, report = run_check(flow_dir, placed, grade)
    for name in (MOVED_PIN, FLIPPED_MACRO, "die is"):
        if name in report:
            print(report)
            print(f"FAIL: the unchanged layout already has a miss on {name}, so the test proves nothing")
            return 1

    perturbed = os.path.join(work_dir, "place_perturbed.def")
    with open(placed) as source, open(perturbed, "w") as target:
        target.write(perturb(source.read()))
    code, report = run_check(flow_dir, perturbed, grade)
    print(report)
    if code == 0:
        print("FAIL: the check passed a layout with a pin on the wrong edge, a flipped macro and a taller die")
        return 1
    with open(placed) as source:
        unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", source.read()).group(1))
    with open(perturbed) as source:
        die = [int(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", source.read()).groups()]
    wanted = [f"pin {MOVED_PIN} is on the east edge", f"macro {FLIPPED_MACRO} stands",
              "die is ({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*die)]
    missing = [w for w in wanted if w not in report]
    if missing:
        print(f"FAIL: the check did not name {', '.join(missing)}")
        return 1
    print("PASS: the check fails the perturbed layout for the moved pin, the flipped macro and the taller die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
