#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

# DERIVATION
# A group's figure is the top's share of 430 ps, 10 ps more, and the partition's side of the worst
# SS path of its hop, rounded down to whole ps (bus plan, section Port budgets).
CORNER = "SS"
TOP_SHARE = 430
ADDED = 10

# The worst path of a hop moves to another bit whenever the top is built again, and its partition
# side with it (the fill receiver into u_bank0 read 137.0 ps on a4b6666 and 164.1 on 3fac466). A
# figure within the 10 ps added of its derivation, either way, keeps the top's part of that path
# within its share, so it stands; one further off is stale.
TOLERANCE = ADDED

# HOPS OF EACH GROUP
# Each group's hop as the bus budget check names it. A strip stands for the top's own registers.
HOPS = {
    "u_bank0/hit_w_in[*]": "hit, north row: west strip to u_bank0",
    "u_bank2/hit_w_in[*]": "hit, south row: west strip to u_bank2",
    "u_bank0/park_w_in[*]": "park lane A: west strip to u_bank0",
    "u_bank2/park_w_in[*]": "park lane B: west strip to u_bank2",
    "u_bank0/fill_n_in[*]": "fill: north strip to u_bank0",
    "u_bank1/fill_n_in[*]": "fill: north strip to u_bank1",
    "u_bank0/reqcr_n_in[*]": "request credits, west column: north strip to u_bank0",
    "u_bank1/reqcr_n_in[*]": "request credits, east column: north strip to u_bank1",
    "u_bank0/req_n_own_out[*] u_bank0/req_n_fwd_out[*]": "line request, west column: u_bank0 to north strip",
    "u_bank1/req_n_own_out[*] u_bank1/req_n_fwd_out[*]": "line request, east column: u_bank1 to north strip",
    "u_bank0/hitcr_w_out[*]": "hit credits, north row: u_bank0 to west strip",
    "u_bank2/hitcr_w_out[*]": "hit credits, south row: u_bank2 to west strip",
}

# REPORT LINES
HOP = r"(?P<hop>[^:]+: .+? to .+?)"
PART = re.compile(rf"^(pass|FAIL) (?P<corner>SS|FF) setup {HOP}, "
                  r"(?P<part>driver and channel|channel and receiver|driver|channel|receiver) "
                  r"(?P<time>-?\d+\.\d) ps(?: \(.*\))?, budget \d+, margin -?\d+\.\d$")
PATH = re.compile(rf"^(pass|FAIL) (SS|FF) setup {HOP}, path -?\d+\.\d ps, budget \d+, "
                  r"slack -?\d+\.\d, from \S+ to \S+$")
HOLD = re.compile(rf"^(pass|FAIL) FF hold {HOP}, slack -?\d+\.\d ps, from \S+ to \S+$")
UNTIMED = re.compile(rf"^FAIL (?P<corner>SS|FF) (?:(?:setup|hold) )?{HOP}, "
                     r"(?:no pins match .*|no register-to-register path through .*|path not split: .*)$")
WHOLE = re.compile(r"^FAIL (?P<corner>SS|FF) "
                   r"(?:views missing: .*|\S+ has estimated parasitics only|clock ideal, .*)$")
HEADER = re.compile(r"^(\S+ parasitics: .*|clock: propagated)$")


def read_report(path):
    """Side times by (hop, part) at the corner, the hops that could not be timed, and faults."""
    times = {}
    untimed = {}
    faults = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip() or HEADER.match(line) or PATH.match(line) or HOLD.match(line):
                continue
            part = PART.match(line)
            if part:
                if part["corner"] == CORNER:
                    key = (part["hop"], part["part"])
                    if key in times:
                        faults.append(f"line {number} repeats {part['hop']}, {part['part']} "
                                      f"(first at line {times[key][1]})")
                    else:
                        times[key] = (float(part["time"]), number, line)
                continue
            failed = UNTIMED.match(line)
            if failed:
                if failed["corner"] == CORNER:
                    untimed.setdefault(failed["hop"], (number, line))
                continue
            whole = WHOLE.match(line)
            if whole:
                if whole["corner"] == CORNER:
                    faults.append(f"line {number}: {line}")
                continue
            faults.append(f"line {number} not parsed: {line}")
    return times, untimed, faults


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
    """The pairs of flow_budgets in a level's settings, in their order."""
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
    for group, figure in zip(words[::2], words[1::2]):
        if not re.fullmatch(r"\d+", figure):
            raise ValueError(f"{path}: figure '{figure}' of {group} is not a whole number of ps")
        budgets.append((" ".join(group.split()), int(figure)))
    return budgets


def side_of(hop):
    """The partition's side of a hop from or into the top's own registers."""
    driver, receiver = hop.split(": ", 1)[1].split(" to ")
    if driver.endswith(" strip") and not receiver.endswith(" strip"):
        return "receiver"
    if receiver.endswith(" strip") and not driver.endswith(" strip"):
        return "driver"
    raise ValueError(f"{hop} is not a hop between a bank and the top's own registers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the bus budget check's report at SS")
    parser.add_argument("--setup", required=True, help="the top's layout settings with flow_budgets")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        print(f"FAIL flow budget: no bus budget report at {args.report}")
        return 1
    try:
        budgets = read_budgets(args.setup)
        times, untimed, faults = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL flow budget: {error}")
        return 1

    report_name = os.path.basename(args.report)
    print(f"flow budgets of {args.setup} against {args.report} ({CORNER})")
    failed = False
    for fault in faults:
        print(f"FAIL flow budget report {report_name} {fault}")
        failed = True

    # Every bank is one layout, so a port out of a bank takes the least driver time over every
    # bank whose copy of that port drives the top, as the figures of a4b6666 did.
    def port(group):
        return re.sub(r"\bu_bank\d/", "u_bank*/", group)

    for group, figure in budgets:
        hop = HOPS.get(group)
        if hop is None:
            print(f"FAIL flow budget {group}: {figure} ps in the settings, "
                  "no hop of the bus budget check known for it")
            failed = True
            continue
        side = side_of(hop)
        if side == "driver":
            hops = [HOPS[other] for other in HOPS if port(other) == port(group)]
        else:
            hops = [hop]

        missing = [name for name in hops if (name, side) not in times]
        if missing:
            for name in missing:
                reason = f"line {untimed[name][0]}: {untimed[name][1]}" if name in untimed else "no line"
                print(f"FAIL flow budget {group}: {figure} ps in the settings, no {CORNER} {side} time of "
                      f"{name} in {report_name} ({reason})")
            failed = True
            continue

        used = [times[(name, side)] for name in hops]
        least = min(time for time, _, _ in used)
        exact = TOP_SHARE + ADDED + least
        derived = math.floor(exact)
        verdict = "pass" if abs(figure - derived) <= TOLERANCE else "FAIL"
        failed |= verdict == "FAIL"
        numbers = ", ".join(str(number) for _, number, _ in used)
        basis = f"{side} {least:.1f}" if len(used) == 1 else \
            f"least {side} {least:.1f} of {', '.join(f'{time:.1f}' for time, _, _ in used)}"
        offset = ""
        if figure != derived:
            offset = f", {abs(figure - derived)} ps {'over' if figure > derived else 'under'}"
        lines = "lines" if len(used) > 1 else "line"
        print(f"{verdict} flow budget {group}: {figure} ps in the settings, derived {derived} ps "
              f"= {TOP_SHARE + ADDED} + {basis}{offset} ({report_name} {lines} {numbers})")
        for _, number, line in used:
            print(f"  {number}: {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
