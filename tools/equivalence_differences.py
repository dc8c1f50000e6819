#!/usr/bin/env python3
"""Checks that every difference in an eqcheck report lies at a register of the given patterns."""
import fnmatch
import json
import sys


def main():
    report_path, patterns = sys.argv[1], sys.argv[2:]
    report = json.load(open(report_path))
    comparison = report.get("comparison")
    if report.get("verdict") != "NOT-EQUIVALENT" or not comparison or not comparison.get("differences"):
        sys.exit(f"FAIL {report_path}: verdict {report.get('verdict')}, no differences listed")
    outside = []
    for difference in comparison["differences"]:
        for side in ("golden", "candidate"):
            register = difference[side].rsplit(":", 1)[0]
            if not any(fnmatch.fnmatchcase(register, pattern) for pattern in patterns):
                outside.append(difference[side])
    listed = len(comparison["differences"])
    more = " (the report lists the first of them)" if comparison.get("differences_truncated") else ""
    if outside:
        sys.exit(f"FAIL {listed} differences{more}, {len(outside)} outside {' '.join(patterns)}: {outside[:5]}")
    print(f"{listed} differences{more}, all at {' '.join(patterns)}")


if __name__ == "__main__":
    main()
