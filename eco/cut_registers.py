#!/usr/bin/env python3
"""Cuts the data inputs of the named registers of a flat netlist loose, onto new input ports."""
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def main():
    source, target, patterns = sys.argv[1], sys.argv[2], sys.argv[3:]
    statements = open(source).read().split(";")
    names = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            name = match.group(2).lstrip("\\")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                names[index] = name
    if not names:
        sys.exit("cut_registers: no register matches " + " ".join(patterns))
    port_of = {name: number for number, name in enumerate(sorted(names.values()))}
    # The ports are numbered in the order of the register names, so both designs agree.
    cut = 0
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        statement, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", f".D(eco_cut_{port_of[name]})", statement)
        if count != 1:
            sys.exit(f"cut_registers: {name} has {count} D pins")
        statements[index] = statement
        cut += 1
    text = ";".join(statements)
    header, body = text.split(");", 1)
    ports = "".join(f",\n    eco_cut_{index}" for index in range(cut))
    inputs = "".join(f"\n  input eco_cut_{index};" for index in range(cut))
    open(target, "w").write(header + ports + ");" + inputs + body)
    print(f"cut_registers: {cut} data inputs cut in {target}")


if __name__ == "__main__":
    main()
