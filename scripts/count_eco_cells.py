#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
# A spare counts as used when any of its pins is on another net afterwards.
SPARE = re.compile(r"^spare_\d+_")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "assign"}


def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name(token):
    return token[1:] if token.startswith("\\") else token


def expression(stream, position):
    """Reads a net expression up to its closing parenthesis and returns it as plain text."""
    depth = 0
    parts = []
    while True:
        token = stream[position]
        if token == "(":
            depth += 1
        elif token == ")":
            if depth == 0:
                return " ".join(parts), position
            depth -= 1
        parts.append(name(token))
        position += 1


def cells(path, top):
    """Maps each instance of the top module to its master and its pins' nets."""
    stream = tokens(path)
    found = {}
    position = 0
    inside = False
    while position < len(stream):
        token = stream[position]
        if token == "module":
            inside = name(stream[position + 1]) == top
            position = stream.index(";", position) + 1
            continue
        if token == "endmodule":
            inside = False
            position += 1
            continue
        if not inside or token in DECLARATIONS:
            position = stream.index(";", position) + 1
            continue
        master, instance = name(token), name(stream[position + 1])
        if stream[position + 2] != "(":
            raise ValueError(f"{path}: cannot read the statement at {master} {instance}")
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            if stream[position] != "." or stream[position + 2] != "(":
                raise ValueError(f"{path}: cannot read the pins of {instance}")
            pin = name(stream[position + 1])
            net, position = expression(stream, position + 3)
            if net:
                pins[pin] = net
            position += 1
        if stream[position + 1] != ";":
            raise ValueError(f"{path}: no semicolon after {instance}")
        if instance in found:
            raise ValueError(f"{path}: {instance} appears twice")
        found[instance] = (master, pins)
        position += 2
    if not found:
        raise ValueError(f"{path}: module {top} has no cells")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="eeu")
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        before = cells(arguments.before, arguments.top)
        after = cells(arguments.after, arguments.top)
    except (OSError, ValueError) as error:
        print(f"COUNT ECO CELLS FAIL {error}")
        return 1

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(cell for cell in set(before) & set(after) if before[cell][0] != after[cell][0])
    changed = sorted(cell for cell in set(before) & set(after) if before[cell][1] != after[cell][1])
    spares = [cell for cell in changed if SPARE.match(cell)]
    others = [cell for cell in changed if not SPARE.match(cell)]

    lines = []
    for cell in changed:
        master, pins = after[cell]
        old = before[cell][1]
        moves = [f"{pin} {old.get(pin, '-')} -> {pins.get(pin, '-')}"
                 for pin in sorted(set(old) | set(pins)) if old.get(pin) != pins.get(pin)]
        lines.append(f"{'spare' if SPARE.match(cell) else 'load '} {cell} ({master}): {'; '.join(moves)}")
    lines.append(f"spare_cells_used {len(spares)}")
    lines.append(f"other_cells_rewired {len(others)}")
    lines.append(f"cells_added {len(added)}")
    lines.append(f"cells_removed {len(removed)}")
    lines.append(f"cells_resized {len(resized)}")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")

    failures = []
    if len(spares) > arguments.limit:
        failures.append(f"{len(spares)} spare cells used, at most {arguments.limit}")
    for label, names in (("added", added), ("removed", removed), ("given another master", resized)):
        if names:
            failures.append(f"{len(names)} cells {label}: {' '.join(names[:5])}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("COUNT ECO CELLS FAIL")
        return 1
    print("COUNT ECO CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
