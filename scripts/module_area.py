#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

PLAN_CELLS = {"hau_bank": 58000, "hau_finish": 70000, "hau_top": 30000}
PLAN_COPIES = {"hau_bank": 4, "hau_finish": 1, "hau_top": 1}
PLAN_AREA_PER_CELL = 0.17
UNMAPPED_LIMIT = 0.005

# modules split one level deeper
DEEPER = {"hau_finish": ("u_pipe",)}

# LAYOUT CATEGORIES
# A routed cell whose name the synthesized netlist does not hold was added by the layout. Its
# category comes from its name prefix, else from its master. The first match wins.
LAYOUT_PREFIXES = [
    ("clock tree", r"clkbuf|clock_|.*clk_buffer$"),
    ("clock gate copies", r".*_clone\d+$"),
    ("hold cells", r"hold"),
    ("repair buffers", r"rebuffer|load_slew|split|input|output|port_buffer|wire|max_length|max_cap"),
    ("remapped logic", r"remap"),
]
LAYOUT_MASTERS = [
    ("tie cells", r"TIE"),
    ("hold cells", r"HB"),
    ("other buffers", r"BUF|INV"),
]
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}

ANONYMOUS = re.compile(r"_\d+_")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.DOTALL)
PIN = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(,|$)")
NET = re.compile(r"\s*(?:(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?|\d+'[bBhH][0-9a-fA-FxXzZ]+)\s*(,|$)")


class ReadError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"#[^\n]*", "", stream.read())
        if not re.search(r"^\s*END\s+LIBRARY\b", text, re.MULTILINE):
            raise ReadError(f"{path}: no END LIBRARY, the file is cut short")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            if not size or not kind:
                raise ReadError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            outputs = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                if re.search(r"\bDIRECTION\s+OUTPUT\b", pin.group(2)):
                    outputs.add(pin.group(1))
            masters[match.group(1)] = {"area": float(size.group(1)) * float(size.group(2)),
                                       "class": kind.group(1).split(), "outputs": outputs}
    return masters


# NETLIST
def read_netlist(path, masters):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), stream.read(), flags=re.DOTALL)
    cells = {}
    modules = 0
    line = 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if words[0] in ("module", "endmodule"):
            modules += words.count("module")
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise ReadError(f"{path}:{start}: unparsed statement {' '.join(words[:3])}")
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master not in masters:
            raise ReadError(f"{path}:{start}: no LEF for master {master} of {name}")
        cells[name] = (master, read_pins(match.group(3), path, start))
    if modules != 1:
        raise ReadError(f"{path}: {modules} modules, one expected")
    if not cells:
        raise ReadError(f"{path}: no cells")
    return cells


def read_pins(text, path, line):
    pins = {}
    position = 0
    while position < len(text.rstrip()):
        match = PIN.match(text, position)
        if not match:
            raise ReadError(f"{path}:{line}: unparsed connection {text[position:position + 40].strip()}")
        nets = []
        inside = match.group(2).strip().strip("{}")
        place = 0
        while place < len(inside.rstrip()):
            net = NET.match(inside, place)
            if not net:
                raise ReadError(f"{path}:{line}: unparsed net {inside[place:place + 40].strip()}")
            if net.group(1):
                nets.append(net.group(1).lstrip("\\") + (net.group(2) or "").replace(" ", ""))
            place = net.end()
        pins[match.group(1)] = nets
        position = match.end()
    return pins


# MODULES
def module_of(name, level):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    ends = [index for index, part in enumerate(parts[:-1]) if part.startswith("u_")]
    if not ends:
        return "(own)"
    module = ".".join(parts[:ends[0] + 1])
    if module in DEEPER.get(level, ()):
        return ".".join(parts[:ends[1] + 1]) if len(ends) > 1 else module + " (own)"
    return module


# Synthesis names registers, clock gates and macros by their RTL instance path and leaves most
# logic cells anonymous. Such a cell takes the module of the nearest named cells that it feeds, or
# of those that drive it where the cells it feeds lie in another first-level module. A FIFO's read
# mux thus stays with the FIFO, and the first stage of an adder with the adder.
def attribute(cells, masters, level):
    # drivers and loads
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in masters[master]["outputs"]:
                for net in nets:
                    driver[net] = name
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in masters[master]["outputs"]:
                continue
            for net in nets:
                if net in driver:
                    fanout[driver[net]].append(name)
                    fanin[name].append(driver[net])

    # named cells, partitions left out
    named = {}
    for name, (master, _) in cells.items():
        if not ANONYMOUS.fullmatch(name) and not partition(name, master, masters):
            named[name] = module_of(name, level)
    by_loads = spread(named, fanin)
    by_drivers = spread(named, fanout)

    # connected cells
    modules = dict(named)
    how = Counter({"by name": len(named)})
    for name in cells:
        if name in named or partition(name, cells[name][0], masters):
            continue
        load_side = by_loads.get(name)
        driver_side = by_drivers.get(name)
        if load_side and driver_side and first_level(load_side) != first_level(driver_side):
            modules[name] = driver_side
            how["by drivers, between modules"] += 1
        elif load_side or driver_side:
            modules[name] = load_side or driver_side
            how["by loads"] += 1
    return modules, how


def first_level(module):
    return module.split(".")[0].split(" ")[0]


def partition(name, master, masters):
    return "BLOCK" in masters[master]["class"] and "." not in name


# A cell reached from several modules in one step takes the one most of its neighbours belong to.
def spread(named, neighbours):
    found = dict(named)
    frontier = list(named)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours.get(name, ()):
                if other not in found and ANONYMOUS.fullmatch(other):
                    votes[other][found[name]] += 1
        for other, count in votes.items():
            found[other] = min(count, key=lambda module: (-count[module], module))
        frontier = list(votes)
    return found


# LAYOUT CELLS
def layout_category(name, master):
    for category, pattern in LAYOUT_PREFIXES:
        if re.match(pattern, name):
            return category
    for category, pattern in LAYOUT_MASTERS:
        if re.match(pattern, master):
            return category
    return None


# LAYOUT PREFIXES
def name_prefix(name):
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name.split(".")[0]) + ".*"
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group(0) if match else name


def family(master):
    match = re.match(r"([A-Z0-9]+?)x[\dp]", master)
    return match.group(1) if match else master


# TALLY
def tally(cells, masters, modules, synthesized=None):
    rows = defaultdict(lambda: [0, 0.0, 0])
    macros = defaultdict(lambda: [0, 0.0])
    physical = [0, 0.0]
    prefixes = defaultdict(lambda: [0, 0.0, Counter()])
    for name, (master, _) in cells.items():
        area = masters[master]["area"]
        kind = masters[master]["class"]
        if PHYSICAL_CLASSES & set(kind):
            physical[0] += 1
            physical[1] += area
            continue
        if kind[0] in ("BLOCK", "RING", "PAD"):
            entry = macros[(module_of(name, "") if "." in name else name, master)]
            entry[0] += 1
            entry[1] += area
            continue
        if synthesized is not None and name not in synthesized:
            category = layout_category(name, master)
            row = "layout: " + category if category else "unmapped"
            prefix = prefixes[(name_prefix(name), row)]
            prefix[0] += 1
            prefix[1] += area
            prefix[2][family(master)] += 1
        else:
            row = modules.get(name, "unmapped")
        rows[row][0] += 1
        rows[row][1] += area
        if master.startswith(("DFF", "SDF")):
            rows[row][2] += 1
    return rows, macros, physical, prefixes


# cells of both netlists
def changes(synthesized, routed, masters):
    causes = defaultdict(lambda: [0, 0.0])
    for name, (master, _) in synthesized.items():
        if masters[master]["class"][0] != "CORE":
            continue
        if name not in routed:
            cause = "removed"
            new_area = 0.0
        else:
            new_master = routed[name][0]
            if new_master == master:
                continue
            cause = "scan swap" if master.startswith("DFF") and new_master.startswith("SDF") else "resized"
            new_area = masters[new_master]["area"]
        causes[cause][0] += 1
        causes[cause][1] += new_area - masters[master]["area"]
    return causes


def table(headings, lines):
    widths = [max(len(str(line[column])) for line in [headings] + lines) for column in range(len(headings))]
    text = []
    for line in [headings] + lines:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(line)]
        text.append("  ".join(cells).rstrip())
    return "\n".join(text)


def change(after, before):
    return f"{100 * (after / before - 1):+.1f}%" if before else "-"


def report_level(level, synthesized, routed, masters):
    modules, how = attribute(synthesized, masters, level)
    synthesized_rows, synthesized_macros, _, _ = tally(synthesized, masters, modules)
    routed_rows, routed_macros, physical, prefixes = tally(routed, masters, modules, synthesized)

    # module rows
    out = [level, "=" * len(level), ""]
    order = sorted(set(synthesized_rows) | set(routed_rows),
                   key=lambda row: (row.startswith("layout: "), row == "unmapped", "(own)" in row, row))
    if "unmapped" not in order:
        order.append("unmapped")
    lines = []
    for row in order:
        before = synthesized_rows.get(row, [0, 0.0, 0])
        after = routed_rows.get(row, [0, 0.0, 0])
        lines.append([row, f"{before[2]:,}", f"{before[0]:,}", f"{before[1]:,.1f}", f"{after[0]:,}",
                      f"{after[1]:,.1f}", change(after[1], before[1])])
    # totals and macros
    totals = []
    for rows in (synthesized_rows, routed_rows):
        totals.append((sum(row[0] for row in rows.values()), sum(row[1] for row in rows.values()),
                       sum(row[2] for row in rows.values())))
    lines.append(["standard cells", f"{totals[0][2]:,}", f"{totals[0][0]:,}", f"{totals[0][1]:,.1f}",
                  f"{totals[1][0]:,}", f"{totals[1][1]:,.1f}", change(totals[1][1], totals[0][1])])
    for key in sorted(set(synthesized_macros) | set(routed_macros)):
        before = synthesized_macros.get(key, [0, 0.0])
        after = routed_macros.get(key, [0, 0.0])
        lines.append([f"macro {key[1]} in {key[0]}", "", f"{before[0]:,}", f"{before[1]:,.1f}", f"{after[0]:,}",
                      f"{after[1]:,.1f}", ""])
    lines.append(["fillers and taps, not counted", "", "", "", f"{physical[0]:,}", f"{physical[1]:,.1f}", ""])
    out.append(table(["module", "registers", "synth cells", "um2", "routed cells", "um2", "change"], lines))
    out.append("")

    # growth and attribution
    causes = changes(synthesized, routed, masters)
    added = sum(entry[1] for row, entry in routed_rows.items() if row.startswith("layout: "))
    out.append(f"From synthesized to routed: scan swap of {causes['scan swap'][0]:,} registers "
               f"{causes['scan swap'][1]:+,.1f} um2, {causes['resized'][0]:,} cells resized {causes['resized'][1]:+,.1f} um2, "
               f"{causes['removed'][0]:,} cells removed {causes['removed'][1]:+,.1f} um2, cells the layout added "
               f"{added:+,.1f} um2.")
    anonymous = sum(count for key, count in how.items() if key != "by name")
    out.append(f"Synthesized cells placed in a module by name {how['by name']:,}, by connection {anonymous:,} "
               f"({how['by loads']:,} by the cells they feed, {how['by drivers, between modules']:,} by the cells "
               f"that drive them, where those they feed lie in another module).")
    out.append("")

    # layout prefixes
    if prefixes:
        lines = [[prefix, row, f"{entry[0]:,}", f"{entry[1]:,.1f}",
                  ", ".join(f"{name} {count:,}" for name, count in entry[2].most_common(5))]
                 for (prefix, row), entry in sorted(prefixes.items(), key=lambda item: (item[0][1], -item[1][0]))]
        out.append(table(["cells the layout added, by prefix", "category", "cells", "um2", "masters"], lines))
        out.append("")

    # plan
    plan = PLAN_CELLS[level]
    plan_area = plan * PLAN_AREA_PER_CELL
    own = " of its own" if level == "hau_top" else ""
    out.append(f"plan         {plan:,} cells{own}, {plan_area:,.1f} um2 of cells at {PLAN_AREA_PER_CELL} um2 per cell")
    for label, (count, area, _) in (("synthesized", totals[0]), ("routed", totals[1])):
        out.append(f"{label:<12} {count:,} cells ({change(count, plan)} on the plan), {area:,.1f} um2 "
                   f"({change(area, plan_area)}), {area / count:.3f} um2 per cell")

    # unmapped share
    failed = []
    for label, rows, (count, area, _) in (("synthesized", synthesized_rows, totals[0]), ("routed", routed_rows, totals[1])):
        lost = rows.get("unmapped", [0, 0.0])
        share = lost[1] / area if area else 1.0
        out.append(f"unmapped     {label}: {lost[0]:,} cells, {lost[1]:,.1f} um2 ({100 * share:.2f}% of cell area)")
        if share > UNMAPPED_LIMIT:
            failed.append(f"FAIL {level} {label}: {100 * share:.2f}% of the cell area is in no module "
                          f"(limit {100 * UNMAPPED_LIMIT:.1f}%)")
    out.append("")
    return out, totals, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder with LEVEL/synth/synth.v and LEVEL/final.v")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEFs")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        netlists = {}
        for level in arguments.level:
            if level not in PLAN_CELLS:
                raise ReadError(f"no plan figure for level {level}")
            netlists[level] = [read_netlist(f"{arguments.build}/{level}/{name}", masters)
                               for name in ("synth/synth.v", "final.v")]
    except OSError as error:
        print(f"FAIL module area: can't read {error.filename} ({error.strerror})", file=sys.stderr)
        return 1
    except ReadError as error:
        print(f"FAIL module area: {error}", file=sys.stderr)
        return 1

    # levels and whole design
    out = []
    failed = []
    whole = [0, 0]
    for level in arguments.level:
        lines, totals, level_failed = report_level(level, *netlists[level], masters)
        out += lines
        failed += level_failed
        for point in (0, 1):
            whole[point] += PLAN_COPIES[level] * totals[point][0]

    plan = sum(PLAN_COPIES[level] * PLAN_CELLS[level] for level in arguments.level)
    out.append(f"Whole design, each bank counted {PLAN_COPIES['hau_bank']} times: plan {plan:,} cells, synthesized "
               f"{whole[0]:,} ({change(whole[0], plan)}), routed {whole[1]:,} ({change(whole[1], plan)}).")
    out += failed
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
