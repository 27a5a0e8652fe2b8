#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

CORNERS = ("SS", "TT")
WINDOWS = ("idle", "full")
VIEWS = [(corner, window) for corner in CORNERS for window in WINDOWS]
FLAVOURS = ("SL", "L", "R")
CLASSES = ("clock", "register", "logic")
BINS = ("under 5", "5 to 10", "10 to 25", "25 and over")
SYNCHRONISER = re.compile(r"^DFFASRHQN")

POWER_COLUMNS = [
    "instance", "master", "flavour", "class", "unit", "unit_source", "net_unit", "fanout",
    "tree", "level", "groups", "internal_mw", "switching_mw", "leakage_mw",
]
SWAPPED_COLUMNS = ["instance", "master", "slower_master", "internal_mw", "switching_mw", "leakage_mw"]
SLACK_COLUMNS = [
    "instance", "class", "flavour", "slack_ps", "path_slack_ps",
    "start_instance", "start_unit", "end_instance", "end_unit",
]
TOTAL_FIGURES = [
    "standard_cell_mw", "instances_mw", "instances", "annotated_pins", "pins", "swapped",
    "swapped_dont_touch", "after_swap_standard_cell_mw", "after_swap_instances_mw",
]


def fail(message):
    sys.exit(f"LP BREAKDOWN FAIL: {message}")


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: '{text}' is not a number")
    if math.isnan(value):
        fail(f"{path}:{line_number}: not a number")
    return value


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    rows = []
    with open(path) as stream:
        heading = stream.readline().rstrip("\n").split("\t")
        if heading != columns:
            missing = [column for column in columns if column not in heading]
            fail(f"{path}: heading {heading}, missing columns {missing}" if missing else f"{path}: heading {heading}")
        for line_number, line in enumerate(stream, start=2):
            if not line.endswith("\n"):
                fail(f"{path}:{line_number}: line cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or any(field == "" for field in fields):
                fail(f"{path}:{line_number}: cannot parse '{line.rstrip()}'")
            rows.append((line_number, dict(zip(columns, fields))))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_totals(path):
    totals = {}
    for line_number, row in read_table(path, ["figure", "value"]):
        totals[row["figure"]] = number(row["value"], path, line_number)
    missing = [figure for figure in TOTAL_FIGURES if figure not in totals]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return totals


def read_power(folder, corner, window):
    path = os.path.join(folder, f"power_{corner}_{window}.tsv")
    cells = {}
    for line_number, row in read_table(path, POWER_COLUMNS):
        if row["flavour"] not in FLAVOURS or row["class"] not in CLASSES:
            fail(f"{path}:{line_number}: flavour '{row['flavour']}' or class '{row['class']}' unknown")
        if not re.fullmatch(r"name|none|load:\d+", row["unit_source"]):
            fail(f"{path}:{line_number}: unit source '{row['unit_source']}' unknown")
        if not row["fanout"].isdigit() or not (row["level"] == "-" or row["level"].isdigit()):
            fail(f"{path}:{line_number}: fanout '{row['fanout']}' or level '{row['level']}' unparsed")
        if row["class"] == "clock" and (row["tree"] == "-" or row["level"] == "-"):
            fail(f"{path}:{line_number}: clock cell without tree or level")
        parts = [number(row[column], path, line_number) for column in ("internal_mw", "switching_mw", "leakage_mw")]
        row["parts"] = parts
        row["leakage"] = parts[2]
        row["total"] = sum(parts)
        row["groups"] = [] if row["groups"] == "-" else row["groups"].split(",")
        if row["instance"] in cells:
            fail(f"{path}:{line_number}: {row['instance']} listed twice")
        cells[row["instance"]] = row
    return path, cells


def read_swapped(folder, corner, window, cells):
    path = os.path.join(folder, f"power_{corner}_{window}.swapped.tsv")
    after = {}
    for line_number, row in read_table(path, SWAPPED_COLUMNS):
        name = row["instance"]
        if name not in cells or cells[name]["master"] != row["master"]:
            fail(f"{path}:{line_number}: {name} is not a {row['master']} of the power table")
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", row["slower_master"])
        expected = {"SL": "L", "L": "R"}.get(cells[name]["flavour"])
        if not flavour or flavour.group(1) != expected:
            fail(f"{path}:{line_number}: {row['slower_master']} is not one flavour slower than {row['master']}")
        after[name] = [number(row[column], path, line_number) for column in ("internal_mw", "switching_mw", "leakage_mw")]
    return path, after


def read_slack(folder):
    path = os.path.join(folder, "slack_SS.tsv")
    slacks = {}
    for line_number, row in read_table(path, SLACK_COLUMNS):
        row["slack"] = math.inf if row["slack_ps"] == "inf" else number(row["slack_ps"], path, line_number)
        row["path_slack"] = None if row["path_slack_ps"] == "-" else number(row["path_slack_ps"], path, line_number)
        slacks[row["instance"]] = row
    return path, slacks


def read_measured(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    measured = {}
    leakage = {}
    with open(path) as stream:
        text = stream.read()
    for corner in CORNERS:
        match = re.search(rf"^{corner}: idle ([0-9.]+) mW, full ([0-9.]+) mW, ratio", text, re.M)
        if not match:
            fail(f"{path}: no {corner} idle and full line")
        measured[corner] = {"idle": float(match.group(1)), "full": float(match.group(2))}
    section = re.search(r"^leakage by class and threshold flavour in mW\n.*?\n((?:\S+ \S+ +\d+(?: +[0-9.]+){4}\n)+)", text, re.M)
    if not section:
        fail(f"{path}: no leakage table")
    for line in section.group(1).splitlines():
        fields = line.split()
        leakage[(fields[0], fields[1])] = {
            "cells": int(fields[2]),
            ("TT", "idle"): float(fields[3]), ("TT", "full"): float(fields[4]),
            ("SS", "idle"): float(fields[5]), ("SS", "full"): float(fields[6]),
        }
    if len(leakage) != 9:
        fail(f"{path}: {len(leakage)} rows in the leakage table, expected 9")
    return measured, leakage


def name_kind(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"_\d+_(_\d+)?", plain):
        return "synthesis cell"
    if re.match(r"(clkbuf|clkload|clock_balance|clock_split|clock_macro|\w+_clock_delay)", plain):
        return "tree builder"
    if re.fullmatch(r"(hold|wire|input|output|load_slew|rebuffer|split|max_cap|max_length)\d+|(write_delay|scan_input_delay)_\d+", plain):
        return "repair or hold buffer"
    if plain.startswith("scan_lockup"):
        return "scan lockup latch"
    return "RTL name"


def slack_bin(slack):
    if slack < 5:
        return BINS[0]
    if slack < 10:
        return BINS[1]
    if slack < 25:
        return BINS[2]
    return BINS[3]


class Report:
    def __init__(self):
        self.lines = []

    def heading(self, text):
        if self.lines:
            self.lines.append("")
        self.lines.append(text)

    def table(self, columns, rows, widths=None):
        widths = widths or [max(len(str(column)), 9) for column in columns]
        widths = [max(width, max((len(row[index]) for row in rows), default=0)) for index, width in enumerate(widths)]
        self.lines.append("  ".join(str(column).rjust(width) if index else str(column).ljust(width)
                                    for index, (column, width) in enumerate(zip(columns, widths))))
        for row in rows:
            self.lines.append("  ".join(field.rjust(width) if index else field.ljust(width)
                                        for index, (field, width) in enumerate(zip(row, widths))))

    def text(self, line):
        self.lines.append(line)


def mw(value):
    return f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("measured")
    parser.add_argument("report")
    arguments = parser.parse_args()
    folder = arguments.folder

    measured, measured_leakage = read_measured(arguments.measured)
    power = {}
    saving = {}
    part_saving = {}
    totals = {}
    checks = []
    for corner, window in VIEWS:
        path, cells = read_power(folder, corner, window)
        totals[corner, window] = read_totals(os.path.join(folder, f"power_{corner}_{window}.totals.tsv"))
        figures = totals[corner, window]
        if len(cells) != figures["instances"]:
            fail(f"{path}: {len(cells)} cells, the session counted {figures['instances']:.0f}")
        listed = sum(row["total"] for row in cells.values())
        for label, reference in (("session", figures["instances_mw"]), ("report", figures["standard_cell_mw"]),
                                 ("power_ratio.txt", measured[corner][window])):
            if abs(listed - reference) > 1e-4 * reference:
                fail(f"{path}: cells add up to {listed:.6f} mW, the {label} gives {reference:.6f} mW")
        checks.append(f"{corner} {window}: {len(cells)} cells add up to {listed:.6f} mW, report {figures['standard_cell_mw']:.6f} mW, "
                      f"power_ratio.txt {measured[corner][window]:.6f} mW (difference {listed - measured[corner][window]:+.6f} mW)")
        if figures["annotated_pins"] != figures["pins"]:
            checks.append(f"{corner} {window}: activity on {figures['annotated_pins']:.0f} of {figures['pins']:.0f} pins")
        swapped_path, after = read_swapped(folder, corner, window, cells)
        if len(after) != figures["swapped"]:
            fail(f"{swapped_path}: {len(after)} cells, the session swapped {figures['swapped']:.0f}")
        saving[corner, window] = {name: cells[name]["total"] - sum(parts) for name, parts in after.items()}
        part_saving[corner, window] = {name: [before - later for before, later in zip(cells[name]["parts"], parts)]
                                       for name, parts in after.items()}
        swapped_total = sum(saving[corner, window].values())
        design_total = figures["standard_cell_mw"] - figures["after_swap_standard_cell_mw"]
        checks.append(f"{corner} {window}: swapping all {len(after)} cells saves {design_total:.6f} mW in the design, "
                      f"{swapped_total:.6f} mW of it on the swapped cells themselves, {design_total - swapped_total:+.6f} mW on the others")
        power[corner, window] = cells

    reference = power["SS", "idle"]
    for view in VIEWS:
        for name, row in power[view].items():
            first = reference.get(name)
            if first is None or any(first[key] != row[key] for key in ("master", "class", "unit", "tree", "level")):
                fail(f"{view[0]} {view[1]} power table disagrees with SS idle on {name}")
        if len(power[view]) != len(reference):
            fail(f"{view[0]} {view[1]} power table has {len(power[view])} cells, SS idle {len(reference)}")

    slack_path, slacks = read_slack(folder)
    for name, row in reference.items():
        timed = row["class"] == "register" or (row["class"] == "logic" and row["flavour"] in ("SL", "L"))
        if timed and name not in slacks:
            fail(f"{slack_path}: no slack for {row['class']} {row['flavour']} cell {name}")
        if timed and (slacks[name]["class"], slacks[name]["flavour"]) != (row["class"], row["flavour"]):
            fail(f"{slack_path}: {name} is {slacks[name]['class']} {slacks[name]['flavour']}, the power table says otherwise")

    def leakage_of(names, view):
        return sum(power[view][name]["leakage"] for name in names)

    def power_of(names, view):
        return sum(power[view][name]["total"] for name in names)

    def saving_of(names, view):
        return sum(saving[view].get(name, 0.0) for name in names)

    report = Report()
    report.heading(f"power breakdown from {folder}, measured totals from {arguments.measured}")
    report.text("standard cells only, in mW; a saving is the fall in a cell's power (internal, switching and leakage) when it is swapped")
    report.text("one flavour slower in the same footprint (SL to L, L to R)")

    # unit assignment
    assignment = collections.Counter()
    for row in reference.values():
        source = row["unit_source"]
        way = ("by name" if source == "name" else "flow-inserted" if source == "none"
               else "first named load, 1 stage" if source == "load:1" else "first named load, 2+ stages")
        assignment[name_kind(row["instance"]), way] += 1
    ways = ["by name", "first named load, 1 stage", "first named load, 2+ stages", "flow-inserted"]
    kinds = sorted({key[0] for key in assignment}, key=lambda kind: -sum(assignment[kind, way] for way in ways))
    report.heading("unit assignment of the standard cells, by the kind of instance name")
    report.table(["name kind"] + ways + ["all"],
                 [[kind] + [str(assignment[kind, way]) for way in ways] + [str(sum(assignment[kind, way] for way in ways))]
                  for kind in kinds]
                 + [["all"] + [str(sum(assignment[kind, way] for kind in kinds)) for way in ways] + [str(len(reference))]])
    unmapped = collections.Counter()
    for row in reference.values():
        if row["unit_source"] != "name" and "." in row["instance"]:
            prefix = row["instance"].replace("\\", "").rsplit(".", 1)[0]
            unmapped[re.sub(r"\d+", "N", prefix)] += 1
    report.heading("name components that name no unit (cells assigned by their loads)")
    report.table(["component", "cells"], [[key, str(value)] for key, value in sorted(unmapped.items())])
    report.heading("cells with no named load (flow-inserted), by class, load and the unit their output net names")
    groups = collections.defaultdict(list)
    for row in reference.values():
        if row["unit_source"] == "none":
            load = "none" if row["fanout"] == "0" else "unnamed or port"
            groups[row["class"], load, row["net_unit"]].append(row["instance"])
    report.table(["class", "loads", "net unit", "cells", "SS idle leak", "SS idle pwr", "SS full pwr"],
                 [[key[0], key[1], key[2], str(len(names)), mw(leakage_of(names, ("SS", "idle"))),
                   mw(power_of(names, ("SS", "idle"))), mw(power_of(names, ("SS", "full")))]
                  for key, names in sorted(groups.items())])

    # a: leakage
    report.heading("a. leakage by class and flavour")
    rows = []
    for cell_class in CLASSES:
        for flavour in FLAVOURS:
            names = [name for name, row in reference.items() if row["class"] == cell_class and row["flavour"] == flavour]
            rows.append([cell_class, flavour, str(len(names))] + [mw(leakage_of(names, view)) for view in VIEWS])
            expected = measured_leakage[cell_class, flavour]
            for view in VIEWS:
                if expected["cells"] != len(names) or abs(expected[view] - leakage_of(names, view)) > 5.1e-5:
                    fail(f"{cell_class} {flavour} leakage at {view[0]} {view[1]}: {len(names)} cells, {leakage_of(names, view):.6f} mW, "
                         f"power_ratio.txt {expected['cells']} cells, {expected[view]:.4f} mW")
    names = list(reference)
    rows.append(["all", "", str(len(names))] + [mw(leakage_of(names, view)) for view in VIEWS])
    report.table(["class", "flavour", "cells"] + [f"{corner} {window}" for corner, window in VIEWS], rows)
    checks.append("leakage by class and flavour agrees with power_ratio.txt's table to its 4 decimals at both corners and windows")

    report.heading("a. leakage by unit and flavour")
    by_unit = collections.defaultdict(list)
    for name, row in reference.items():
        by_unit[row["unit"], row["flavour"]].append(name)
    rows = []
    for unit in sorted({key[0] for key in by_unit}, key=lambda unit: -leakage_of(
            [name for flavour in FLAVOURS for name in by_unit.get((unit, flavour), [])], ("SS", "idle"))):
        for flavour in FLAVOURS:
            names = by_unit.get((unit, flavour), [])
            if names:
                rows.append([unit, flavour, str(len(names))] + [mw(leakage_of(names, view)) for view in VIEWS])
    report.table(["unit", "flavour", "cells"] + [f"{corner} {window}" for corner, window in VIEWS], rows)

    # b: SLVT logic by slack
    slvt_logic = [name for name, row in reference.items() if row["class"] == "logic" and row["flavour"] == "SL"]
    traced = [name for name in slvt_logic if slacks[name]["start_instance"] != "-"]
    report.heading("b. SLVT logic cells by the worst setup slack through them (SS, func, flow extraction)")
    binned = collections.defaultdict(list)
    for name in slvt_logic:
        binned[slack_bin(slacks[name]["slack"])].append(name)
    rows = []
    for slack_range in BINS:
        names = binned[slack_range]
        rows.append([slack_range, str(len(names)), str(sum(1 for name in names if name not in saving["SS", "idle"])),
                     mw(leakage_of(names, ("SS", "idle")))] + [mw(saving_of(names, view)) for view in VIEWS])
    report.table(["slack ps", "cells", "no slower", "SS idle leak"] + [f"save {corner} {window}" for corner, window in VIEWS], rows)
    untimed = sum(1 for name in slvt_logic if slacks[name]["slack"] == math.inf)
    report.text(f"{untimed} of the cells have no timed path (in the 25 and over row); 'no slower' cells have no slower cell of the same footprint")
    sampled = {slack_range: sum(1 for name in binned[slack_range] if name in traced) for slack_range in BINS}
    for slack_range in BINS:
        names = [name for name in binned[slack_range] if name in traced]
        if not names:
            continue
        pairs = collections.defaultdict(list)
        for name in names:
            pairs[slacks[name]["start_unit"], slacks[name]["end_unit"]].append(name)
        share = f"{sampled[slack_range]} of {len(binned[slack_range])} cells traced"
        report.heading(f"b. SLVT logic, {slack_range} ps: worst path's start and end units, top 12 by SS idle leakage ({share})")
        ranked = sorted(pairs.items(), key=lambda item: -leakage_of(item[1], ("SS", "idle")))
        report.table(["start unit", "end unit", "cells", "SS idle leak", "save SS idle", "save SS full"],
                     [[key[0], key[1], str(len(group)), mw(leakage_of(group, ("SS", "idle"))),
                       mw(saving_of(group, ("SS", "idle"))), mw(saving_of(group, ("SS", "full")))]
                      for key, group in ranked[:12]])
    mismatched = [name for name in traced if slacks[name]["path_slack"] is not None
                  and abs(slacks[name]["path_slack"] - slacks[name]["slack"]) > 0.5]
    moved = [name for name in mismatched if slack_bin(slacks[name]["path_slack"]) != slack_bin(slacks[name]["slack"])]
    lowest = min((slacks[name]["slack"] for name in mismatched), default=math.inf)
    checks.append(f"{len(traced)} of {len(slvt_logic)} SLVT logic cells traced; on {len(mismatched)} the traced path's slack differs "
                  f"from the pin slack by more than 0.5 ps (lowest pin slack among them {lowest:.1f} ps), {len(moved)} of them across a bin edge")

    # c: registers
    registers = [name for name, row in reference.items() if row["class"] == "register"]
    synchronisers = [name for name in registers if SYNCHRONISER.match(reference[name]["master"])]
    ordinary = [name for name in registers if name not in synchronisers]
    report.heading("c. registers outside the clock trees, synchroniser stages excluded, by flavour and worst setup slack")
    rows = []
    for flavour in FLAVOURS:
        for slack_range in BINS:
            names = [name for name in ordinary if reference[name]["flavour"] == flavour and slack_bin(slacks[name]["slack"]) == slack_range]
            if names:
                rows.append([flavour, slack_range, str(len(names)), str(sum(1 for name in names if name not in saving["SS", "idle"])),
                             mw(leakage_of(names, ("SS", "idle")))] + [mw(saving_of(names, view)) for view in VIEWS])
    report.table(["flavour", "slack ps", "cells", "no slower", "SS idle leak"] + [f"save {corner} {window}" for corner, window in VIEWS], rows)
    untimed = sum(1 for name in ordinary if slacks[name]["slack"] == math.inf)
    report.text(f"{untimed} registers have no timed path from their outputs (in the 25 and over rows)")
    report.heading(f"c. asynchronous-reset flops (synchroniser and reset-synchroniser stages), kept in every swap: {len(synchronisers)}")
    report.table(["instance", "master", "unit", "slack ps", "SS idle leak"],
                 [[name.replace("\\", ""), reference[name]["master"], reference[name]["unit"],
                   "inf" if slacks[name]["slack"] == math.inf else f"{slacks[name]['slack']:.1f}",
                   f"{reference[name]['leakage']:.6f}"] for name in sorted(synchronisers)])
    if len(synchronisers) != 26:
        checks.append(f"ODD: {len(synchronisers)} asynchronous-reset flops, 26 expected")

    # d: clock cells
    clock_cells = [name for name, row in reference.items() if row["class"] == "clock"]
    tree_order = ["core_clock_trunk", "capture_clock_tree", "engine_clock_tree", "solver_clock_tree", "log_clock_tree",
                  "control_clock_tree", "obs_clock_tree", "ring_clock_tree"]
    trees = sorted({reference[name]["tree"] for name in clock_cells},
                   key=lambda tree: tree_order.index(tree) if tree in tree_order else len(tree_order))
    report.heading("d. clock cells by tree, level (clock cells from the port, this one included) and flavour: power and swap saving")
    rows = []
    for tree in trees:
        levels = sorted({int(reference[name]["level"]) for name in clock_cells if reference[name]["tree"] == tree})
        for level in levels:
            for flavour in FLAVOURS:
                names = [name for name in clock_cells if reference[name]["tree"] == tree and int(reference[name]["level"]) == level
                         and reference[name]["flavour"] == flavour]
                if names:
                    rows.append([tree, str(level), flavour, str(len(names))] + [mw(power_of(names, view)) for view in VIEWS]
                                + [mw(saving_of(names, view)) for view in VIEWS])
        names = [name for name in clock_cells if reference[name]["tree"] == tree]
        rows.append([tree, "all", "", str(len(names))] + [mw(power_of(names, view)) for view in VIEWS]
                    + [mw(saving_of(names, view)) for view in VIEWS])
    report.table(["tree", "level", "flavour", "cells"] + [f"{corner} {window}" for corner, window in VIEWS]
                 + [f"save {corner} {window}" for corner, window in VIEWS], rows)
    report.text("saving is SL to L for SLVT cells and L to R for LVT cells")
    on_network = [name for name, row in reference.items() if row["class"] != "clock" and row["level"] != "-"]
    masters = collections.Counter(re.sub(r"x\w*_ASAP7_75t_", "_", reference[name]["master"]) for name in on_network)
    report.text(f"{len(on_network)} cells outside the trees also load clock nets: "
                + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    # e: groups
    report.heading("e. power by group (groups of the power-ratio script; they overlap)")
    rows = []
    group_names = []
    for view in VIEWS:
        path = os.path.join(folder, f"groups_{view[0]}_{view[1]}.tsv")
        session = {}
        for line_number, row in read_table(path, ["group", "cells", "power_mw"]):
            session[row["group"]] = (int(number(row["cells"], path, line_number)), number(row["power_mw"], path, line_number))
            if row["group"] not in group_names:
                group_names.append(row["group"])
        for group, (count, value) in session.items():
            if group.startswith("leakage") or group == "standard_cells":
                continue
            names = [name for name, row in power[view].items() if group in row["groups"]]
            if len(names) != count or abs(power_of(names, view) - value) > 1e-4 * max(value, 1e-3):
                fail(f"{path}: group {group} has {count} cells and {value:.6f} mW, the power table {len(names)} and "
                     f"{power_of(names, view):.6f} mW")
        for group in group_names:
            if group not in session:
                fail(f"{path}: no group {group}")
        totals[view]["groups"] = session
    for group in group_names:
        rows.append([group, str(totals["SS", "idle"]["groups"][group][0])]
                    + [mw(totals[view]["groups"][group][1]) for view in VIEWS])
    report.table(["group", "cells"] + [f"{corner} {window}" for corner, window in VIEWS], rows)
    checks.append("every group's cells and power in the per-instance table agree with the session's groups")

    # f: candidate sets
    sets = []
    for slack_range in BINS:
        sets.append((f"SLVT logic, slack {slack_range} ps", binned[slack_range]))
    lvt_logic = [name for name, row in reference.items() if row["class"] == "logic" and row["flavour"] == "L"
                 and slacks[name]["slack"] >= 25]
    sets.append(("LVT logic, slack 25 ps and over", lvt_logic))
    for slack_range in BINS:
        sets.append((f"registers, slack {slack_range} ps", [name for name in ordinary if slack_bin(slacks[name]["slack"]) == slack_range]))
    for tree in trees:
        sets.append((f"clock cells, {tree}", [name for name in clock_cells if reference[name]["tree"] == tree]))
    report.heading("f. candidate sets, each swapped alone by one flavour: saving and the resulting idle-to-full ratio "
                   f"(measured SS {measured['SS']['idle']:.6f} / {measured['SS']['full']:.6f} mW = "
                   f"{100 * measured['SS']['idle'] / measured['SS']['full']:.2f}%, TT {measured['TT']['idle']:.6f} / "
                   f"{measured['TT']['full']:.6f} mW = {100 * measured['TT']['idle'] / measured['TT']['full']:.2f}%)")
    rows = []
    for label, names in sets:
        swappable = [name for name in names if name in saving["SS", "idle"]]
        values = {view: saving_of(names, view) for view in VIEWS}
        ratios = [100 * (measured[corner]["idle"] - values[corner, "idle"]) / (measured[corner]["full"] - values[corner, "full"])
                  for corner in CORNERS]
        rows.append([label, str(len(swappable))] + [mw(values[view]) for view in VIEWS] + [f"{ratio:.2f}%" for ratio in ratios])
    report.table(["set", "swapped"] + [f"save {corner} {window}" for corner, window in VIEWS] + ["ratio SS", "ratio TT"], rows)
    report.text("each saving is taken with every swappable cell swapped at once, so a cell's input slew comes from slower drivers")
    report.text("as well. The checks below give the size of that effect over the whole design.")

    report.heading("f. by part: saving of swapping every cell of a class and flavour")
    rows = []
    for cell_class in CLASSES:
        for flavour in ("SL", "L"):
            names = [name for name, row in reference.items() if row["class"] == cell_class and row["flavour"] == flavour
                     and name in saving["SS", "idle"] and not SYNCHRONISER.match(row["master"])]
            row = [cell_class, flavour, str(len(names))]
            for view in VIEWS:
                for part in range(3):
                    row.append(mw(sum(part_saving[view][name][part] for name in names)))
            rows.append(row)
    report.table(["class", "flavour", "cells"] + [f"{corner} {window} {part}" for corner, window in VIEWS
                                                   for part in ("int", "sw", "leak")], rows)
    report.text("synchroniser stages left out")

    report.heading("checks")
    for line in checks:
        report.text(line)

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report.lines) + "\n")
    print(f"report in {arguments.report}")


if __name__ == "__main__":
    main()
