#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

PARTITIONS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_finish")

# BUSES OF THE BUS PLAN
# Each bus is named by the partition ports that its top-level nets join. A port given with a bit
# list takes part with those bits only.
BUSES = {
    "hit, north row": [("u_bank0", "hit_w_in"), ("u_bank0", "hit_e_out"), ("u_bank1", "hit_w_in")],
    "hit, south row": [("u_bank2", "hit_w_in"), ("u_bank2", "hit_e_out"), ("u_bank3", "hit_w_in")],
    "hit credits, north row": [("u_bank0", "hitcr_w_out"), ("u_bank0", "hitcr_e_in"), ("u_bank1", "hitcr_w_out")],
    "hit credits, south row": [("u_bank2", "hitcr_w_out"), ("u_bank2", "hitcr_e_in"), ("u_bank3", "hitcr_w_out")],
    "park lane A": [("u_bank0", "park_w_in"), ("u_bank0", "park_e_out"), ("u_bank1", "park_w_in"),
                    ("u_bank1", "park_e_out"), ("u_finish", "park_a_in")],
    "park lane B": [("u_bank2", "park_w_in"), ("u_bank2", "park_e_out"), ("u_bank3", "park_w_in"),
                    ("u_bank3", "park_e_out"), ("u_finish", "park_b_in")],
    "result of u_bank0": [("u_bank0", "res_e_own_out"), ("u_bank1", "res_w_in"), ("u_bank1", "res_e_fwd_out"),
                          ("u_finish", "bres0_in")],
    "result of u_bank2": [("u_bank2", "res_e_own_out"), ("u_bank3", "res_w_in"), ("u_bank3", "res_e_fwd_out"),
                          ("u_finish", "bres2_in")],
    "result of u_bank1": [("u_bank1", "res_e_own_out"), ("u_finish", "bres1_in")],
    "result of u_bank3": [("u_bank3", "res_e_own_out"), ("u_finish", "bres3_in")],
    "result credits, north row": [("u_finish", "rescr_out", (0, 1)), ("u_bank1", "rescr_e_in"),
                                  ("u_bank1", "rescr_w_out"), ("u_bank0", "rescr_e_in")],
    "result credits, south row": [("u_finish", "rescr_out", (2, 3)), ("u_bank3", "rescr_e_in"),
                                  ("u_bank3", "rescr_w_out"), ("u_bank2", "rescr_e_in")],
    "fill": [("u_bank0", "fill_n_in"), ("u_bank1", "fill_n_in"), ("u_bank0", "fill_s_out"),
             ("u_bank1", "fill_s_out"), ("u_bank2", "fill_n_in"), ("u_bank3", "fill_n_in")],
    "line request, west column": [("u_bank0", "req_n_own_out"), ("u_bank0", "req_n_fwd_out"),
                                  ("u_bank0", "req_s_in"), ("u_bank2", "req_n_own_out")],
    "line request, east column": [("u_bank1", "req_n_own_out"), ("u_bank1", "req_n_fwd_out"),
                                  ("u_bank1", "req_s_in"), ("u_bank3", "req_n_own_out")],
    "request credits, west column": [("u_bank0", "reqcr_n_in"), ("u_bank0", "reqcr_s_out"),
                                     ("u_bank2", "reqcr_n_in")],
    "request credits, east column": [("u_bank1", "reqcr_n_in"), ("u_bank1", "reqcr_s_out"),
                                     ("u_bank3", "reqcr_n_in")],
    "slot release": [("u_finish", "rel_out"), ("u_bank1", "rel_e_in"), ("u_bank1", "rel_w_out"),
                     ("u_bank0", "rel_e_in"), ("u_bank0", "rel_w_out")],
}

# Clock, reset and scan enable reach every partition and belong to no bus.
SHARED_PORTS = {"clk", "rst_n", "scan_en", "port_en"}

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                     "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
IDENTIFIER = re.compile(r"^[A-Za-z_][\w\[\]\\./]*$")
BIT = re.compile(r"^(.*?)\\?\[(\d+)\\?\]$")


class ReadError(Exception):
    pass


# LEF
def read_lefs(paths):
    layers = {}
    macros = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"#[^\n]*", "", stream.read())
        if not re.search(r"^\s*END\s+LIBRARY\b", text, re.MULTILINE):
            raise ReadError(f"{path}: no END LIBRARY, the file is cut short")
        found = 0

        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            if re.search(r"\bTYPE\s+ROUTING\b", body):
                direction = re.search(r"\bDIRECTION\s+(\w+)", body)
                layers[match.group(1)] = direction.group(1).lower() if direction else "-"
            found += 1

        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                pins[pin.group(1).replace("\\", "")] = (direction.group(1) if direction else "",
                                                       use.group(1) if use else "SIGNAL")
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                                      "pins": pins}
            found += 1

        if found == 0:
            raise ReadError(f"{path}: no LAYER or MACRO read")
    return layers, macros


def repeater_pins(macro):
    # A repeater is a cell with exactly one signal input and one signal output.
    signals = [(name, direction) for name, (direction, use) in macro["pins"].items()
               if use not in ("POWER", "GROUND")]
    inputs = [name for name, direction in signals if direction == "INPUT"]
    outputs = [name for name, direction in signals if direction == "OUTPUT"]
    if len(signals) == 2 and len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


# DEF STATEMENTS
# Yields (line, words) for every statement ended by a semicolon, and (line, ["END", name]) for
# the end of a section or of the design.
def statements(path):
    words = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0] if "#" in line and '"' not in line else line
            for word in line.split():
                if not words:
                    start = number
                    if word == "END":
                        words = ["END"]
                        continue
                if words == ["END"]:
                    yield start, ["END", word]
                    words = []
                    continue
                if word == ";":
                    yield start, words
                    words = []
                else:
                    words.append(word)
    if words:
        raise ReadError(f"line {start}: the file ends inside a statement ({' '.join(words[:4])} ...)")


def read_def(path, partitions):
    units = None
    components = {}
    placements = {}
    inserted = set()
    nets = {}
    ended = False
    stream = statements(path)

    for number, words in stream:
        key = words[0]
        if key in HEADER_STATEMENTS:
            if key == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                    raise ReadError(f"line {number}: unparsed UNITS statement")
                units = int(words[3])
            continue

        if key in SKIPPED_SECTIONS or key in ("COMPONENTS", "NETS"):
            declared = int(words[1]) if len(words) > 1 else None
            read = 0
            for number, words in stream:
                if words[0] == "END":
                    if words[1] != key:
                        raise ReadError(f"line {number}: END {words[1]} inside {key}")
                    break
                if key in SKIPPED_SECTIONS:
                    continue
                if words[0] != "-":
                    raise ReadError(f"line {number}: unparsed statement in {key}: {' '.join(words[:4])}")
                read += 1
                if key == "COMPONENTS":
                    read_component(words, number, components, placements, inserted, partitions)
                else:
                    name, connections, wires = read_net(words, number)
                    nets[name] = (connections, wires)
            else:
                raise ReadError(f"the file ends inside {key}")
            if key in ("COMPONENTS", "NETS") and declared != read:
                raise ReadError(f"{key} declares {declared} statements, {read} read")
            continue

        if words == ["END", "DESIGN"]:
            ended = True
            break
        raise ReadError(f"line {number}: unparsed statement: {' '.join(words[:4])}")

    if not ended:
        raise ReadError("no END DESIGN, the file is cut short")
    if units is None:
        raise ReadError("no UNITS statement")
    if not nets:
        raise ReadError("no NETS section")
    missing = [name for name in partitions if name not in placements]
    if missing:
        raise ReadError(f"partitions not placed: {', '.join(missing)}")
    return units, components, placements, inserted, nets


def read_component(words, number, components, placements, inserted, partitions):
    if len(words) < 3:
        raise ReadError(f"line {number}: unparsed component")
    name, macro = words[1], words[2]
    components[name] = macro
    if "SOURCE" in words and words[words.index("SOURCE") + 1] == "TIMING":
        inserted.add(name)
    if name in partitions:
        for keyword in ("FIXED", "PLACED"):
            if keyword in words:
                where = words.index(keyword)
                placements[name] = (int(words[where + 2]), int(words[where + 3]), words[where + 5])
        if name not in placements:
            raise ReadError(f"line {number}: partition {name} has no placement")


def read_net(words, number):
    name = words[1]
    connections = []
    wires = []
    index = 2

    # connections
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise ReadError(f"line {number}: net {name} has an unparsed connection")
        connections.append((words[index + 1], words[index + 2].replace("\\", "")))
        index += 4

    # options and routing
    while index < len(words):
        if words[index] != "+":
            raise ReadError(f"line {number}: net {name}: unparsed {words[index]!r}")
        keyword = words[index + 1]
        index += 2
        if keyword in ROUTE_KEYWORDS:
            index = read_route(words, index, wires, name, number)
            continue
        while index < len(words) and words[index] != "+":
            index += 1
    return name, connections, wires


def read_route(words, index, wires, name, number):
    while True:
        layer = words[index]
        index += 1
        while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if words[index] == "TAPER" else 2
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                if virtual:
                    index += 1
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                    raise ReadError(f"line {number}: net {name}: unparsed point {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and not virtual:
                    wires.append((layer, last, (x, y)))
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word == "MASK":
                index += 2
            elif IDENTIFIER.match(word):
                index += 1                                  # via name or its orientation
            else:
                raise ReadError(f"line {number}: net {name}: unparsed {word!r} in its route")
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


# TRACING
# A bit of a bus is the route from its driver to its receivers: down from a partition output
# through the repeaters that it feeds, and up from a partition input through the repeaters that
# drive it. The walk stops at any other cell, so top logic beside the route is left out.
def trace(nets, components, macros, partitions):
    drivers = {}
    loads = defaultdict(list)
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance == "PIN" or instance in partitions:
                continue
            through = repeater_pins(macros[components[instance]])
            if through is None:
                continue
            if pin == through[1]:
                drivers[net] = instance
            elif pin == through[0]:
                loads[net].append(instance)
    repeater_input = {}
    repeater_output = {}
    for net, instance in drivers.items():
        repeater_output[instance] = net
    for net, instances in loads.items():
        for instance in instances:
            repeater_input[instance] = net

    # union of the nets on one route
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def join(first, second):
        parent[find(first)] = find(second)

    touched = set()
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance not in partitions:
                continue
            touched.add(net)
            direction = macros[components[instance]]["pins"].get(pin, ("", ""))[0]
            if direction == "OUTPUT":
                pending = [net]
                while pending:
                    current = pending.pop()
                    for repeater in loads.get(current, []):
                        following = repeater_output.get(repeater)
                        if following and find(following) != find(net):
                            join(following, net)
                            pending.append(following)
            else:
                current = net
                while current in drivers:
                    previous = repeater_input.get(drivers[current])
                    if previous is None or find(previous) == find(net):
                        break
                    join(previous, net)
                    current = previous

    members = defaultdict(list)
    for net in parent:
        members[find(net)].append(net)
    for net in touched:
        if net not in parent:
            members[net].append(net)

    groups = []
    for root, group_nets in members.items():
        group = {"nets": group_nets, "pins": [], "repeaters": set(), "cells": set(), "ports": set()}
        for net in group_nets:
            for instance, pin in nets[net][0]:
                if instance in partitions:
                    group["pins"].append((instance, pin))
                elif instance == "PIN":
                    group["ports"].add(pin)
                elif instance in repeater_input and find(repeater_input[instance]) == root \
                        and instance in repeater_output and find(repeater_output[instance]) == root:
                    group["repeaters"].add(instance)
                else:
                    group["cells"].add(components[instance])
        if group["pins"]:
            groups.append(group)
    return groups


def split_pin(pin):
    match = BIT.match(pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def bus_of(instance, pin):
    port, bit = split_pin(pin)
    for bus, members in BUSES.items():
        for member in members:
            if member[0] == instance and member[1] == port and (len(member) == 2 or bit in member[2]):
                return bus
    return None


def overlap(box, start, end):
    low_x, high_x = sorted((start[0], end[0]))
    low_y, high_y = sorted((start[1], end[1]))
    width = min(high_x, box[2]) - max(low_x, box[0])
    height = min(high_y, box[3]) - max(low_y, box[1])
    if width < 0 or height < 0:
        return 0
    return width + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="technology, cell and partition abstract LEFs that the top reads")
    arguments = parser.parse_args()
    partitions = set(PARTITIONS)

    try:
        layers, macros = read_lefs(arguments.lef)
        units, components, placements, inserted, nets = read_def(arguments.def_file, partitions)
    except (ReadError, OSError, ValueError, IndexError) as error:
        sys.exit(f"bus_layers: FAIL {error}")

    unknown = sorted({macro for macro in components.values() if macro not in macros})
    if unknown:
        sys.exit(f"bus_layers: FAIL cells in no LEF: {', '.join(unknown[:5])}")
    if not layers:
        sys.exit("bus_layers: FAIL no routing layers, the technology LEF is missing")

    # partition outlines
    boxes = []
    for name, (x, y, orient) in placements.items():
        size = macros[components[name]]["size"]
        if size is None:
            sys.exit(f"bus_layers: FAIL no size for {components[name]}")
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        # The outline is taken 1 um in from each edge, so the stubs that reach into the pins
        # are not counted as wire over the partition.
        margin = units
        boxes.append((x + margin, y + margin, x + round(width * units) - margin, y + round(height * units) - margin))

    # BITS BY BUS
    buses = {bus: {"hops": defaultdict(lambda: {"bits": 0, "repeaters": set(), "wire": Counter()}), "repeaters": set(), "tied": 0, "open": 0, "inputs": set(),
                   "outputs": set(), "channel": Counter(), "over": Counter()} for bus in BUSES}
    problems = []
    for group in trace(nets, components, macros, partitions):
        owners = {bus_of(instance, pin) for instance, pin in group["pins"]}
        instances = {instance for instance, _ in group["pins"]}
        if owners == {None}:
            shared = all(split_pin(pin)[0] in SHARED_PORTS for _, pin in group["pins"])
            if len(instances) > 1 and not shared:
                problems.append(f"net {group['nets'][0]} joins {', '.join(sorted(instances))} outside the bus plan")
            continue
        if len(owners) > 1:
            problems.append(f"net {group['nets'][0]} joins the buses {', '.join(sorted(map(str, owners)))}")
            continue
        bus = buses[owners.pop()]

        ends = []
        for instance, pin in group["pins"]:
            direction = macros[components[instance]]["pins"].get(pin, ("", ""))[0]
            if direction not in ("INPUT", "OUTPUT"):
                problems.append(f"{instance} {pin} has no direction in its abstract")
            ends.append((direction, instance, split_pin(pin)[0]))
        drivers = [f"{instance} {port}" for direction, instance, port in ends if direction == "OUTPUT"]
        receivers = [f"{instance} {port}" for direction, instance, port in ends if direction == "INPUT"]
        top_logic = group["cells"] - {macro for macro in group["cells"] if macro.startswith("TIE")}

        # Stations that a placement does not use are tied off or left open at the top.
        if not drivers and not top_logic and not group["ports"]:
            bus["tied"] += 1
            continue
        if not receivers and not top_logic and not group["ports"]:
            bus["open"] += 1
            continue

        if not drivers:
            drivers = ["top logic"]
        if not receivers:
            receivers = ["top logic"]
        hop = bus["hops"][f"{', '.join(sorted(set(drivers)))} -> {', '.join(sorted(set(receivers)))}"]
        hop["bits"] += 1
        hop["repeaters"] |= group["repeaters"]
        bus["repeaters"] |= group["repeaters"]
        bus["inputs"] |= {instance for direction, instance, _ in ends if direction == "INPUT"}
        bus["outputs"] |= {instance for direction, instance, _ in ends if direction == "OUTPUT"}

        wired = False
        for net in group["nets"]:
            for layer, start, end in nets[net][1]:
                if layer not in layers:
                    problems.append(f"net {net} is routed on {layer}, which is no routing layer")
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                over = sum(overlap(box, start, end) for box in boxes)
                bus["over"][layer] += over
                bus["channel"][layer] += length - over
                hop["wire"][layer] += length
                wired = True
        if not wired:
            problems.append(f"net {group['nets'][0]} of {owners} has no routing")

    for name, bus in buses.items():
        if not bus["hops"]:
            problems.append(f"no routed bit of {name}")
    if problems:
        for problem in problems[:20]:
            print(f"bus_layers: FAIL {problem}", file=sys.stderr)
        sys.exit(f"bus_layers: FAIL {len(problems)} problems on {arguments.def_file}")

    # REPORT
    # Wire lengths are in um per layer.
    def lengths(counter):
        return " ".join(f"{layer} {value / units:.0f}" for layer, value in sorted(counter.items())
                        if value >= units / 2) or "-"

    # Repeaters that the layout inserted are told from the netlist's own buffers and inverters
    # (such as one after an inverting flop output) by their source in the DEF.
    print("bus\tbits\tlayers\tfeedthrough partitions\tlayout repeaters\tnetlist buffers and inverters\t"
          "tied or open bits\twire um in channels and strips\twire um over partitions")
    for name, bus in buses.items():
        used = sorted(set(bus["channel"]) | set(bus["over"]))
        feedthrough = sorted(bus["inputs"] & bus["outputs"])
        layout = len(bus["repeaters"] & inserted)
        print(f"{name}\t{sum(hop['bits'] for hop in bus['hops'].values())}\t{' '.join(used)}\t{' '.join(feedthrough) or '-'}\t"
              f"{layout}\t{len(bus['repeaters']) - layout}\t{bus['tied'] + bus['open']}\t"
              f"{lengths(bus['channel'])}\t{lengths(bus['over'])}")

    print()
    print("bus\thop\tbits\tlayout repeaters\tnetlist buffers and inverters\twire um")
    for name, bus in buses.items():
        for key, hop in sorted(bus["hops"].items()):
            layout = len(hop["repeaters"] & inserted)
            print(f"{name}\t{key}\t{hop['bits']}\t{layout}\t{len(hop['repeaters']) - layout}\t"
                  f"{lengths(hop['wire'])}")

    print()
    print("bus\trepeater cells\trepeater instances")
    for name, bus in buses.items():
        cells = Counter(components[instance] for instance in bus["repeaters"])
        print(f"{name}\t{' '.join(f'{cell} {count}' for cell, count in sorted(cells.items())) or '-'}\t"
              f"{' '.join(sorted(bus['repeaters'])) or '-'}")


if __name__ == "__main__":
    main()
