#!/usr/bin/env python3
"""Report what differs between two hand-off sets of dpd_observer.

    handoff_compare.py OLD_HANDOFF NEW_HANDOFF

It reads the abstract, both timing models, both SDCs and the netlist of each
set and prints what changed: whether the abstract is byte for byte the same,
the largest change of any table value for each port of each model, the area
and pin capacitances that changed, the budgets and reference registers of
each SDC and the number of case values, and the instance count. It is a
report, not a check: it passes or fails nothing, and it stops with an error
when a file is missing or the two models differ in their layout.
"""
import re
import sys
from pathlib import Path

TOP = "dpd_observer"


def read(folder, name):
    path = Path(folder) / name
    if not path.is_file():
        sys.exit(f"handoff_compare: no {path}")
    return path.read_text()


def numbers(line):
    return [float(value) for value in re.findall(r"-?\d+\.\d+", line)]


def compare_models(old, new, corner):
    old_lines = read(old, f"{TOP}_{corner}.lib").splitlines()
    new_lines = read(new, f"{TOP}_{corner}.lib").splitlines()
    if len(old_lines) != len(new_lines):
        sys.exit(f"handoff_compare: the {corner} models have {len(old_lines)} and {len(new_lines)} lines")
    pin = None
    by_pin = {}
    others = []
    for old_line, new_line in zip(old_lines, new_lines):
        match = re.search(r'pin\("([^"]+)"\)', old_line)
        if match:
            pin = match.group(1)
        if old_line == new_line:
            continue
        if "values" in old_line:
            old_values, new_values = numbers(old_line), numbers(new_line)
            if len(old_values) != len(new_values):
                sys.exit(f"handoff_compare: a {corner} table of {pin} changed its size")
            change = max(abs(a - b) for a, b in zip(old_values, new_values))
            by_pin[pin] = max(by_pin.get(pin, 0.0), change)
        else:
            others.append((pin, old_line.strip(), new_line.strip()))
    print(f"timing model {corner}: {len(by_pin)} pins with changed tables")
    by_bus = {}
    for name, change in by_pin.items():
        bus = re.sub(r"\[\d+\]$", "", name)
        if change >= by_bus.get(bus, (0.0, ""))[0]:
            by_bus[bus] = (change, name)
    for bus, (change, name) in sorted(by_bus.items(), key=lambda item: -item[1][0]):
        print(f"  {bus:16s} largest table change {change:8.3f} ps at {name}")
    for name, old_line, new_line in others:
        print(f"  {name or 'library'}: {old_line} -> {new_line}")


def sdc_summary(folder, mode):
    text = read(folder, f"{TOP}_{mode}.sdc")
    budgets = sorted(set(re.findall(
        r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max)", text)))
    references = sorted(set(re.findall(
        r"-clock \[get_clocks \{(\w+)\}\] .*?-reference_pin \[get_pins \{([^}]*)\}\]", text)))
    cases = len(re.findall(r"^set_case_analysis", text, re.MULTILINE))
    return budgets, references, cases


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = sys.argv[1:]
    same = read(old, f"{TOP}.lef") == read(new, f"{TOP}.lef")
    print(f"abstract: {'byte for byte the same' if same else 'changed'}")
    for corner in ("ss", "ff"):
        compare_models(old, new, corner)
    for mode in ("func", "shift"):
        old_budgets, old_references, old_cases = sdc_summary(old, mode)
        new_budgets, new_references, new_cases = sdc_summary(new, mode)
        print(f"sdc {mode}: budgets {'the same' if old_budgets == new_budgets else 'changed'}, "
              f"case values {old_cases} -> {new_cases}")
        for clock, pin in sorted(set(old_references) | set(new_references)):
            side = "both" if (clock, pin) in old_references and (clock, pin) in new_references else (
                "old" if (clock, pin) in old_references else "new")
            print(f"  reference of {clock} ({side}): {pin}")
    for folder in (old, new):
        instances = len(re.findall(r"^\s*\S+\s+\S+\s*\(\s*$|^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\.",
                                   read(folder, f"{TOP}.v"), re.MULTILINE))
        print(f"netlist {folder}: {instances} instances")


if __name__ == "__main__":
    main()
