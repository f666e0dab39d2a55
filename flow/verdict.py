import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)(\s.*)?")


def verdict(path):
    try:
        lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        return None, f"cannot be read ({error.strerror})"
    if not lines:
        return None, "is empty"

    # the sign-off prints its verdict last, so anything after it means the run was cut short
    match = VERDICT.fullmatch(lines[-1])
    if not match:
        return None, f"ends without a verdict: {lines[-1]}"
    return match.group(1), lines[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outputs", nargs="+", help="standard output of signoff run")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.outputs:
        word, line = verdict(path)
        print(f"{path}: {line}")
        failed += word != "PASS"
    if failed:
        print(f"{failed} of {len(arguments.outputs)} sign-off runs are not SIGNOFF PASS")
        return 1
    print(f"all {len(arguments.outputs)} sign-off runs end in SIGNOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
