#!/usr/bin/env python3
"""Writes the cells that the bank's ECO removed into the except list of its [frozen] table."""
import sys

BEGIN = "# REMOVED CELLS (written by eco/frozen_except.py from the ECO's list of removed cells)"
END = "# END OF REMOVED CELLS"


def main():
    removed_list, config = sys.argv[1:3]
    names = sorted(line.split()[0] for line in open(removed_list) if line.strip())
    if not names:
        sys.exit("frozen_except: the ECO removed no cell")
    block = [BEGIN,
             'reason = "the old cones of the valid registers, which the ECO replaced and swept"',
             "except = ["]
    for start in range(0, len(names), 8):
        block.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 8]) + ",")
    block += ["]", END]
    text = open(config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"frozen_except: no removed-cell block in {config}")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    open(config, "w").write(head + "\n".join(block) + tail)
    print(f"frozen_except: {len(names)} cells in {config}")


if __name__ == "__main__":
    main()
