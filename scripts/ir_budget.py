#!/usr/bin/env python3
"""Static drop of each rail from the top's bumps to a partition's cells, from the sign-off runs.

The sign-off command's top-level run loads each partition as one sink at the centre of its pins,
so the worst node of that run lies inside a partition and does not show the drop of the top's
grid. The budget is checked in two parts instead: the worst drop at the top's own cells in the
top's run, plus the worst drop of each partition in its own run, at most BUDGET_PCT per rail.

    python3 scripts/ir_budget.py --top build/signoff/hau_top --partition u_bank0=build/signoff/hau_bank ...
"""

import argparse
import csv
import re
import sys

BUDGET_PCT = 3.0
RAILS = ("VDD", "VSS")


def supply_volts(run, rail):
    path = f"{run}/ir/{rail}.log"
    with open(path) as log:
        for line in log:
            found = re.match(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", line)
            if found:
                return float(found.group(1))
    raise ValueError(f"{path}: no supply voltage line")


def loaded_watts(run, rail):
    """The power that a run's IR step put on each instance, from the script it ran."""
    path = f"{run}/ir/{rail}.tcl"
    with open(path) as script:
        found = re.search(r'^set ::so::watts \[list (.*)\]$', script.read(), re.M)
    if not found:
        raise ValueError(f"{path}: no instance power")
    values = re.findall(r'"([^"]*)"', found.group(1))
    return {values[i]: float(values[i + 1]) for i in range(0, len(values) - 1, 2)}


def worst_drop(run, rail, skip=()):
    """Worst drop in volts and the instance at it, over the instance nodes of a run's rail."""
    path = f"{run}/ir/{rail}.voltage.csv"
    volts = supply_volts(run, rail) if rail == "VDD" else 0.0
    worst = None
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows)
        if header[:1] != ["Instance"] or header[-1] != "Voltage":
            raise ValueError(f"{path}: unexpected header {header}")
        for row in rows:
            if len(row) != len(header):
                raise ValueError(f"{path}: unparsed line {row}")
            if row[0] in skip:
                continue
            drop = abs(volts - float(row[-1]))
            if worst is None or drop > worst[0]:
                worst = (drop, row[0])
    if worst is None:
        raise ValueError(f"{path}: no instance node")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--partition", action="append", required=True,
                        help="INSTANCE=RUN for each partition instance of the top")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage of the budget")
    args = parser.parse_args()

    instances = dict(item.split("=", 1) for item in args.partition)
    failed = False
    for rail in RAILS:
        try:
            watts = loaded_watts(args.top, rail)
            unloaded = [name for name in instances if watts.get(name, 0.0) <= 0.0]
            if unloaded:
                raise ValueError(f"the top's run put no power on {' '.join(unloaded)}")
            top_drop, top_node = worst_drop(args.top, rail, skip=set(instances))
            partition_drops = {run: worst_drop(run, rail) for run in sorted(set(instances.values()))}
        except (OSError, ValueError) as error:
            print(f"FAIL ir budget {rail}: {error}")
            failed = True
            continue
        run, (part_drop, part_node) = max(partition_drops.items(), key=lambda item: item[1][0])
        total = 100.0 * (top_drop + part_drop) / args.volts
        verdict = "pass" if total <= BUDGET_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir budget {rail} {total:.2f}% (at most {BUDGET_PCT:.1f}%): top's own cells "
              f"{1000 * top_drop:.2f} mV at {top_node}, partition {1000 * part_drop:.2f} mV at "
              f"{part_node} in {run}")
        for other, (drop, node) in partition_drops.items():
            print(f"  {rail} {other}: {1000 * drop:.2f} mV at {node}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
