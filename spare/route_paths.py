#!/usr/bin/env python3
"""Wiring of the spare tie nets and leaf branches from the scratch DEFs, one path a line, for the database stage."""
import argparse
import sys


def net_entries(lines, names):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    found = {}
    current = None
    for line in lines[start + 1:]:
        if line.startswith("END NETS"):
            break
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            if current in names:
                found[current] = []
        if current in found:
            found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return found


def paths(name, text):
    # each path: its layer, then points (x y or x y ext), via names and patches (RECT dx1 dy1 dx2 dy2)
    routing = text.split("+ ROUTED", 1)
    if len(routing) != 2:
        raise SystemExit(f"{name} has no wiring in the scratch DEF")
    tokens = routing[1].replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    result = []
    index = 0
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            index += 1
            continue
        if token.startswith("+"):
            break
        layer = token
        items = []
        index += 1
        while index < len(tokens) and tokens[index] != "NEW" and not tokens[index].startswith("+"):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise SystemExit(f"{name}: unparsed point ( {' '.join(values)} )")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                items.append(("P", x, y) if len(values) == 2 else ("E", x, y, int(values[2])))
                index = end + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise SystemExit(f"{name}: unparsed patch")
                items.append(("R", *(int(value) for value in tokens[index + 2:index + 6])))
                index += 7
            elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                raise SystemExit(f"{name}: {token} in the wiring is not taken")
            else:
                items.append(("V", token))
                index += 1
        result.append((layer, items))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ties", help="scratch DEF of the ties' pass")
    parser.add_argument("scratch", help="scratch DEF of the branches' pass")
    parser.add_argument("nets")
    parser.add_argument("branches", help="leaf and branch net of each leaf that gained spare sinks")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as file:
        wanted = [line.strip() for line in file if line.strip()]
    with open(args.branches) as file:
        branches = dict(line.split() for line in file if line.strip())
    stray = [leaf for leaf in branches if leaf not in wanted]
    if stray:
        raise SystemExit(f"branch of a net that is not to be routed: {' '.join(stray[:5])}")

    # a leaf keeps its wiring and gains its branch's; a tie net takes its own
    sources = {name: branches.get(name, name) for name in wanted}
    entries = {}
    for path, names in ((args.ties, [sources[name] for name in wanted if name not in branches]),
                        (args.scratch, list(branches.values()))):
        with open(path) as file:
            found = net_entries(file.readlines(), set(names))
        missing = [name for name in names if name not in found]
        if missing:
            raise SystemExit(f"{len(missing)} nets are not in {path}: {' '.join(missing[:5])}")
        entries.update(found)

    count = 0
    with open(args.output, "w") as file:
        for name in wanted:
            for layer, items in paths(sources[name], "".join(entries[sources[name]])):
                file.write(" ".join([name, layer] + [" ".join(str(value) for value in item) for item in items]) + "\n")
                count += 1
    print(f"{count} paths of {len(wanted) - len(branches)} tie nets and {len(branches)} leaf branches in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
