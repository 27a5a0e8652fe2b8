#!/usr/bin/env python3
"""Insertion of a clock report against a reference report of the same corner."""
import argparse
import re
import sys

REGION = re.compile(r"^(capture|engine|solver|log|control|all)\s+\d+\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s")
LARGEST = re.compile(r"^PASS (insertion_flops|insertion_macros): largest ([0-9.]+) ")
TREE = re.compile(r"^(obs_clk|ring_clk): \d+ sinks, insertion min ([0-9.]+) max ([0-9.]+) mean ([0-9.]+),")
CORNER = re.compile(r"^clock report, corner (\S+)$")


def fail(message):
    print(f"CLOCK COMPARE FAIL: {message}")
    sys.exit(1)


def read(path):
    figures = {}
    corner = None
    try:
        with open(path) as report:
            for line in report:
                line = line.rstrip("\n")
                if match := CORNER.match(line):
                    corner = match.group(1)
                elif match := REGION.match(line):
                    figures[f"core_clk {match.group(1)} max"] = float(match.group(3))
                    figures[f"core_clk {match.group(1)} mean"] = float(match.group(4))
                elif match := LARGEST.match(line):
                    figures[match.group(1)] = float(match.group(2))
                elif match := TREE.match(line):
                    figures[f"{match.group(1)} max"] = float(match.group(3))
                    figures[f"{match.group(1)} mean"] = float(match.group(4))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if corner is None:
        fail(f"no corner line in {path}")
    expected = 2 + 2 * 6 + 4
    if len(figures) != expected:
        fail(f"{len(figures)} of {expected} insertion figures found in {path}")
    return corner, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--change", type=float, required=True, help="largest change allowed, ps")
    parser.add_argument("--limit", type=float, default=350.0, help="largest insertion allowed, ps")
    args = parser.parse_args()

    reference_corner, reference = read(args.reference)
    corner, figures = read(args.report)
    if corner != reference_corner:
        fail(f"corner {corner} against a reference at {reference_corner}")

    failed = 0
    print(f"insertion at {corner} in ps: reference {args.reference}")
    print(f"{'figure':24} {'reference':>10} {'now':>10} {'change':>8}")
    for name in sorted(reference):
        change = figures[name] - reference[name]
        verdict = ""
        if abs(change) > args.change:
            verdict = f"  FAIL, more than {args.change:g} ps"
            failed += 1
        if name.startswith("insertion_") and figures[name] > args.limit:
            verdict += f"  FAIL, above {args.limit:g} ps"
            failed += 1
        print(f"{name:24} {reference[name]:10.1f} {figures[name]:10.1f} {change:+8.1f}{verdict}")
    if failed:
        fail(f"{failed} figures at {corner} out of bounds")
    print(f"CLOCK COMPARE PASS at {corner}")


if __name__ == "__main__":
    main()
