#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

# DERIVATION
# A pin's figure is the top's share of 430 ps, 10 ps more, and the partition's side at that pin at
# SS, rounded down to whole ps (bus plan, section Port budgets). The side is the bank's own, at the
# port of the pin, from the bank's routed database and constraints: every bank is one layout.
CORNER = "SS"
TOP_SHARE = 430
ADDED = 10

# A figure within the 10 ps added of its derivation, either way, keeps the top's part of the pin's
# paths within its share, so it stands; one further off is stale.
TOLERANCE = ADDED

# THE TOP'S OWN HOPS
# Each bank port that faces the top's own registers, and the banks whose copy of it does (bus plan,
# section Buses): the west strip feeds the hit bus and park lanes into u_bank0 and u_bank2
# and takes their hit credits and u_bank0's slot release; the north strip feeds the fills and the
# request credits into u_bank0 and u_bank1 and takes their line requests.
INSTANCES = {
    "hit_w_in": ("u_bank0", "u_bank2"),
    "park_w_in": ("u_bank0", "u_bank2"),
    "fill_n_in": ("u_bank0", "u_bank1"),
    "reqcr_n_in": ("u_bank0", "u_bank1"),
    "req_n_own_out": ("u_bank0", "u_bank1"),
    "req_n_fwd_out": ("u_bank0", "u_bank1"),
    "hitcr_w_out": ("u_bank0", "u_bank2"),
    "rel_w_out": ("u_bank0",),
}
LEVEL = "hau_bank"

# REPORT LINES
SIDE = re.compile(r"^side (?P<corner>SS|FF) (?P<level>\w+), (?P<part>driver|receiver) (?P<time>-?\d+\.\d) ps "
                  r"at (?P<port>(?P<bus>\w+)\[\d+\])$")
NO_PATH = re.compile(r"^untimed (?P<corner>SS|FF) (?P<level>\w+), no timed path through (?P<port>\S+)$")
FAILED = re.compile(r"^FAIL (?P<corner>SS|FF) (?P<level>\w+), .*$")
HEADER = re.compile(r"^\w+ sides at (SS|FF) from \S+ with \S+$")


def read_report(path):
    """Sides by top pin at the corner, pins without a path, and the report's faults."""
    sides = {}
    untimed = {}
    faults = []
    seen = set()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip() or HEADER.match(line):
                continue
            side = SIDE.match(line)
            no_path = NO_PATH.match(line)
            match = side or no_path
            if match and (match["level"] != LEVEL or match["corner"] != CORNER):
                faults.append(f"line {number} is not of {LEVEL} at {CORNER}: {line}")
                continue
            if side:
                if side["port"] in seen:
                    faults.append(f"line {number} repeats {side['port']}")
                    continue
                seen.add(side["port"])
                if side["bus"] not in INSTANCES:
                    faults.append(f"line {number}: {side['bus']} is no port of the top's own hops")
                    continue
                for instance in INSTANCES[side["bus"]]:
                    sides[f"{instance}/{side['port']}"] = {
                        "part": side["part"], "time": float(side["time"]), "line": number}
                continue
            if no_path:
                bus = re.sub(r"\[\d+\]$", "", no_path["port"])
                for instance in INSTANCES.get(bus, ()):
                    untimed[f"{instance}/{no_path['port']}"] = number
                continue
            if FAILED.match(line):
                faults.append(f"line {number}: {line}")
                continue
            faults.append(f"line {number} not parsed: {line}")
    for bus in INSTANCES:
        if not any(port.startswith(bus + "[") for port in seen):
            faults.append(f"no side of {bus}")
    return sides, untimed, faults


def derive(time):
    return math.floor(TOP_SHARE + ADDED + time)


def tcl_words(text):
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise ValueError("unbalanced braces in flow_budgets")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            word = re.match(r"[^\s{}]+", text[position:])
            if not word:
                raise ValueError(f"flow_budgets: can't read '{text[position:position + 20]}'")
            words.append(word.group(0))
            position += len(word.group(0))


def read_budgets(path):
    """The pairs of flow_budgets in a Tcl file, in their order."""
    with open(path) as settings:
        text = settings.read()
    start = re.search(r"^set flow_budgets \{", text, re.M)
    if not start:
        raise ValueError(f"{path}: no 'set flow_budgets {{' line")
    depth = 1
    for end in range(start.end(), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    if depth:
        raise ValueError(f"{path}: flow_budgets not closed")
    words = tcl_words(text[start.end():end])
    if not words or len(words) % 2:
        raise ValueError(f"{path}: flow_budgets is not a list of pairs")
    budgets = []
    for pin, figure in zip(words[::2], words[1::2]):
        if not re.fullmatch(r"\d+", figure):
            raise ValueError(f"{path}: figure '{figure}' of {pin} is not a whole number of ps")
        if not re.fullmatch(r"[A-Za-z_][\w.]*(?:/[A-Za-z_][\w.]*)*(?:\[\d+\])?", pin):
            raise ValueError(f"{path}: '{pin}' is not one pin")
        budgets.append((pin, int(figure)))
    return budgets


def write_budgets(path, sides, source):
    hops = {group_of(pin) for pin in sides}
    lines = [
        "# FLOW BUDGETS OF THE TOP'S OWN HOPS, ONE PER PARTITION PIN",
        "# Generated by scripts/flow_budget.py (make flow-budgets); edit the generator, not this file.",
        f"# Each figure is {TOP_SHARE + ADDED} ps plus the partition's side at the pin at {CORNER}, "
        "rounded down (bus plan,",
        "# section Port budgets), from the bank's sides (scripts/partition_sides.tcl) of",
        f"# {source}.",
        "# make check-flow-budget compares them with the bank's sides at hand.",
        "set flow_budgets {",
    ]
    for pin, side in sides.items():
        lines.append(f"  {{{pin}}} {derive(side['time'])}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"flow budgets: {len(sides)} pins in {len(hops)} groups written to {path}")


def group_of(pin):
    return re.sub(r"\[\d+\]$", "[*]", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the bank's sides from scripts/partition_sides.tcl")
    parser.add_argument("--setup", help="the top's flow budgets to compare with the report")
    parser.add_argument("--write", help="write the budgets derived from the report to this file")
    parser.add_argument("--source", default="the layouts at hand",
                        help="what the report was made from, for the written file's header")
    args = parser.parse_args()
    if bool(args.setup) == bool(args.write):
        parser.error("give one of --setup and --write")

    if not os.path.isfile(args.report):
        print(f"FAIL flow budget: no report of the bank's sides at {args.report}")
        return 1
    try:
        sides, untimed, faults = read_report(args.report)
        budgets = [] if args.write else read_budgets(args.setup)
    except (OSError, ValueError) as error:
        print(f"FAIL flow budget: {error}")
        return 1

    report_name = os.path.basename(args.report)
    failed = False
    for fault in faults:
        print(f"FAIL flow budget report {report_name} {fault}")
        failed = True
    if args.write:
        if failed:
            print(f"flow budgets not written: the report has faults")
            return 1
        write_budgets(args.write, sides, args.source)
        return 0

    print(f"flow budgets of {args.setup} against {args.report} ({CORNER})")
    # Verdicts by group of pins, each pin that is off named with its report line.
    groups = {}
    for pin, figure in budgets:
        group = groups.setdefault(group_of(pin), {"pins": 0, "off": [], "largest": None})
        group["pins"] += 1
        side = sides.get(pin)
        if side is None:
            where = f"line {untimed[pin]}: no timed path" if pin in untimed else "no side line"
            group["off"].append(f"{pin}: {figure} ps in the settings, no {CORNER} side in "
                                f"{report_name} ({where})")
            continue
        derived = derive(side["time"])
        offset = figure - derived
        if group["largest"] is None or abs(offset) > abs(group["largest"][0]):
            group["largest"] = (offset, pin)
        if abs(offset) > TOLERANCE:
            group["off"].append(f"{pin}: {figure} ps in the settings, derived {derived} ps = "
                                f"{TOP_SHARE + ADDED} + {side['part']} {side['time']:.1f}, "
                                f"{abs(offset)} ps {'over' if offset > 0 else 'under'} "
                                f"({report_name} line {side['line']})")
    listed = {pin for pin, _ in budgets}
    for pin, side in sides.items():
        if pin not in listed:
            group = groups.setdefault(group_of(pin), {"pins": 0, "off": [], "largest": None})
            group["off"].append(f"{pin}: no budget in the settings, derived {derive(side['time'])} ps "
                                f"({report_name} line {side['line']})")

    for name, group in groups.items():
        largest = ""
        if group["largest"] is not None:
            offset, pin = group["largest"]
            largest = f", largest offset {offset:+d} ps at {pin}"
        if group["off"]:
            failed = True
            print(f"FAIL flow budget {name}: {len(group['off'])} of {group['pins']} pins off their "
                  f"derivation by more than {TOLERANCE} ps or without one{largest}")
            for line in group["off"]:
                print(f"  {line}")
        else:
            print(f"pass flow budget {name}: {group['pins']} pins within {TOLERANCE} ps of their "
                  f"derivation{largest}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
