#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace and shift simulation of a stitched netlist
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Chains stitched in the level's own netlist, and chains that pass through
# hardened partitions: (instance, master, partition chain) by top chain.
LEVELS = {
    "msl_lane": {
        "own": list(range(8)),
        "through": {},
    },
    "msl_top": {
        "own": list(range(32, 40)),
        "through": {8 * lane + chain: (f"u_lane{lane}", "msl_lane", chain)
                    for lane in range(4) for chain in range(8)},
    },
}

SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

WALK_BITS = 32
DEFAULT_MARGIN = 256


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def read_chain_report(path):
    """Chain index -> {clock, length, flops} from the stitcher's report."""
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            header = re.match(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s*$", line)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} is listed twice")
                current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
                chains[index] = current
            elif line.startswith(" ") and current is not None:
                current["flops"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
            else:
                raise CheckError(f"{path}:{number}: unexpected line: {line.rstrip()}")
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []


def net_name(tokens, position):
    """One bit reference at tokens[position]; returns (name, next position)."""
    name = tokens[position]
    if name.startswith("\\"):
        name = name[1:]
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def expression_bits(tokens, position, widths):
    """Bits of a port expression, most significant first."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression_bits(tokens, position, widths)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", tokens[position]):
        literal = tokens[position]
        size, value = literal.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
    name, after = net_name(tokens, position)
    if after == position + 1 and name in widths and widths[name][0] != widths[name][1]:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], after
    return [name], after


def read_netlist(path):
    """Modules of a flat structural netlist as written by the layout tool."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            module.ports = [token for token in tokens[2:] if re.match(r"[\w\\]", token)]
            continue
        if module is None:
            continue
        if tokens[0] in ("input", "output", "inout", "wire"):
            width = (0, 0)
            position = 1
            if tokens[1] == "[":
                width = (int(tokens[2]), int(tokens[4]))
                position = 6
            for token in tokens[position:]:
                if token == ",":
                    continue
                name = token.lstrip("\\")
                module.widths[name] = width
                if tokens[0] != "wire":
                    module.directions[name] = tokens[0]
            continue
        if tokens[0] == "assign":
            left, position = expression_bits(tokens, 1, module.widths)
            right, _ = expression_bits(tokens, position + 1, module.widths)
            module.assigns.extend(zip(left, right))
            continue
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 2
        if tokens[position] == "#":
            raise CheckError(f"{path}: parameters on instance {name} are not read")
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                pins[pin] = []
            else:
                pins[pin], position = expression_bits(tokens, position, module.widths)
            position += 1
        module.instances[name] = (master, pins)
    return modules


def port_bits(module, port):
    high, low = module.widths.get(port, (0, 0))
    if high == low:
        return [port]
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def load_map(module):
    """Net -> [(instance, pin, bit)] for every instance input, and aliases."""
    loads = {}
    for name, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                loads.setdefault(net, []).append((name, pin, len(bits) - 1 - position))
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("assign", left, 0))
    return loads


# ----------------------------------------------------------------------------
# Static trace
# ----------------------------------------------------------------------------

def trace_chain(module, loads, chain, through):
    """Follows scan_in[chain] to a scan output through flops, buffers,
    inverters and partitions. Returns the steps and the inverter count."""
    net = f"scan_in[{chain}]"
    ports = module_ports(module)
    partitions = through_masters(through)
    steps = []
    inverters = 0
    seen = set()
    while True:
        frontier = [(net, 0)]
        successors = []
        while frontier:
            current, inverted = frontier.pop()
            for instance, pin, bit in loads.get(current, []):
                if instance == "assign":
                    if pin.startswith("scan_out["):
                        successors.append(("port", pin, inverted))
                    frontier.append((pin, inverted))
                    continue
                master, pins = module.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    successors.append(("flop", instance, inverted))
                elif BUFFER.match(master) and pin == "A":
                    frontier.extend((out, inverted) for out in pins.get("Y", []))
                elif INVERTER.match(master) and pin == "A":
                    frontier.extend((out, inverted + 1) for out in pins.get("Y", []))
                elif master in partitions and pin == "scan_in":
                    successors.append(("partition", (instance, bit), inverted))
            if current.startswith("scan_out[") and current in ports:
                successors.append(("port", current, inverted))
        successors = list(dict.fromkeys(successors))
        if len(successors) != 1:
            where = steps[-1][1] if steps else f"scan_in[{chain}]"
            found = ", ".join(str(item[1]) for item in successors) or "nothing"
            raise CheckError(f"chain {chain}: after {where} the scan path reaches {found}")
        kind, target, inverted = successors[0]
        inverters += inverted
        if kind == "port":
            steps.append(("port", target))
            return steps, inverters
        if target in seen:
            raise CheckError(f"chain {chain}: the scan path loops at {target}")
        seen.add(target)
        if kind == "flop":
            steps.append(("flop", target))
            net = module.instances[target][1]["QN"][0]
        else:
            instance, bit = target
            steps.append(("partition", target))
            outputs = module.instances[instance][1].get("scan_out", [])
            net = outputs[len(outputs) - 1 - bit]


def through_masters(through):
    return {master for _, master, _ in through.values()}


def module_ports(module):
    ports = set()
    for port in module.ports:
        ports.update(port_bits(module, port))
    return ports


def check_scan_enable(module, loads, through):
    """Every scan flop and clock gate takes SE from scan_en through buffers
    and inverter pairs alone, and so does every partition's scan_en pin."""
    seen = set()
    frontier = [("scan_en", 0)]
    while frontier:
        net, inverted = frontier.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for instance, pin, _ in loads.get(net, []):
            if instance == "assign":
                frontier.append((pin, inverted))
                continue
            master, pins = module.instances[instance]
            if BUFFER.match(master) and pin == "A":
                frontier.extend((out, inverted) for out in pins.get("Y", []))
            elif INVERTER.match(master) and pin == "A":
                frontier.extend((out, 1 - inverted) for out in pins.get("Y", []))
    reached = {net for net, inverted in seen if inverted == 0}
    failures = []
    for kind, pattern, pin in (("scan flops", SCAN_FLOP, "SE"), ("clock gates", re.compile(r"^ICG"), "SE"),
                               ("partitions", None, "scan_en")):
        members = [(name, pins) for name, (master, pins) in module.instances.items()
                   if (pattern.match(master) if pattern else master in through_masters(through))]
        off = [name for name, pins in members if not set(pins.get(pin, [])) <= reached or not pins.get(pin)]
        if off:
            failures.append(f"{len(off)} of {len(members)} {kind} take {pin} from elsewhere than scan_en "
                            f"(first {off[0]})")
    return failures


def check_traces(module, report, level, partition_report):
    """Static chain check. Returns per chain {length, inverters, flops}."""
    config = LEVELS[level]
    loads = load_map(module)
    results = {}
    failures = []
    for chain in sorted(config["own"] + list(config["through"])):
        try:
            steps, inverters = trace_chain(module, loads, chain, config["through"])
        except (CheckError, OSError) as error:
            failures.append(str(error))
            continue
        end = steps[-1][1]
        flops = [target for kind, target in steps if kind == "flop"]
        partitions = [target for kind, target in steps if kind == "partition"]
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: scan_in[{chain}] ends at {end}")
        length = len(flops)
        if chain in config["own"]:
            expected = report[chain]["flops"] if chain in report else []
            if partitions:
                failures.append(f"chain {chain}: passes through {partitions}")
            if flops != expected:
                first = next((i for i, (a, b) in enumerate(zip(flops, expected)) if a != b),
                             min(len(flops), len(expected)))
                failures.append(f"chain {chain}: netlist order differs from the report at flop {first} "
                                f"({len(flops)} flops in the netlist, {len(expected)} in the report)")
        else:
            instance, _, partition_chain = config["through"][chain]
            if flops or partitions != [(instance, partition_chain)]:
                failures.append(f"chain {chain}: expected {instance} scan_in[{partition_chain}] alone, "
                                f"found {len(flops)} flops and {partitions}")
            length = partition_report[partition_chain]["length"]
        results[chain] = {"length": length, "inverters": inverters, "flops": len(flops)}
    failures += check_scan_enable(module, loads, config["through"])
    return results, failures


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------

def kit_cells(kit_dir):
    """Kit cell name -> [(direction, port)] from the RVT behavioural models."""
    cells = {}
    files = []
    for family in KIT_MODELS:
        matches = sorted(name for name in os.listdir(kit_dir)
                         if name.startswith(f"asap7sc7p5t_{family}_RVT_") and name.endswith(".v"))
        if not matches:
            raise CheckError(f"no {family} cell models in {kit_dir}")
        files.append(os.path.join(kit_dir, matches[-1]))
    # Physical cells without pins (taps) have empty modules of their own.
    if os.path.exists(os.path.join(kit_dir, "empty.v")):
        files.append(os.path.join(kit_dir, "empty.v"))
    for path in files:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.groups()
            ports = ports or ""
            directions = dict((port, direction) for direction, names in
                              re.findall(r"\b(input|output)\s+([\w\s,]+);", body)
                              for port in re.split(r"[\s,]+", names.strip()))
            cells[name] = [(directions.get(port.strip(), "input"), port.strip())
                           for port in ports.split(",") if port.strip()]
    return cells, files


def threshold_wrappers(masters, cells):
    """LVT and SLVT cells as wrappers of their RVT model, which alone is in
    the kit's behavioural set. Function is the same in every flavour."""
    lines = []
    missing = []
    for master in sorted(masters):
        if master in cells:
            continue
        match = THRESHOLD.match(master)
        model = match.group(1) + "R" if match else None
        if model not in cells:
            missing.append(master)
            continue
        ports = cells[model]
        lines.append(f"module {master} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        lines.append(f"  {model} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines), missing


def make_streams(chains, cycles, seed):
    """Per chain: a walking one, a walking zero, then random bits."""
    rng = random.Random(seed)
    streams = {}
    for chain in chains:
        walk_one = "1" + "0" * (WALK_BITS - 1)
        walk_zero = "0" + "1" * (WALK_BITS - 1)
        rest = "".join(rng.choice("01") for _ in range(cycles - 2 * WALK_BITS))
        streams[chain] = (walk_one + walk_zero + rest)[:cycles]
    return streams


def dut_instance(module, clocks, width):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == "scan_en":
            connections.append(".scan_en(scan_en)")
        elif port in ("scan_in", "scan_out"):
            high, low = module.widths[port]
            if (high, low) != (width - 1, 0):
                raise CheckError(f"{module.name}: {port} is [{high}:{low}], expected [{width - 1}:0]")
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    return f"{module.name} dut (\n    " + ",\n    ".join(connections) + ");"


# ----------------------------------------------------------------------------
# Trace check
# ----------------------------------------------------------------------------

def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def check_trace(trace, streams, expected, width):
    """Measured delay and inversion per chain against the expected ones."""
    results = {}
    failures = []
    for chain, stream in streams.items():
        column = width - 1 - chain
        output = "".join(line[column] for line in trace).lower().replace("z", "x")
        cycles = len(output)
        length, inverted = expected[chain]
        want = "x" * min(length, cycles) + (invert(stream) if inverted else stream)[:max(cycles - length, 0)]
        measured = None
        for delay in range(cycles):
            if "x" in output[delay:] or output[:delay] != "x" * delay:
                continue
            tail = output[delay:]
            if tail == stream[:cycles - delay]:
                measured = (delay, False)
            elif tail == invert(stream)[:cycles - delay]:
                measured = (delay, True)
            break
        results[chain] = measured
        if output == want:
            continue
        unknown = [cycle for cycle in range(length, cycles) if output[cycle] == "x"]
        early = [cycle for cycle in range(min(length, cycles)) if output[cycle] != "x"]
        wrong = [cycle for cycle in range(length, cycles)
                 if output[cycle] != "x" and output[cycle] != want[cycle]]
        detail = []
        if early:
            detail.append(f"known before its length from cycle {early[0]}")
        if unknown:
            detail.append(f"X after the flush in {len(unknown)} cycles from cycle {unknown[0]}")
        if wrong:
            detail.append(f"wrong bit in {len(wrong)} of {cycles - length} cycles from cycle {wrong[0]}")
        if measured:
            detail.append(f"output fits length {measured[0]}"
                          f"{', inverted' if measured[1] else ', not inverted'}")
        failures.append(f"chain {chain}: " + ", ".join(detail))
    return results, failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def apply_edits(path, report, netlist_text):
    """Bad-input cases: 'length CHAIN DELTA' changes a reported length,
    'break CHAIN POSITION' ties that flop's scan input low, 'test-enable
    VALUE' ties every clock gate's test enable."""
    with open(path) as cases:
        for line in cases:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "length":
                chain, delta = int(words[1]), int(words[2])
                report[chain]["length"] += delta
            elif words[0] == "break":
                chain, position = int(words[1]), int(words[2])
                flop = report[chain]["flops"][position]
                pattern = re.compile(r"(\s\\?" + re.escape(flop) + r"\s+\([^;]*?)\.SI\([^)]*\)")
                netlist_text, count = pattern.subn(r"\1.SI(1'b0)", netlist_text, count=1)
                if count != 1:
                    raise CheckError(f"{path}: flop {flop} not found in the netlist")
            elif words[0] == "test-enable":
                pattern = re.compile(r"(\sICG\w+\s+\\?\S+\s+\([^;]*?)\.SE\([^)]*\)")
                netlist_text, count = pattern.subn(rf"\g<1>.SE(1'b{int(words[1])})", netlist_text)
                if count == 0:
                    raise CheckError(f"{path}: no clock gate found in the netlist")
            else:
                raise CheckError(f"{path}: unknown edit {words[0]}")
    return netlist_text


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a stitched netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan chain report")
    parser.add_argument("--partition-netlist", help="hardened partition netlist (top)")
    parser.add_argument("--partition-chains", help="its scan chain report (top)")
    parser.add_argument("--kit", required=True, help="cell model folder of the kit")
    parser.add_argument("--macros", required=True, help="macro model folder of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {files} and {top} are filled in")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=DEFAULT_MARGIN)
    parser.add_argument("--edit", help="bad-input case applied to copies of the inputs")
    arguments = parser.parse_args()

    config = LEVELS[arguments.level]
    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    # Reports and netlists
    report = read_chain_report(arguments.chains)
    partition_report = {}
    if config["through"]:
        if not (arguments.partition_netlist and arguments.partition_chains):
            raise CheckError(f"{arguments.level} needs --partition-netlist and --partition-chains")
        partition_report = read_chain_report(arguments.partition_chains)
    with open(arguments.netlist) as source:
        netlist_text = source.read()
    if arguments.edit:
        netlist_text = apply_edits(arguments.edit, report, netlist_text)
    netlist_path = os.path.join(arguments.out, os.path.basename(arguments.netlist))
    with open(netlist_path, "w") as copy:
        copy.write(netlist_text)

    for chain in config["own"]:
        if chain not in report:
            failures.append(f"chain {chain}: missing from {arguments.chains}")
        elif report[chain]["length"] != len(report[chain]["flops"]):
            failures.append(f"chain {chain}: length {report[chain]['length']} but "
                            f"{len(report[chain]['flops'])} flops listed")
    for chain in sorted(set(report) - set(config["own"])):
        failures.append(f"chain {chain}: not a chain of {arguments.level}")
    partition_chains = sorted({chain for _, _, chain in config["through"].values()})
    for chain in partition_chains:
        if chain not in partition_report:
            failures.append(f"partition chain {chain}: missing from {arguments.partition_chains}")

    modules = read_netlist(netlist_path)
    if arguments.level not in modules:
        raise CheckError(f"{arguments.netlist} holds no module {arguments.level}")
    module = modules[arguments.level]
    masters = {master for master, _ in module.instances.values()}
    sources = [netlist_path]
    if config["through"]:
        partition_modules = read_netlist(arguments.partition_netlist)
        for master in through_masters(config["through"]):
            if master not in partition_modules:
                raise CheckError(f"{arguments.partition_netlist} holds no module {master}")
            masters |= {cell for cell, _ in partition_modules[master].instances.values()}
            masters.discard(master)
        sources.append(arguments.partition_netlist)

    # Static trace
    traced, trace_failures = check_traces(module, report, arguments.level, partition_report)
    failures += trace_failures

    # Expected delay and inversion: the reported length, inverted once per
    # scan flop (QN output) and per inverter on the path.
    expected = {}
    for chain in sorted(config["own"] + list(config["through"])):
        if chain in config["through"]:
            partition_chain = config["through"][chain][2]
            length = partition_report.get(partition_chain, {}).get("length", 0)
        else:
            length = report.get(chain, {}).get("length", 0)
        inverters = traced.get(chain, {}).get("inverters", 0)
        expected[chain] = (length, (length + inverters) % 2 == 1)

    # Cell and macro models
    cells, kit_files = kit_cells(arguments.kit)
    macros = sorted(master for master in masters if master.startswith("fakeram"))
    macro_files = []
    for macro in macros:
        path = os.path.join(arguments.macros, macro + ".v")
        if not os.path.exists(path):
            raise CheckError(f"no model {path} for macro {macro}")
        macro_files.append(path)
    wrappers, missing = threshold_wrappers(masters - set(macros), cells)
    if missing:
        raise CheckError(f"no cell model for {', '.join(sorted(missing))}")
    wrapper_path = os.path.join(arguments.out, "threshold_cells.v")
    with open(wrapper_path, "w") as output:
        output.write("// Generated by scripts/scan_shift.py\n\n" + wrappers)

    # Testbench
    width = max(expected) + 1
    clocks = {report[chain]["clock"] for chain in report}
    cycles = max(length for length, _ in expected.values()) + arguments.margin
    streams = make_streams(sorted(expected), cycles, arguments.seed)
    stream_path = os.path.join(os.path.abspath(arguments.out), "stream.mem")
    trace_path = os.path.join(os.path.abspath(arguments.out), "trace.txt")
    with open(stream_path, "w") as output:
        for cycle in range(cycles):
            output.write("".join(streams[chain][cycle] if chain in streams else "0"
                                 for chain in reversed(range(width))) + "\n")
    template = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan", "scan_shift_tb.sv")
    with open(template) as source:
        bench = source.read()
    fills = {"CHAINS": str(width), "CYCLES": str(cycles), "STREAM": stream_path, "TRACE": trace_path,
             "DUT": dut_instance(module, clocks, width)}
    for key, value in fills.items():
        bench = bench.replace(f"@{key}@", value)
    bench_path = os.path.join(arguments.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as output:
        output.write(bench)
    files_path = os.path.join(arguments.out, "files.f")
    with open(files_path, "w") as output:
        for path in kit_files + macro_files + [wrapper_path] + sources + [bench_path]:
            output.write(os.path.abspath(path) + "\n")

    # Simulation
    if os.path.exists(trace_path):
        os.remove(trace_path)
    command = arguments.simulate.format(files=files_path, top="scan_shift_tb")
    log_path = os.path.join(arguments.out, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
    trace = []
    if os.path.exists(trace_path):
        with open(trace_path) as source:
            trace = [line.strip() for line in source]
    if status != 0:
        failures.append(f"simulation exited with {status} (see {log_path})")
    if not trace or trace[-1] != "end" or len(trace) != cycles + 1:
        failures.append(f"simulation trace incomplete: {max(len(trace) - 1, 0)} of {cycles} cycles")
        measured = {}
    else:
        measured, shift_failures = check_trace(trace[:-1], streams, expected, width)
        failures += shift_failures

    # Results
    print(f"scan shift of {arguments.level}: {len(expected)} chains, {cycles} cycles at 10 ns, "
          f"scan_en 1, seed {arguments.seed}")
    print(f"{'chain':>5}  {'clock':<8} {'through':<12} {'length':>6}  {'inverters':>9}  "
          f"{'expected':<9} {'simulated':<14}")
    for chain in sorted(expected):
        length, inverted = expected[chain]
        if chain in config["through"]:
            instance, _, partition_chain = config["through"][chain]
            through = f"{instance}/{partition_chain}"
            clock = partition_report.get(partition_chain, {}).get("clock", "-")
        else:
            through = "-"
            clock = report.get(chain, {}).get("clock", "-")
        inverters = traced.get(chain, {}).get("inverters", "-")
        result = measured.get(chain) if measured else None
        simulated = "-" if result is None else f"{result[0]}{' inverted' if result[1] else ' plain'}"
        print(f"{chain:>5}  {clock:<8} {through:<12} {length:>6}  {inverters:>9}  "
              f"{('inverted' if inverted else 'plain'):<9} {simulated:<14}")
    for failure in failures:
        print(f"FAIL {failure}")
    failing = sorted({int(failure.split(":")[0].split()[1]) for failure in failures
                      if re.match(r"chain \d+:", failure)})
    if failures:
        print(f"scan shift FAIL: {len(failures)} failures, on chains {failing or 'none named'}")
    else:
        print(f"scan shift PASS: all {len(expected)} chains shift as reported")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print("scan shift FAIL: the check could not run")
        sys.exit(1)
