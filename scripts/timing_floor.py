#!/usr/bin/env python3
"""Finished timing of one mode at one corner against floors.

Reads a report of flow/corner_timing.tcl (one mode at one corner on the
extracted parasitics) and fails unless its worst setup slack and its worst
hold slack are at least the floors given, in ps. A report without either
figure, or with a figure that does not parse, fails.
"""
import argparse
import re
import sys

FIGURE = re.compile(r"^(worst_setup_slack_ps|worst_hold_slack_ps) (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--setup-min", type=float, required=True)
    parser.add_argument("--hold-min", type=float, required=True)
    args = parser.parse_args()

    figures = {}
    try:
        with open(args.report) as report:
            heading = report.readline().strip()
            for line in report:
                match = FIGURE.match(line.strip())
                if match:
                    try:
                        figures.setdefault(match.group(1), float(match.group(2)))
                    except ValueError:
                        print(f"TIMING FLOOR FAIL: {args.report}: cannot parse '{line.strip()}'")
                        return 1
    except OSError as error:
        print(f"TIMING FLOOR FAIL: cannot read {args.report}: {error}")
        return 1

    failed = 0
    for name, floor in (("worst_setup_slack_ps", args.setup_min), ("worst_hold_slack_ps", args.hold_min)):
        if name not in figures:
            print(f"TIMING FLOOR FAIL: {args.report}: no {name}")
            return 1
        verdict = "PASS" if figures[name] >= floor else "FAIL"
        failed += verdict == "FAIL"
        print(f"{heading}: {name} {figures[name]:.1f}, floor {floor:.1f}, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
