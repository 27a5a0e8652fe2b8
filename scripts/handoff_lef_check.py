#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--floorplan", required=True)
parser.add_argument("--netlist", required=True)
arguments = parser.parse_args()

DBU = 1000
BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
failures = 0


def verdict(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def stop(message):
    print(f"FAIL {message}")
    print("LEF CHECK FAIL")
    sys.exit(1)


def box(values):
    xl, yl, xh, yh = (round(float(value) * DBU) for value in values)
    return kdb.Box(xl, yl, xh, yh)


def microns(region):
    boxes = [polygon.bbox() for polygon in list(region.each_merged())[:3]]
    return ", ".join(f"({b.left / DBU:.3f} {b.bottom / DBU:.3f} {b.right / DBU:.3f} {b.top / DBU:.3f})" for b in boxes)


# layer spacings from the technology
spacing = {}
try:
    with open(arguments.tech) as stream:
        layer = None
        for line in stream:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer in BLOCKED and len(words) == 3 and words[0] == "SPACING" and words[2] == ";" \
                    and layer not in spacing:
                spacing[layer] = round(float(words[1]) * DBU)
except OSError as error:
    stop(f"cannot read {arguments.tech}: {error}")
if set(spacing) != set(BLOCKED):
    stop(f"no spacing found for {sorted(set(BLOCKED) - set(spacing))} in {arguments.tech}")

# expected outline
try:
    figures = {}
    with open(arguments.floorplan) as stream:
        for line in stream:
            words = line.split()
            if words:
                figures[words[0]] = words[1:]
    width = round(float(figures["width_um"][0]) * DBU)
    height = round(float(figures["height_um"][0]) * DBU)
    notch_width, notch_height = (round(float(value) * DBU) for value in figures["notch_um"])
except (OSError, KeyError, ValueError, IndexError) as error:
    stop(f"cannot read the outline from {arguments.floorplan}: {error}")
die = kdb.Region(kdb.Box(0, 0, width, height))
notch = kdb.Region(kdb.Box(width - notch_width, height - notch_height, width, height))
outline = die - notch

# ports of the netlist
ports = {}
try:
    with open(arguments.netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction.upper()
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction.upper()
            elif re.match(r"\s*(wire|assign|\w+\s+\S+\s*\()", line) and ports:
                break
except OSError as error:
    stop(f"cannot read {arguments.netlist}: {error}")
if not ports:
    stop(f"no ports found in {arguments.netlist}")

# abstract
macro = None
size = None
overlap = kdb.Region()
obstructions = {}
pins = {}
try:
    with open(arguments.lef) as stream:
        lines = stream.readlines()
except OSError as error:
    stop(f"cannot read {arguments.lef}: {error}")
context = []
pin = None
layer = None
unparsed = []
for number, line in enumerate(lines, 1):
    words = line.split()
    if not words or words[0] == "#":
        continue
    keyword = words[0]
    if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY") and words[-1] == ";":
        continue
    if keyword == "MACRO" and len(words) == 2:
        macro = words[1]
        context.append("MACRO")
    elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
        size = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
    elif keyword == "PIN" and len(words) == 2 and context == ["MACRO"]:
        pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        context.append("PIN")
    elif keyword in ("DIRECTION", "USE") and context[-1:] == ["PIN"] and len(words) == 3:
        pin[keyword.lower()] = words[1]
    elif keyword == "PORT" and context[-1:] == ["PIN"]:
        context.append("PORT")
        layer = None
    elif keyword == "OBS" and context == ["MACRO"]:
        context.append("OBS")
        layer = None
    elif keyword == "LAYER" and context[-1:] in (["PORT"], ["OBS"]) and len(words) == 3:
        layer = words[1]
    elif keyword == "RECT" and context[-1:] in (["PORT"], ["OBS"]) and len(words) == 6 and layer:
        shape = box(words[1:5])
        if context[-1] == "PORT":
            pin["shapes"].append((layer, shape))
        elif layer == "OVERLAP":
            overlap.insert(shape)
        else:
            obstructions.setdefault(layer, kdb.Region()).insert(shape)
    elif keyword == "END" and context[-1:] in (["PORT"], ["OBS"]) and len(words) == 1:
        context.pop()
    elif keyword == "END" and context[-1:] == ["PIN"] and len(words) == 2 and words[1] == pin["name"]:
        pins[pin["name"]] = pin
        context.pop()
    elif keyword == "END" and context == ["MACRO"] and len(words) == 2 and words[1] == macro:
        context.pop()
    elif keyword == "END" and words[1:] == ["LIBRARY"] and not context:
        continue
    else:
        unparsed.append(f"line {number}: {line.strip()}")
verdict(not unparsed and not context, "parsed",
        f"{len(unparsed)} unparsed lines{', first ' + unparsed[0] if unparsed else ''}"
        + (f", unclosed {context}" if context else ""))
if macro is None or size is None:
    stop("no MACRO with a SIZE")

# outline
verdict(size == (width, height), "size", f"{size[0] / DBU:.3f} by {size[1] / DBU:.3f} um, floorplan {width / DBU:.3f} by {height / DBU:.3f}")
difference = overlap ^ outline
verdict(not overlap.is_empty() and difference.is_empty(), "overlap_outline",
        f"OVERLAP area {overlap.area() / DBU**2:.1f} um2, L {outline.area() / DBU**2:.1f} um2"
        + (f", differs at {microns(difference)}" if not difference.is_empty() else ""))

# notch
intruders = []
for name, region in sorted(obstructions.items()):
    inside = region & notch
    if not inside.is_empty():
        intruders.append(f"OBS {name} at {microns(inside)}")
for entry in pins.values():
    for name, shape in entry["shapes"]:
        if not (kdb.Region(shape) & notch).is_empty():
            intruders.append(f"pin {entry['name']} on {name}")
verdict(not intruders, "notch_clear", "no obstruction or pin in the notch" if not intruders
        else f"{len(intruders)} shapes in the notch, {', '.join(intruders[:4])}")

# obstructions
outside = [name for name, region in obstructions.items() if not (region - outline).is_empty()]
verdict(not outside, "obstructions_inside", "every obstruction lies inside the L" if not outside
        else f"obstructions outside the L on {', '.join(sorted(outside))}")
unexpected = sorted(set(obstructions) - set(BLOCKED))
verdict(not unexpected, "obstruction_layers", "metal obstructions on M1 to M7 only" if not unexpected
        else f"obstructions on {', '.join(unexpected)}")
for name in BLOCKED:
    covered = obstructions.get(name, kdb.Region())
    openings = kdb.Region()
    for entry in pins.values():
        for layer_name, shape in entry["shapes"]:
            if layer_name == name:
                openings.insert(shape.enlarged(spacing[name], spacing[name]))
    uncovered = outline - covered
    stray = uncovered - openings
    verdict(not covered.is_empty() and stray.is_empty(), f"blocked_{name}",
            f"{uncovered.area() / DBU**2:.2f} um2 open, all within one spacing of a pin" if stray.is_empty()
            else f"{stray.area() / DBU**2:.2f} um2 open away from any pin, at {microns(stray)}")

# signal pins
signal = {name: entry for name, entry in pins.items() if entry["use"] in ("SIGNAL", "CLOCK")}
missing = sorted(set(ports) - set(signal))
extra = sorted(set(signal) - set(ports))
verdict(not missing and not extra, "pins_match_netlist",
        f"{len(signal)} signal pins for {len(ports)} netlist ports"
        + (f", missing {missing[:4]}" if missing else "") + (f", not in the netlist {extra[:4]}" if extra else ""))
wrong_direction = sorted(name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name])
verdict(not wrong_direction, "pin_directions", "as in the netlist" if not wrong_direction
        else f"{len(wrong_direction)} differ, {wrong_direction[:4]}")
unreachable = []
for name, entry in sorted(signal.items()):
    for layer_name, shape in entry["shapes"]:
        on_edge = shape.left == 0 or shape.bottom == 0 or shape.right == width or shape.top == height
        covered = not (kdb.Region(shape) & obstructions.get(layer_name, kdb.Region())).is_empty()
        if layer_name not in BLOCKED or not on_edge or covered:
            unreachable.append(f"{name} on {layer_name}")
verdict(signal and not unreachable, "pins_reachable",
        "every signal pin on M1 to M7 at the die edge and clear of obstructions" if not unreachable
        else f"{len(unreachable)} pins off the edge or under an obstruction, {unreachable[:4]}")

# supply pins
for use in ("POWER", "GROUND"):
    supplies = [entry for entry in pins.values() if entry["use"] == use]
    shapes = [(layer_name, shape) for entry in supplies for layer_name, shape in entry["shapes"]]
    wrong = [f"{layer_name}" for layer_name, shape in shapes
             if layer_name != "M7" or not (kdb.Region(shape) - outline).is_empty()
             or not (kdb.Region(shape) & obstructions.get("M7", kdb.Region())).is_empty()]
    names = ", ".join(entry["name"] for entry in supplies)
    verdict(len(supplies) == 1 and shapes and not wrong, f"supply_{use.lower()}",
            f"{names or 'no pin'} with {len(shapes)} M7 straps inside the L and clear of obstructions" if not wrong
            else f"{names}: {len(wrong)} shapes off M7, outside the L or under an obstruction")

print(f"LEF CHECK {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
