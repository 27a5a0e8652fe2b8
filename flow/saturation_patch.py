import argparse
import gzip
import random
import re
import sys
from pathlib import Path

# the net-level patch of the saturation ECO, written for flow/saturation_eco.tcl.
# both netlists keep the register names but not the gate names, so nets are
# found by their function: each netlist is evaluated on the same random
# register states, ports and macro outputs, and a net whose value equals a
# wanted function on every sample is taken. the patched release netlist must
# then give every register the next state of the patched RTL's netlist.

LIBERTY_FILES = ["asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                 "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"]
SAMPLES = 4096
FULL = (1 << SAMPLES) - 1
FLAVOUR = "_ASAP7_75t_R"
FLOP = "SDFHx1" + FLAVOUR


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


def read_functions(liberty_dir):
    functions = {}
    for name in LIBERTY_FILES:
        text = gzip.open(Path(liberty_dir) / name, "rt").read()
        for cell_match in re.finditer(r"\n\s*cell \((\S+)\) \{", text):
            cell = base_name(cell_match.group(1))
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            outputs = {}
            for pin_match in re.finditer(r"\n\s*pin \((\w+)\) \{(.*?)\n\s*\}", body, re.S):
                function = re.search(r'\n\s*function : "([^"]*)"', pin_match.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|").strip()
                    if expression in ("0", "1"):
                        expression = "FULL" if expression == "1" else "0"
                    outputs[pin_match.group(1)] = compile(expression, cell, "eval")
            if outputs:
                functions[cell] = outputs
    return functions


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", pins, re.S):
            bits = [bit.strip().lstrip("\\") for bit in pin.group(2).split(",")]
            for position, net in enumerate(reversed(bits)):
                connections[f"{pin.group(1)}[{position}]"] = net
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+|[\w\[\]$.']+)?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).lstrip("\\")
        instances.append([cell, name.lstrip("\\"), connections])
    return instances


class Sources:
    # one random value for each port, register output and macro output, by name.
    # the register address is mostly zero, so that every register is addressed.
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}

    def get(self, key):
        if key not in self.values:
            value = self.random.getrandbits(SAMPLES)
            if re.fullmatch(r"u_register_file\.(coefficient_index|log_address|access_address)\[\d+\]\$.*", str(key[0])):
                value |= self.random.getrandbits(SAMPLES) | self.random.getrandbits(SAMPLES)
            self.values[key] = value
        return self.values[key]


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.instances = read_netlist(path)
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.sequential_outputs = {}
        for cell, name, connections in self.instances:
            outputs = self.functions.get(base_name(cell), {})
            for pin, net in connections.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                elif not outputs and (pin in ("QN", "Q", "GCLK") or pin.startswith("rd_out")):
                    self.drivers[net] = (name, pin)
                    self.sequential_outputs[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if not outputs and "QN" in connections and "D" in connections:
                self.registers[name] = connections

    def evaluate(self, sources):
        values = {"1'b0": 0, "1'b1": FULL}
        for net, key in self.sequential_outputs.items():
            values[net] = sources.get(key)
        gates = [entry for entry in self.instances if base_name(entry[0]) in self.functions]
        waiting = {}
        count = []
        ready = []
        for position, (cell, name, connections) in enumerate(gates):
            outputs = self.functions[base_name(cell)]
            inputs = [net for pin, net in connections.items() if pin not in outputs]
            pending = [net for net in inputs if net in self.drivers and net not in values]
            for net in pending:
                waiting.setdefault(net, []).append(position)
            count.append(len(pending))
            if not pending:
                ready.append(position)
        done = 0
        while ready:
            position = ready.pop()
            done += 1
            cell, name, connections = gates[position]
            outputs = self.functions[base_name(cell)]
            scope = {}
            for pin, net in connections.items():
                if pin not in outputs:
                    if net not in values:
                        values[net] = sources.get(("net", net))
                    scope[pin] = values[net]
            for pin, code in outputs.items():
                if pin in connections:
                    net = connections[pin]
                    values[net] = eval(code, {"FULL": FULL}, scope) & FULL
                    for follower in waiting.get(net, []):
                        count[follower] -= 1
                        if count[follower] == 0:
                            ready.append(follower)
        if done != len(gates):
            sys.exit("saturation_patch: a combinational loop or an unsorted gate")
        return values

    def register(self, pattern):
        found = [name for name in self.registers if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"saturation_patch: {len(found)} registers match {pattern}")
        return found[0]


def state(values, netlist, name):
    return ~values[netlist.registers[name]["QN"]] & FULL


def matches(values, mask, drivers):
    true = sorted(net for net, value in values.items() if value == mask and net in drivers)
    inverted = sorted(net for net, value in values.items() if value == ~mask & FULL and net in drivers)
    return true, inverted


class Patch:
    def __init__(self, release):
        self.release = release
        self.cells = []
        self.reconnections = []
        self.taps = []
        self.count = 0

    def net(self, label):
        self.count += 1
        return f"saturation_{label}_{self.count}"

    def gate(self, master, label, **pins):
        output = self.net(label)
        name = f"saturation_{label}_{self.count}_cell"
        pins = dict(pins)
        pins["Y"] = output
        self.cells.append([master + FLAVOUR, name, pins])
        return output

    def flop(self, name, data, neighbour):
        # a scan flop on the clock, scan enable and leaf of a flop beside it
        output = self.net("qn")
        self.cells.append([FLOP, name, {"D": data, "QN": output, "CLK": None, "SE": None, "SI": None,
                                        "beside": neighbour}])
        return output

    def reconnect(self, instance, pin, net):
        self.reconnections.append((instance, pin, net))

    def apply(self, netlist):
        instances = {name: entry for entry in netlist.instances for name in [entry[1]]}
        for instance, pin, net in self.reconnections:
            instances[instance][2][pin] = net
        for master, name, pins in self.cells:
            connections = {pin: net for pin, net in pins.items() if net is not None and pin != "beside"}
            netlist.instances.append([master, name, connections])
        netlist.index()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release 1.0's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesised netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--wrong-address", action="store_true",
                        help="join STATUS's address decode to bit 9 instead of IDENTIFICATION's, which the check must fail")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    release = Netlist(arguments.release, functions)
    patched = Netlist(arguments.patched, functions)

    # registers that are new or whose next state changes
    sources = Sources(1)
    release_values = release.evaluate(sources)
    patched_values = patched.evaluate(sources)
    added = sorted(set(patched.registers) - set(release.registers))
    removed = sorted(set(release.registers) - set(patched.registers))
    changed = sorted(name for name in patched.registers if name in release.registers and
                     release_values[release.registers[name]["D"]] != patched_values[patched.registers[name]["D"]])
    print(f"registers added {len(added)}, removed {len(removed)}, next state changed {len(changed)}")
    for name in added + changed:
        print(f"  {'added' if name in added else 'changed'} {name}")
    if removed:
        sys.exit("saturation_patch: the patched netlist drops registers: " + " ".join(removed))

    patch = Patch(release)
    engine = "u_estimation_engine"
    registers = "u_register_file"

    # detect registers: each takes a net of the release netlist that carries its
    # next state, or its complement through an inverter. every such net is a
    # candidate, and the ECO stage taps the one with the most setup slack.
    qn = {}
    for name in added:
        if name.startswith(f"{registers}.saturated_sticky"):
            continue
        wanted = patched_values[patched.registers[name]["D"]]
        true, inverted = matches(release_values, wanted, release.drivers)
        if not true and not inverted:
            sys.exit(f"saturation_patch: no release net carries the next state of {name}")
        short = re.sub(r"\$.*", "", name).split(".")[-1]
        unit = "solver_edge" if name.startswith(f"{registers}.solver_edge") else name.split(".")[1]
        if true:
            data = true[0]
            patch.taps.append((name, "true", true))
        else:
            data = patch.gate("INVx1", f"{short}_d", A=inverted[0])
            patch.taps.append((name, "inverted", inverted))
        if unit == "solver_edge":
            neighbour = release.register(rf"{registers}\.aborted_sticky\$.*")
        else:
            neighbour = release.register(rf"{engine}\.u_{unit.removeprefix('u_')}\.step_real\[0\]\$.*")
        qn[(unit, short)] = patch.flop(name, data, neighbour)

    # function nets of the register file
    def address_state(values, netlist):
        bits = {}
        for bit in range(3):
            bits[bit] = state(values, netlist, netlist.register(rf"{registers}\.coefficient_index\[{bit}\]\$.*"))
        for bit in range(3, 8):
            bits[bit] = state(values, netlist, netlist.register(rf"{registers}\.log_address\[{bit}\]\$.*"))
        bits[9] = state(values, netlist, netlist.register(rf"{registers}\.log_address\[8\]\$.*"))
        for bit in [8] + list(range(10, 16)):
            bits[bit] = state(values, netlist, netlist.register(rf"{registers}\.access_address\[{bit}\]\$.*"))
        return bits

    def equals(bits, address):
        mask = FULL
        for bit, value in bits.items():
            mask &= value if (address >> bit) & 1 else ~value & FULL
        return mask

    bits = address_state(release_values, release)
    decode = state(release_values, release, release.register(rf"{registers}\.access_state\[4\]\$.*"))
    write_register = release.register(rf"{registers}\.access_write\$.*")
    write = state(release_values, release, write_register)
    wanted = {
        "address_0": equals(bits, 0),
        "address_not_2": ~equals(bits, 2) & FULL,
        "clear_not": ~(decode & write & equals(bits, 2)) & FULL,
    }
    nets = {}
    for label, mask in wanted.items():
        true, inverted = matches(release_values, mask, release.drivers)
        if not true:
            sys.exit(f"saturation_patch: no release net carries {label}")
        nets[label] = true[0]
        print(f"{label}: {' '.join(true[:8])}")
    # the released reset reaches the whole core through a buffer tree; the ECO
    # stage takes the branch nearest the register file
    reset_not = "core_reset_delay_n[1]"
    reset_nets = matches(release_values, release_values[reset_not], release.drivers)[0]
    patch.taps.append(("reset", f"nearest:{release.register(rf'{registers}.aborted_sticky[$].*')}", reset_nets))
    reset_not = reset_nets[0]
    data_11_not = release.registers[release.register(rf"{registers}\.coefficient_data\[11\]\$.*")]["QN"]

    # sticky bit: set in the cycle after a delivered solver edge by a qualified
    # clip flag, kept unless a W1C write clears it, cleared by a core reset
    sticky = patched.register(rf"{registers}\.saturated_sticky\$.*")
    sticky_not = patch.net("qn")
    clipped = []
    for unit in ("u_lms_update", "u_rls_update"):
        flags = [qn[(unit, f"clipped_{part}_{side}")] for part in ("real", "imag") for side in ("high", "low")]
        none = patch.gate("AND4x1", "none", A=flags[0], B=flags[1], C=flags[2], D=flags[3])
        clipped.append(patch.gate("NOR2x1", "clipped", A=qn[(unit, "write_taken")], B=none))
    neither = patch.gate("NOR2x1", "neither", A=clipped[0], B=clipped[1])
    event = patch.gate("NOR2x1", "event", A=neither, B=qn[("solver_edge", "solver_edge")])
    clear = patch.gate("NOR2x1", "clear", A=nets["clear_not"], B=data_11_not)
    keep = patch.gate("NOR2x1", "keep", A=sticky_not, B=clear)
    sticky_data = patch.gate("OA21x2", "sticky_d", A1=keep, A2=event, B=reset_not)
    patch.cells.append([FLOP, sticky, {"D": sticky_data, "QN": sticky_not, "CLK": None, "SE": None, "SI": None,
                                       "beside": release.register(rf"{registers}\.aborted_sticky\$.*")}])

    # read multiplexer: bit 11 of STATUS, and version 2 in IDENTIFICATION.
    # each change goes into the multiplexer's own terms, inside the hold and
    # reset logic around it, so that it acts in exactly the states where the
    # patched RTL's does
    def cone(net, depth):
        gates = []
        nets = [net]
        for level in range(depth):
            following = []
            for each in nets:
                driver = release.drivers.get(each)
                if driver is None or each in release.sequential_outputs:
                    continue
                entry = instances[driver[0]]
                if entry not in gates:
                    gates.append(entry)
                    following += [other for pin, other in entry[2].items() if pin != driver[1]]
            nets = following
        return gates

    def only(found, what):
        if len(found) != 1:
            sys.exit(f"saturation_patch: {len(found)} places for {what}")
        return found[0]

    instances = {entry[1]: entry for entry in release.instances}
    read_data = {}
    for bit in (8, 9, 11):
        name = release.register(rf"{registers}\.read_value\[{bit}\]\$.*")
        read_data[bit] = (name, release.registers[name]["D"])
    taking = decode & ~write & FULL
    address_0 = set(matches(release_values, wanted["address_0"], release.drivers)[0])

    # IDENTIFICATION bit 8 falls to 0: its term loses the address decode
    cell, name, pins = only([(entry[0], entry[1], pin) for entry in cone(read_data[8][1], 5)
                             for pin, net in entry[2].items() if net in address_0 and pin not in ("Y",)],
                            "the identification term of bit 8")
    low = patch.net("low")
    patch.cells.append(["TIELOx1" + FLAVOUR, low + "_cell", {"L": low}])
    patch.reconnect(name, pins, low)

    # IDENTIFICATION bit 9 rises to 1: the address decode joins the terms that
    # the read in DECODE selects
    entry = only([entry for entry in cone(read_data[9][1], 3) if base_name(entry[0]) == "OA31x2" and
                  release_values[entry[2]["B1"]] == taking], "the selected terms of bit 9")
    address = nets["address_not_2"] if arguments.wrong_address else nets["address_0"]
    patch.reconnect(entry[1], "A1", patch.gate("OR2x2", "identification_9", A=entry[2]["A1"], B=address))

    # STATUS bit 11: the sticky bit joins the selected terms, which this bit
    # holds inverted
    entry = only([entry for entry in cone(read_data[11][1], 3) if base_name(entry[0]) == "AO31x2" and
                  release_values[entry[2]["B"]] == ~taking & FULL], "the selected terms of bit 11")
    terms = entry[2]["Y"]
    consumer = only([(other[1], pin) for other in cone(read_data[11][1], 2) for pin, net in other[2].items()
                     if net == terms and pin != "Y"], "the consumer of bit 11's terms")
    status_not = patch.gate("OR3x1", "status_11_not", A=entry[2]["B"], B=nets["address_not_2"], C=sticky_not)
    patch.reconnect(consumer[0], consumer[1], patch.gate("AND2x2", "status_11", A=terms, B=status_not))

    # every register of the patched release netlist against the patched RTL's
    unexpected = sorted(set(changed) - {read_data[bit][0] for bit in read_data})
    if unexpected:
        sys.exit("saturation_patch: next state changes that the patch does not make: " + " ".join(unexpected))
    for cell in patch.cells:
        if base_name(cell[0]) not in functions and not cell[0].startswith("SDFH"):
            sys.exit(f"saturation_patch: no cell {cell[0]}")
    patch.apply(release)
    for round_index in range(arguments.rounds):
        sources = Sources(100 + round_index)
        release_values = release.evaluate(sources)
        patched_values = patched.evaluate(sources)
        differ = [name for name in patched.registers if name not in release.registers or
                  release_values[release.registers[name]["D"]] != patched_values[patched.registers[name]["D"]]]
        if differ:
            sys.exit("saturation_patch: the patched release netlist differs at " + " ".join(differ[:10]))
        print(f"round {round_index}: {len(patched.registers)} registers agree on {SAMPLES} random states")

    # the patch for the ECO stage
    lines = []
    for name, polarity, candidates in patch.taps:
        lines.append(f"tap {name} {polarity} {' '.join(candidates)}")
    for master, name, pins in patch.cells:
        lines.append(f"cell {master} {name} " + " ".join(f"{pin}={net if net is not None else '-'}"
                                                          for pin, net in pins.items()))
    for instance, pin, net in patch.reconnections:
        lines.append(f"reconnect {instance} {pin} {net}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"patch: {len(patch.cells)} cells, {len(patch.reconnections)} reconnected pins, {len(patch.taps)} taps")


if __name__ == "__main__":
    main()
