import argparse
import sys

LIMITS = (
    ("slvt_share_pct", "max", 32.0, "SLVT share of the cells"),
    ("horizontal_loop_slack_ps", "min", 0.0, "worst slack of the horizontal loop at SS"),
    ("clk_port_register_offset_slow_ps", "max", 30.0, "port registers from the mean clk arrival at SS"),
    ("clk_port_register_offset_fast_ps", "max", 30.0, "port registers from the mean clk arrival at FF"),
    ("hclk_port_register_offset_slow_ps", "max", 30.0, "port registers from the mean hclk arrival at SS"),
    ("hclk_port_register_offset_fast_ps", "max", 30.0, "port registers from the mean hclk arrival at FF"),
)
REPORTED = ("clk_insertion_slow_ps", "clk_skew_slow_ps", "clk_insertion_fast_ps", "clk_skew_fast_ps",
            "hclk_insertion_slow_ps", "hclk_skew_slow_ps", "utilization_pct", "cells")


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                sys.exit(f"{path}:{number}: '{words[1]}' is not a number")
    return figures


# the setup slack of the horizontal loop in a worst-path report of flow/path_groups.tcl, timed at SS on the
# sign-off's extraction
def read_loop_slack(path):
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("group\tside\tcorner"):
        sys.exit(f"{path}: not a worst-path report")
    found = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 10:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        if fields[:4] == ["horizontal_loop", "setup", "SS", "func"]:
            try:
                found.append(float(fields[5]))
            except ValueError:
                sys.exit(f"{path}:{number}: '{fields[5]}' is not a number")
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} rows of the horizontal loop's setup at SS in func, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="the summary of the last layout stage")
    parser.add_argument("--loop-paths", help="a worst-path report whose horizontal loop slack replaces the flow's")
    arguments = parser.parse_args()
    figures = read_summary(arguments.summary)

    # the fast grade holds the loop on the sign-off's extraction and keeps the flow's figure beside it
    if arguments.loop_paths:
        if "horizontal_loop_slack_ps" in figures:
            print(f"INFO horizontal_loop_slack_flow_ps {figures['horizontal_loop_slack_ps']:g} (flow, router's aim)")
        figures["horizontal_loop_slack_ps"] = read_loop_slack(arguments.loop_paths)
        print(f"INFO horizontal_loop_slack_ps from {arguments.loop_paths}")

    misses = 0
    for name, kind, bound, meaning in LIMITS:
        if name not in figures:
            print(f"MISS {name}: not in {arguments.summary} ({meaning})")
            misses += 1
            continue
        value = figures[name]
        kept = value <= bound if kind == "max" else value >= bound
        print(f"{'PASS' if kept else 'MISS'} {name} {value:g} ({kind} {bound:g}, {meaning})")
        misses += not kept

    for name in REPORTED:
        if name not in figures:
            print(f"MISS {name}: not in {arguments.summary}")
            misses += 1
        else:
            print(f"INFO {name} {figures[name]:g}")

    print("TARGETS PASS" if misses == 0 else f"TARGETS FAIL: {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
