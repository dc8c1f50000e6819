#!/usr/bin/env python3
"""Cells that a layout adds to and takes from its start, by kind, from the two DEF files."""
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)")


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                cells[name] = (master, int(x), int(y))
    return cells


def kind(name, master, removed=False):
    if master.startswith("FILLER"):
        return "fillers"
    if "ANTENNA" in master or "DIODE" in master:
        return "antenna diodes"
    if master.startswith("HB"):
        return "hold cells"
    if removed:
        return "old cones"
    if name.startswith("eco_"):
        return "patch cones"
    return "repair buffers"


def main():
    start, final = (components(path) for path in sys.argv[1:3])
    added = collections.Counter(kind(name, cell[0]) for name, cell in final.items() if name not in start or
                                start[name][1:] != cell[1:])
    removed = collections.Counter(kind(name, cell[0], True) for name, cell in start.items() if name not in final or
                                  final[name][1:] != cell[1:])
    resized = sum(1 for name, cell in final.items() if name in start and start[name][1:] == cell[1:]
                  and start[name][0] != cell[0] and kind(name, cell[0]) != "fillers")
    for label, counts in (("added", added), ("removed", removed)):
        logic = sum(count for group, count in counts.items() if group not in ("fillers", "antenna diodes"))
        groups = ", ".join(f"{group} {counts[group]}" for group in sorted(counts))
        print(f"{label}: logic {logic} ({groups})")
    print(f"start cells resized in place: {resized}")


if __name__ == "__main__":
    main()
