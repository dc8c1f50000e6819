#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, as a patch list for the layout."""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def lef_pins(paths):
    """Direction of every pin of every cell in the LEF files."""
    pins = {}
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return pins


def read_netlist(path):
    """Instances as (name, master, {pin: net}) and the module's ports."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    ports = set()
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] in ("input", "output", "inout"):
            ports.add(words[-1])
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("wire", "module", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        connections = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(statement)}
        instances.append((name, match.group(1), connections))
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register", action="append", required=True, help="instance pattern")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_pins(args.lef)
    instances, ports = read_netlist(args.netlist)
    by_name = {}
    driver = {}
    for name, master, connections in instances:
        if master not in directions:
            sys.exit(f"cones: no LEF for {master} ({name})")
        by_name[name] = (master, connections)
        for pin, net in connections.items():
            if directions[master].get(pin) == "output":
                driver[net] = (name, pin)

    def sequential(master):
        return "CLK" in directions[master] or not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL"))

    targets = sorted(name for name in by_name
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.register))
    if not targets:
        sys.exit("cones: no register matches " + " ".join(args.register))

    # CONES
    # Each register's data input is traced back through combinational cells to registers, macros,
    # clock gates, ports and constants, which the patch finds in the layout by name.
    cone = {}
    boundary = {}
    pending = []
    for name in targets:
        master, connections = by_name[name]
        if not sequential(master) or "D" not in connections:
            sys.exit(f"cones: {name} is no flip-flop with a D pin")
        pending.append(connections["D"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            sys.exit(f"cones: constant {net} in a cone; tie it in the netlist first")
        if net not in driver:
            base = net.split("[")[0]
            if base not in ports:
                sys.exit(f"cones: net {net} has no driver")
            boundary[net] = ("port", net, "")
            continue
        name, pin = driver[net]
        master, connections = by_name[name]
        if sequential(master):
            boundary[net] = ("pin", name, pin)
            continue
        cone[name] = (master, connections)
        for input_pin, input_net in connections.items():
            if directions[master].get(input_pin) == "input":
                pending.append(input_net)

    # PATCH LIST
    # One line per object, tab-separated: the registers, their new data nets, the cone's cells with
    # their connections, and the nets that the cone reads from the layout.
    with open(args.out, "w") as out:
        for name in targets:
            out.write(f"register\t{name}\t{by_name[name][1]['D']}\n")
        for name in sorted(cone):
            master, connections = cone[name]
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
            out.write(f"cell\t{name}\t{master}\t{pins}\n")
        for net in sorted(boundary):
            kind, owner, pin = boundary[net]
            out.write(f"input\t{net}\t{kind}\t{owner}\t{pin}\n")
    masters = {}
    for master, _ in cone.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"cones: {len(targets)} registers, {len(cone)} cells, {len(boundary)} inputs "
          f"({sum(1 for kind, _, _ in boundary.values() if kind == 'pin')} register or macro pins)")
    for master in sorted(masters, key=lambda m: -masters[m]):
        print(f"  {masters[master]:5d} {master}")


if __name__ == "__main__":
    main()
