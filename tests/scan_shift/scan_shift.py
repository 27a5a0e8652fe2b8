"""Shift a pattern through every scan chain of a netlist in Verilator and
compare it with the chain order of scan_chains.txt."""

import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys

CHAIN_COUNT = 16
FLAVOURS = ("R", "L", "SL")
PLATFORM_MODELS = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
HERE = pathlib.Path(__file__).resolve().parent
MODELS = HERE.parent / "models"


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def kind(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if cell.startswith("DLL"):
        return "latch"
    return None


def read_chains(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "instance", "cell"]:
        raise CheckError(f"{path}: header is not 'chain position instance cell'")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or kind(fields[3]) is None:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            raise CheckError(f"{path}:{number}: position {position} of chain {chain} follows position {len(elements) - 1}")
        elements.append((fields[2], kind(fields[3])))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    instances = {}
    drivers = {}
    aliases = {}
    nets = set()
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            declared = re.sub(r"^\w+\s*(\[[^]]*\]\s*)?", "", statement)
            nets.update(plain(name) for name in declared.split(","))
            continue
        if keyword in ("module", "endmodule"):
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            aliases[plain(target)] = plain(source)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if not instances:
        raise CheckError(f"{path}: no instances found")
    clashes = sorted(nets & set(instances))
    if clashes:
        raise CheckError(f"{path}: {len(clashes)} names declared both as a net and as an instance, which Verilog forbids: {' '.join(clashes[:5])}")
    return instances, drivers, aliases


def source_of(net, instances, drivers, aliases):
    """Follow a net back through assignments and buffers to its source."""
    for _ in range(64):
        while net in aliases:
            net = aliases[net]
        if net not in drivers:
            return ("net", net)
        name, pin = drivers[net]
        cell = instances[name][0]
        if cell.startswith(("BUF", "HB")):
            net = instances[name][1].get("A", "")
            continue
        return ("instance", name)
    return ("net", net)


def trace(number, elements, instances, drivers, aliases):
    faults = []
    previous = ("net", f"scan_in[{number}]")
    for position, (name, element_kind) in enumerate(elements):
        if name not in instances:
            faults.append(f"position {position}: {name} is not in the netlist")
            previous = ("instance", name)
            continue
        cell, pins = instances[name]
        if kind(cell) != element_kind:
            faults.append(f"position {position}: {name} is a {cell}")
        input_pin = "SI" if element_kind == "flop" else "D"
        source = source_of(pins.get(input_pin, ""), instances, drivers, aliases)
        if source != previous:
            faults.append(f"position {position}: {name} {input_pin} comes from {source[1] or 'nothing'}, not {previous[1]}")
        previous = ("instance", name)
    source = source_of(f"scan_out[{number}]", instances, drivers, aliases)
    if source != previous:
        faults.append(f"scan_out[{number}] comes from {source[1] or 'nothing'}, not {previous[1]}")
    return faults


def lfsr_bits(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def run_logged(command, directory, log_path, timeout):
    """Run a command in a process group of its own, so that a time-out also
    stops the compiler that the verilator script starts."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=directory, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    for model in PLATFORM_MODELS:
        if not (platform / model).is_file():
            fail(f"missing {platform / model}")
    for model in ("sequential_cells.v", "fakeram7_256x32.v"):
        if not (MODELS / model).is_file():
            fail(f"missing {MODELS / model}")
    try:
        chains = read_chains(args.chains)
        instances, drivers, aliases = read_netlist(args.netlist)
    except CheckError as error:
        fail(error)

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # structure
    faults = {number: trace(number, elements, instances, drivers, aliases) for number, elements in chains.items()}

    # stimulus
    # each chain gets its own phase of one 16-bit maximal-length sequence. no
    # 17 consecutive bits of it equal or invert another 17, so probes over 17
    # shifts tell apart any two elements with different flop counts before them
    flops = {number: sum(1 for _, element_kind in elements if element_kind == "flop") for number, elements in chains.items()}
    longest = max(flops.values())
    cycles = 2 * longest + 64
    probe_first = longest + 16
    probe_last = probe_first + 16
    stimulus = {number: lfsr_bits((0xACE1 + number * 0x1357) & 0xFFFF, cycles) for number in chains}
    with open(out / "stimulus.hex", "w") as file:
        for cycle in range(cycles):
            word = sum(stimulus[number][cycle] << number for number in chains)
            file.write(f"{word:04x}\n")

    # probes of every chain element
    with open(out / "chain_probes.svh", "w") as file:
        for number, elements in chains.items():
            file.write(f'$fwrite(file, "probe %0d {number} ", at);\n')
            for name, element_kind in elements:
                if name in instances:
                    pin = "QN" if element_kind == "flop" else "Q"
                    file.write(f'$fwrite(file, "%b", dut.{escaped(name)}.{pin});\n')
                else:
                    file.write('$fwrite(file, "-");\n')
            file.write('$fwrite(file, "\\n");\n')

    # cell models
    # the kit ships RVT models only, and the flavours differ only in timing
    sources = [HERE / "scan_shift_tb.sv", MODELS / "fakeram7_256x32.v"]
    for flavour in FLAVOURS:
        for model in [MODELS / "sequential_cells.v"] + [platform / name for name in PLATFORM_MODELS]:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model.read_text())
            copy = out / f"{model.stem}_{flavour}.v"
            copy.write_text(text)
            sources.append(copy)
    sources.append(pathlib.Path(args.netlist).resolve())

    # simulation
    build = [
        "verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
        "--x-initial", "unique", "--top-module", "scan_shift_tb", "-I" + str(out),
        "-CFLAGS", "-O1", "--Mdir", str(out / "obj"),
    ] + [str(path) for path in sources]
    run = [
        str(out / "obj/Vscan_shift_tb"), f"+cycles={cycles}", f"+probe_first={probe_first}",
        f"+probe_last={probe_last}", "+verilator+rand+reset+2",
    ]
    observed_path = out / "observed.txt"
    observed_path.unlink(missing_ok=True)
    try:
        if run_logged(build, out, out / "build.log", args.timeout) != 0:
            fail(f"verilator could not build the simulation, see {out / 'build.log'}")
        simulated = run_logged(run, out, out / "sim.log", args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    except FileNotFoundError as error:
        fail(f"simulator missing: {error}")
    if simulated != 0 or not observed_path.is_file():
        fail(f"simulation failed, see {out / 'sim.log'}")

    # results
    outputs = {}
    probes = {}
    ended = False
    for line in observed_path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["out"] and len(fields) == 3 and len(fields[2]) == CHAIN_COUNT:
            outputs[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["probe"] and len(fields) == 4:
            probes[(int(fields[1]), int(fields[2]))] = fields[3]
        elif fields == ["end", str(cycles)]:
            ended = True
        else:
            fail(f"cannot parse simulation output '{line}'")
    if not ended or len(outputs) != cycles or len(probes) != CHAIN_COUNT * (probe_last - probe_first + 1):
        fail("simulation output is incomplete")

    # a bit shifted in before edge k leaves a flop with n flops up to and
    # including it after edge k + n - 1, inverted n times
    failed = 0
    for number, elements in chains.items():
        bits = stimulus[number]
        flop_count = flops[number]
        latch_count = len(elements) - flop_count
        shifted = []
        compared = cycles - flop_count + 1
        for cycle in range(flop_count - 1, cycles):
            expected = bits[cycle - flop_count + 1] ^ (flop_count & 1)
            if outputs[cycle][number] != str(expected):
                shifted.append(f"scan_out[{number}] after shift {cycle} is {outputs[cycle][number]}, expected {expected}")
                break
        for cycle in range(probe_first, probe_last + 1):
            values = probes[(cycle, number)]
            if len(values) != len(elements):
                shifted.append(f"probe after shift {cycle} has {len(values)} values for {len(elements)} elements")
                break
            seen = 0
            mismatches = []
            for position, (name, element_kind) in enumerate(elements):
                if element_kind == "flop":
                    seen += 1
                expected = bits[cycle - seen + 1] ^ (seen & 1)
                if values[position] != str(expected):
                    mismatches.append(f"{position} ({name})")
            if mismatches:
                shifted.append(f"after shift {cycle}, {len(mismatches)} elements hold the wrong value, first at position {mismatches[0]}")
                break
        latches = f"{latch_count} lockup {'latch' if latch_count == 1 else 'latches'}"
        if faults[number] or shifted:
            failed += 1
            print(f"FAIL chain {number}: {flop_count} flops, {latches}")
            for fault in faults[number][:2] + shifted:
                print(f"     {fault}")
        else:
            print(f"PASS chain {number}: {flop_count} flops, {latches}, {compared} bits at scan_out and every element "
                  f"on its predicted value for {probe_last - probe_first + 1} shifts")

    print(f"{CHAIN_COUNT - failed} of {CHAIN_COUNT} chains pass, {sum(flops.values())} flops, {cycles} shifts")
    print("SCAN SHIFT PASS" if not failed else "SCAN SHIFT FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
