#!/usr/bin/env python3
"""Worst slack of each path group against a reference build's, within a bound in ps."""
import argparse
import csv
import sys
from pathlib import Path

SESSIONS = ("SS_func.tsv", "SS_shift.tsv", "FF_func.tsv")


def read_groups(folder):
    groups = {}
    for name in SESSIONS:
        path = Path(folder) / name
        if not path.exists():
            raise SystemExit(f"{path} is missing")
        with open(path, newline="") as file:
            for row in csv.DictReader(file, delimiter="\t"):
                key = (row["group"], row["side"], row["corner"], row["mode"])
                try:
                    groups[key] = float(row["slack_ps"])
                except ValueError:
                    raise SystemExit(f"{path}: group {row['group']} has no slack ({row['slack_ps']})")
    if not groups:
        raise SystemExit(f"{folder} holds no path group")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="folder of the reference build's path tables")
    parser.add_argument("build", help="folder of the path tables to judge")
    parser.add_argument("--within", type=float, default=2.0, help="largest change of a group's slack (ps)")
    parser.add_argument("--report-only", default="", help="groups, comma-separated, that are printed but not judged")
    args = parser.parse_args()
    reported = {name for name in args.report_only.split(",") if name}

    reference = read_groups(args.reference)
    build = read_groups(args.build)
    missed = 0
    print(f"{'group':16s} {'check':12s} {'reference':>10s} {'build':>10s} {'change':>8s}")
    for key in sorted(reference):
        group, side, corner, mode = key
        check = f"{side} {corner}" + ("" if mode == "func" else f" {mode}")
        if key not in build:
            print(f"{group:16s} {check:12s} {reference[key]:10.1f} {'missing':>10s}")
            missed += 1
            continue
        change = build[key] - reference[key]
        if group in reported:
            flag = "  reported"
        else:
            flag = "" if abs(change) <= args.within else "  over the bound"
            missed += bool(flag)
        print(f"{group:16s} {check:12s} {reference[key]:10.1f} {build[key]:10.1f} {change:+8.1f}{flag}")
    if missed:
        print(f"FAIL: {missed} path groups differ from the reference by more than {args.within} ps or are missing")
        return 1
    judged = sum(1 for key in reference if key[0] not in reported)
    print(f"PASS: all {judged} judged path groups within {args.within} ps of the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
