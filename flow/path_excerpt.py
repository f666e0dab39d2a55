import argparse
import re
import sys
import textwrap

HEADER = ["group", "side", "corner", "mode", "parasitics", "slack_ps", "clock", "period_ps", "start", "end", "stages"]

# groups in the order of the excerpt, with the names that it prints
GROUPS = (
    ("all", "setup", "SS", "func", "all paths"),
    ("horizontal_loop", "setup", "SS", "func", "horizontal loop"),
    ("sram_read", "setup", "SS", "func", "SRAM read capture"),
    ("sram_inputs", "setup", "SS", "func", "into the SRAMs"),
    ("px_inputs", "setup", "SS", "func", "px_ inputs"),
    ("res_outputs", "setup", "SS", "func", "res_ outputs"),
    ("ahb_inputs", "setup", "SS", "func", "ahb_ inputs"),
    ("ahb_outputs", "setup", "SS", "func", "ahb_ outputs"),
    ("apply_request", "setup", "SS", "func", "apply request into clk"),
    ("status_levels", "setup", "SS", "func", "status levels into hclk"),
    ("applied_set", "setup", "SS", "func", "applied set into clk"),
    ("hresetn", "setup", "SS", "func", "hresetn into its synchronizer"),
    ("scan_enable", "setup", "SS", "shift", "scan_en tree"),
    ("all", "hold", "FF", "func", "all paths"),
    ("sram_read", "hold", "FF", "func", "SRAM read capture"),
    ("sram_inputs", "hold", "FF", "func", "into the SRAMs"),
    ("ahb_inputs", "hold", "FF", "func", "ahb_ inputs"),
    ("ahb_outputs", "hold", "FF", "func", "ahb_ outputs"),
)

# setup slack under this share of the capture clock's period is flagged
MARGIN_SHARE = 0.05

NUMBER = r"-?\d+\.\d+"
STAGE = re.compile(rf"^(?:cell (?P<cell>\S+) (?P<master>\S+)|net (?P<net>\S+)) (?P<delay>{NUMBER})$")


def fail(message):
    sys.exit(f"path_excerpt: {message}")


def read_report(path, rows):
    with open(path) as report:
        lines = report.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: not a path report (header expected)")

    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < len(HEADER) or len(fields) > len(HEADER) + 4:
            fail(f"{path}:{number}: cannot read '{line}' ({len(fields)} fields)")
        group, side, corner, mode, parasitics, slack, clock, period, start, end = fields[:10]
        if side not in ("setup", "hold") or corner not in ("SS", "FF", "TT") or mode not in ("func", "shift"):
            fail(f"{path}:{number}: cannot read '{line}' (side, corner or mode)")
        if not re.fullmatch(NUMBER, slack) or not re.fullmatch(NUMBER, period) or float(period) <= 0:
            fail(f"{path}:{number}: cannot read '{line}' (slack or period)")
        stages = []
        for text in fields[10:]:
            match = STAGE.match(text)
            if not match:
                fail(f"{path}:{number}: cannot read the stage '{text}'")
            stages.append(match)
        key = (group, side, corner, mode)
        if key in rows:
            fail(f"{path}:{number}: {group} {side} at {corner} in {mode} is reported twice")
        rows[key] = {
            "parasitics": parasitics,
            "slack": float(slack),
            "clock": clock,
            "period": float(period),
            "start": start,
            "end": end,
            "stages": stages,
        }


def flagged(row, side):
    return side == "setup" and row["slack"] < MARGIN_SHARE * row["period"]


def prose(name):
    return name.replace("_ ", "\\_ ")


def stage_prose(stage):
    if stage["cell"]:
        return f"the cell ``{stage['cell']}`` ({stage['master']}) at {float(stage['delay']):.1f} ps"
    return f"the net ``{stage['net']}`` at {float(stage['delay']):.1f} ps"


def stage_text(stage):
    if stage["cell"]:
        return f"{float(stage['delay']):7.1f}  cell {stage['cell']} ({stage['master']})"
    return f"{float(stage['delay']):7.1f}  net {stage['net']}"


def excerpt(rows):
    parasitics = " and ".join(f"``{name}``" for name in sorted({row["parasitics"] for row in rows.values()}))
    introduction = (
        "The table gives the worst path of each group on the final routed database, timed one corner a session "
        f"with the sign-off constraints and the parasitics of {parasitics}. Setup is at SS and hold at FF, and at "
        "SS for all paths as well, in mode func unless the check says shift."
    )
    lines = ["Worst paths by group", "--------------------", ""]
    lines += textwrap.wrap(introduction, 100, break_on_hyphens=False)
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - group",
        "     - check",
        "     - slack (ps)",
        "     - start",
        "     - end",
    ]
    for group, side, corner, mode, name in GROUPS:
        row = rows[(group, side, corner, mode)]
        check = f"{side} {corner}" + (f" {mode}" if mode != "func" else "")
        slack = f"{row['slack']:+.1f}" + (" (under 5%)" if flagged(row, side) else "")
        lines += [
            f"   * - {prose(name)}",
            f"     - {check}",
            f"     - {slack}",
            f"     - ``{row['start']}``",
            f"     - ``{row['end']}``",
        ]

    limited = [(name, rows[(group, side, corner, mode)]) for group, side, corner, mode, name in GROUPS
               if flagged(rows[(group, side, corner, mode)], side)]
    lines.append("")
    if limited:
        lines.append("Setup slack under 5% of the capture clock's period:")
        lines.append("")
        for name, row in limited:
            margin = MARGIN_SHARE * row["period"]
            lines.append(f"- {prose(name)}, {row['slack']:+.1f} ps against {margin:.1f} ps of the "
                         f"{row['period']:.1f} ps {row['clock']} period, largest stage {stage_prose(row['stages'][0])}")
    else:
        lines.append("Every setup group keeps at least 5% of its capture clock's period.")

    lines += ["", "The largest stages of each path, in ps:", "", ".. code-block:: text", ""]
    for group, side, corner, mode, name in GROUPS:
        row = rows[(group, side, corner, mode)]
        lines.append(f"   {name}, {side} {corner} {mode}, {row['slack']:+.1f} ps")
        lines += [f"   {stage_text(stage)}" for stage in row["stages"]]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="path reports of the sessions")
    parser.add_argument("--output", required=True, help="reStructuredText excerpt to write")
    arguments = parser.parse_args()

    rows = {}
    for path in arguments.reports:
        read_report(path, rows)
    missing = [f"{group} {side} at {corner} in {mode}" for group, side, corner, mode, _ in GROUPS
               if (group, side, corner, mode) not in rows]
    if missing:
        fail(f"no path for {', '.join(missing)}")

    with open(arguments.output, "w") as output:
        output.write(excerpt(rows) + "\n")
    for group, side, corner, mode, name in GROUPS:
        row = rows[(group, side, corner, mode)]
        if flagged(row, side):
            print(f"under 5%: {name} {row['slack']:+.1f} ps of {row['period']:.1f} ps")
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
