#!/usr/bin/env python3
"""Synchroniser and reset-synchroniser stages keep their synthesised cell."""
import argparse
import re
import sys

STAGE_MASTER = re.compile(r"^DFFASRHQN")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def fail(message):
    print(f"SYNCHRONISER CHECK FAIL: {message}")
    sys.exit(1)


def masters(path):
    found = {}
    try:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match:
                    found[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not found:
        fail(f"no cell instances in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesised", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--swaps", nargs="*", default=[])
    args = parser.parse_args()

    reference = masters(args.synthesised)
    stages = {name: master for name, master in reference.items() if STAGE_MASTER.match(master)}
    if not stages:
        fail(f"no synchroniser stage (DFFASRHQN*) in {args.synthesised}")
    final = masters(args.netlist)

    failed = 0
    for name, master in sorted(stages.items()):
        now = final.get(name)
        if now != master:
            print(f"FAIL {name}: {master} after synthesis, {now or 'missing'} in {args.netlist}")
            failed += 1

    # swap lists: instance, master before, master after
    swapped = 0
    for path in args.swaps:
        try:
            with open(path) as swaps:
                for number, line in enumerate(swaps, 1):
                    fields = line.split()
                    if len(fields) != 3:
                        fail(f"{path} line {number}: expected instance and two masters, got '{line.strip()}'")
                    swapped += 1
                    # the database keeps the escapes of bus-bit names
                    # (stage_1\[0\]), which the netlist does not write
                    name = fields[0].replace("\\", "")
                    if name in stages:
                        print(f"FAIL {fields[0]}: swapped from {fields[1]} to {fields[2]} in {path}")
                        failed += 1
        except OSError as error:
            fail(f"cannot read {path}: {error}")

    print(f"synchroniser stages: {len(stages)}, each checked in {args.netlist}; "
          f"{swapped} swaps in {len(args.swaps)} lists, none may name a stage")
    if failed:
        fail(f"{failed} synchroniser stages changed")
    print("SYNCHRONISER CHECK PASS")


if __name__ == "__main__":
    main()
