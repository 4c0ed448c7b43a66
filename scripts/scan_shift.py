#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation of netlists
# ============================================================================
import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
VT_SUFFIXES = ["R", "L", "SL"]

# Clock to output of every flop in the simulation models, in ns.  The kit's
# models switch in zero time, so a flop at the end of a deeper clock branch
# would take the value that its neighbour loaded in the same edge.
FLOP_DELAY_NS = 0.02

# Shift pattern: a walking one, a walking zero, then random bits
WALK_BITS = 32
RANDOM_BITS = 192


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\],.:;=]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(tokens, module):
    """Bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token in "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits.extend(parse_expression(part, module))
                part = []
            else:
                part.append(token)
        bits.extend(parse_expression(part, module))
        return bits
    if re.match(r"^\d*'", tokens[0]):
        match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])(.+)$", tokens[0])
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return [f"'{digits}'"] * width
        value = int(digits, base)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise CheckError(f"{module.name}: cannot read connection {' '.join(tokens)}")


def read_netlist(path, modules):
    """Modules of a structural netlist.  Escaped names keep their backslash,
    so that they never meet a bit of a bus."""
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = TOKEN.findall(text)
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            if module is None:
                raise CheckError(f"{path}: endmodule outside a module")
            modules[module.name] = module
            module = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        opened = read_statement(statement, module, path)
        if opened is not None:
            module = opened
        statement = []
    if module is not None or statement:
        raise CheckError(f"{path}: netlist ends inside a statement")


def read_statement(statement, module, path):
    """Adds one statement to MODULE, or returns the module that it opens."""
    if not statement:
        return None
    keyword = statement[0]
    if keyword == "module":
        opened = Module(statement[1])
        opened.port_order = [token for token in statement[2:] if token not in "(),"]
        return opened
    if module is None:
        raise CheckError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        bit_range = None
        if rest and rest[0] == "[":
            bit_range = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = token
            if bit_range is not None:
                module.ranges[name] = bit_range
            if keyword != "wire":
                module.directions[name] = keyword
        return
    if keyword == "assign":
        split = statement.index("=")
        targets = parse_expression(statement[1:split], module)
        sources = parse_expression(statement[split + 1:], module)
        if len(targets) != len(sources):
            raise CheckError(f"{module.name}: assign of unequal widths: {' '.join(statement)}")
        for target, source in zip(targets, sources):
            module.assigns[target] = source
        return
    # instance: CELL NAME ( .PIN(EXPR), ... )
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise CheckError(f"{module.name}: cannot read statement: {' '.join(statement[:8])}")
    cell = statement[0]
    name = statement[1]
    pins = {}
    index = 3
    while index < len(statement) - 1:
        token = statement[index]
        if token == ",":
            index += 1
            continue
        if token != "." or statement[index + 2] != "(":
            raise CheckError(f"{module.name}: cannot read pins of {name}")
        pin = statement[index + 1]
        depth = 0
        end = index + 2
        while True:
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = statement[index + 3:end]
        index = end + 1
    module.instances[name] = (cell, pins)


def read_cell_directions(model_files):
    """Output pins of every library cell and macro model."""
    outputs = {}
    header = re.compile(r"\bmodule\s+(\w+)")
    for path in model_files:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for chunk in re.split(r"\bendmodule\b", text):
            match = header.search(chunk)
            if not match:
                continue
            body = re.sub(r"\[[^\]]*\]", " ", chunk[match.end():])
            direction = None
            names = set()
            for token in re.findall(r"[A-Za-z_]\w*|;", body):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token == ";":
                    direction = None
                elif token in ("logic", "wire", "reg", "signed"):
                    continue
                elif direction == "output":
                    names.add(token)
            outputs[match.group(1)] = names
    return outputs


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
class Level:
    """One netlist with its connectivity, and the partitions below it."""

    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.connections = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            sub = modules.get(cell)
            bits = {}
            for pin, tokens in pins.items():
                nets = parse_expression(tokens, module) if tokens else []
                if sub is not None:
                    pin_bits = sub.bits(pin)
                elif len(nets) > 1:
                    # macro buses are declared [N-1:0]
                    pin_bits = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                else:
                    pin_bits = [pin]
                if nets and len(nets) != len(pin_bits):
                    raise CheckError(f"{module.name}: {name}.{pin} has {len(nets)} bits, "
                                     f"the pin {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    bits[pin_bit] = net
            self.connections[name] = bits
            if sub is not None:
                outputs = {bit for port, direction in sub.directions.items()
                           if direction == "output" for bit in sub.bits(port)}
            elif re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", cell) in cell_outputs:
                outputs = cell_outputs[re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", cell)]
            else:
                raise CheckError(f"{module.name}: no model for cell {cell} of {name}")
            for pin_bit, net in bits.items():
                if pin_bit in outputs or pin_bit.split("[")[0] in outputs and sub is None:
                    if net in self.drivers:
                        raise CheckError(f"{module.name}: net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin_bit)
        self.inputs = {bit for port, direction in module.directions.items()
                       if direction == "input" for bit in module.bits(port)}

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.module.instances.items()
                      if SCAN_FLOP.match(cell))

    def trace(self, scan_out, chain_cache):
        """Walk back from a scan output to its scan input.

        Returns the input port bit, the flops from scan_out back to scan_in
        with the partition path in front of each name, the count of
        inversions, and the partition chains crossed."""
        net = scan_out
        flops = []
        inversions = 0
        crossed = []
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{self.module.name}: chain to {scan_out} loops at {net}")
            seen.add(net)
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if net in self.inputs:
                return net, flops, inversions, crossed
            if net not in self.drivers:
                raise CheckError(f"{self.module.name}: chain to {scan_out} is broken at net {net}, "
                                 f"which no cell drives, after {len(flops)} flops")
            name, pin = self.drivers[net]
            cell = self.module.instances[name][0]
            pins = self.connections[name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI")
            elif BUFFER.match(cell) and pin == "Y":
                net = pins.get("A")
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = pins.get("A")
            elif cell in self.modules and pin.startswith("scan_out"):
                key = (cell, pin)
                if key not in chain_cache:
                    below = Level(self.modules[cell], self.modules, self.cell_outputs)
                    chain_cache[key] = below.trace(pin, chain_cache)
                sub_in, sub_flops, sub_inversions, _ = chain_cache[key]
                flops.extend(f"{name}/{flop}" for flop in sub_flops)
                inversions += sub_inversions
                crossed.append(key)
                net = pins.get(sub_in)
            else:
                raise CheckError(f"{self.module.name}: chain to {scan_out} is broken at net {net}, "
                                 f"driven by {cell} {name}.{pin}, after {len(flops)} flops")
            if net is None or net.startswith("1'b") or net.startswith("'"):
                raise CheckError(f"{self.module.name}: chain to {scan_out} is broken at {name}, "
                                 f"whose input is {net or 'open'}, after {len(flops)} flops")


def read_scan_settings(path):
    """Chains of a level from its settings, as (scan_in, scan_out, clock)."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+scan_chains\s+\{", text, re.M)
    if not match:
        raise CheckError(f"{path}: no scan_chains setting")
    depth = 1
    end = match.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    chains = [tuple(entry.split()) for entry in re.findall(r"\{([^{}]*)\}", text[match.end():end - 1])]
    if not chains or any(len(chain) != 3 for chain in chains):
        raise CheckError(f"{path}: cannot read scan_chains")
    return chains


def trace_level(level_name, netlists, settings_dir, model_files):
    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    if level_name not in modules:
        raise CheckError(f"no module {level_name} in {', '.join(netlists)}")
    cell_outputs = read_cell_directions(model_files)
    top = Level(modules[level_name], modules, cell_outputs)

    # chains of the level's own settings, and at a parent those that run
    # through a partition, paired by bit
    own = read_scan_settings(os.path.join(settings_dir, level_name, "settings.tcl"))
    scan_outs = top.module.bits("scan_out")
    named = {chain[1] for chain in own}
    chains = list(own)
    partition_clocks = {}
    for cell in modules:
        if cell == level_name:
            continue
        settings = os.path.join(settings_dir, cell, "settings.tcl")
        if os.path.exists(settings):
            for chain in read_scan_settings(settings):
                partition_clocks[(cell, chain[1])] = chain[2]
    for scan_out in scan_outs:
        if scan_out not in named:
            chains.append((scan_out.replace("scan_out", "scan_in"), scan_out, None))

    def bit_index(chain):
        match = re.search(r"\[(\d+)\]$", chain[1])
        return int(match.group(1)) if match else 0
    chains.sort(key=bit_index)

    chain_cache = {}
    results = []
    on_chain = set()
    for scan_in, scan_out, clock in chains:
        start, flops, inversions, crossed = top.trace(scan_out, chain_cache)
        if start != scan_in:
            raise CheckError(f"{level_name}: {scan_out} leads back to {start}, not {scan_in}")
        if clock is None:
            clocks = {partition_clocks.get(key) for key in crossed}
            if len(clocks) != 1 or None in clocks:
                raise CheckError(f"{level_name}: {scan_out} is in no settings, and its "
                                 f"partition chains give no single clock")
            clock = clocks.pop()
        flops.reverse()
        on_chain.update(flops)
        results.append({"scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                        "length": len(flops), "inversions": inversions,
                        "first": flops[0] if flops else "", "last": flops[-1] if flops else "",
                        "flops": flops})

    # every scan flop of the level, and of each partition copy, on a chain
    expected = set(top.scan_flops())
    for name, (cell, _) in top.module.instances.items():
        if cell in modules:
            below = Level(modules[cell], modules, cell_outputs)
            expected.update(f"{name}/{flop}" for flop in below.scan_flops())
    missing = sorted(expected - on_chain)
    doubled = len(on_chain) != sum(result["length"] for result in results)
    if doubled:
        raise CheckError(f"{level_name}: a scan flop lies on two chains")
    return top, results, missing


# ----------------------------------------------------------------------------
# Simulation files
# ----------------------------------------------------------------------------
def write_cell_models(platform, out_dir):
    """Kit cell models for each threshold, with a small flop delay."""
    source_dir = os.path.join(platform, "verilog", "stdcell")
    files = []
    for name in sorted(os.listdir(source_dir)):
        if not name.endswith(".v") or not name.startswith("asap7sc7p5t_"):
            continue
        with open(os.path.join(source_dir, name)) as handle:
            text = handle.read()
        if "_SEQ_" in name:
            text, count = re.subn(r"^(\s*)buf\s*\((QN?),\s*(int_fwire_IQN?)\);",
                                  rf"\1buf #({FLOP_DELAY_NS}) (\2, \3);", text, flags=re.M)
            if count == 0:
                raise CheckError(f"{name}: no flop output found to delay")
        for vt in VT_SUFFIXES:
            out = os.path.join(out_dir, name.replace(".v", f"_{vt}.v"))
            with open(out, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(out)
    physical = os.path.join(source_dir, "empty.v")
    with open(physical) as handle:
        text = handle.read()
    for vt in VT_SUFFIXES:
        out = os.path.join(out_dir, f"physical_{vt}.v")
        with open(out, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
        files.append(out)
    if not files:
        raise CheckError(f"no cell models in {source_dir}")
    return files


def read_case_analysis(path):
    """Ports that an SDC holds constant, with their values."""
    held = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]\s*$", line)
            if match:
                held[match.group(2)] = f"1'b{match.group(1)}"
            elif line.strip().startswith("set_case_analysis"):
                raise CheckError(f"{path}: cannot read {line.strip()}")
    for port in ("scan_en", "test_mode"):
        if held.get(port) != "1'b1":
            raise CheckError(f"{path}: {port} is not held at 1")
    return held


def write_harness(module, chains, held_by_sdc, path):
    """Wrapper that holds the netlist in shift mode with one scan vector."""
    # Resets stay released, since a shift must not depend on them.
    held = {"rst_n": "1'b1", "presetn": "1'b1"} | held_by_sdc
    clocks = {"clk", "pclk"}
    if len(chains) > 15:
        raise CheckError(f"{module.name}: more chains than the testbench takes")
    index_of = {chain["scan_in"]: number for number, chain in enumerate(chains)}
    index_of.update({chain["scan_out"]: number for number, chain in enumerate(chains)})
    lines = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if direction is None:
            raise CheckError(f"{module.name}: port {port} has no direction")
        bits = module.bits(port)
        if port in clocks:
            lines.append(f"        .{port}({port})")
        elif port in held:
            lines.append(f"        .{port}({held[port]})")
        elif port in ("scan_in", "scan_out"):
            vector = "scan_in" if port == "scan_in" else "scan_out"
            for bit in bits:
                if bit not in index_of:
                    raise CheckError(f"{module.name}: {bit} belongs to no chain")
            parts = [f"{vector}[{index_of[bit]}]" for bit in bits]
            lines.append(f"        .{port}({{{', '.join(parts)}}})" if len(parts) > 1
                         else f"        .{port}({parts[0]})")
        elif direction == "input":
            lines.append(f"        .{port}({len(bits)}'d0)")
        else:
            lines.append(f"        .{port}()")
    ports = ",\n".join(lines)
    with open(path, "w") as handle:
        handle.write(f"""// ============================================================================
// {os.path.basename(path)} : {module.name} netlist held in scan shift
// ============================================================================
// Written by scripts/scan_shift.py.
`timescale 1ns/1ps

module rqc_scan_harness (
    input  logic        clk,
    input  logic        pclk,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    assign scan_out[15:{len(chains)}] = '0;

    {module.name} u_dut (
{ports}
    );

endmodule
""")


def write_chain_table(chains, seed, path):
    """One line a chain: clock, length, inversion parity, pattern bits."""
    generator = random.Random(seed)
    with open(path, "w") as handle:
        for chain in chains:
            walking_one = [1 if bit == WALK_BITS // 2 else 0 for bit in range(WALK_BITS)]
            walking_zero = [0 if bit == WALK_BITS // 2 + 3 else 1 for bit in range(WALK_BITS)]
            noise = [generator.randint(0, 1) for _ in range(RANDOM_BITS)]
            pattern = "".join(str(bit) for bit in walking_one + walking_zero + noise)
            clock = 1 if chain["clock"] == "pclk" else 0
            handle.write(f"{clock} {chain['length']} {chain['inversions'] % 2} {pattern}\n")


def run_simulation(args, level, top, chains, netlists, out_dir):
    model_dir = os.path.join(out_dir, "models")
    os.makedirs(model_dir, exist_ok=True)
    models = write_cell_models(args.platform, model_dir)
    harness = os.path.join(out_dir, "rqc_scan_harness.sv")
    held = read_case_analysis(os.path.join(args.constraints, f"{level}.shift.sdc"))
    write_harness(top.module, chains, held, harness)
    table = os.path.join(out_dir, "chains.txt")
    write_chain_table(chains, args.seed, table)
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        for path in models + args.sram_models + netlists + [harness, args.testbench]:
            handle.write(os.path.abspath(path) + "\n")

    longest = max(chain["length"] for chain in chains)
    command = args.simulate.format(files=file_list, top="rqc_scan_tb", seed=args.seed)
    command += (f" +chains={os.path.abspath(table)} +chain_count={len(chains)}"
                f" +cycles={longest + 2 * WALK_BITS + RANDOM_BITS + 2}")
    log_path = os.path.join(out_dir, "simulation.log")
    print(f"scan shift: {level}: simulating {len(chains)} chains, longest {longest} flops")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    with open(log_path) as handle:
        log_text = handle.read()

    # every chain must report exactly once, and every report must pass
    outcomes = {}
    for match in re.finditer(r"^SCAN chain (\d+) (PASS|FAIL) (.*)$", log_text, re.M):
        outcomes.setdefault(int(match.group(1)), []).append((match.group(2), match.group(3)))
    failures = []
    for number, chain in enumerate(chains):
        reports = outcomes.get(number, [])
        if len(reports) != 1:
            failures.append(f"{chain['scan_out']}: {len(reports)} results in the log")
            chain["result"] = "no result"
            continue
        verdict, detail = reports[0]
        chain["result"] = f"{verdict.lower()} ({detail})"
        if verdict != "PASS":
            failures.append(f"{chain['scan_out']}: {detail}")
    if "SCAN DONE" not in log_text:
        failures.append("the testbench did not finish")
    if status != 0:
        failures.append(f"the simulator exited with {status}, see {log_path}")
    return failures


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
def kit_models(args):
    """The kit's cell models as shipped, and the SRAM models."""
    folder = os.path.join(args.platform, "verilog", "stdcell")
    names = sorted(name for name in os.listdir(folder)
                   if name.startswith("asap7sc7p5t_") or name == "empty.v")
    return [os.path.join(folder, name) for name in names] + args.sram_models


def check_level(args, level, netlists, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    for path in netlists:
        if not os.path.exists(path):
            raise CheckError(f"missing netlist {path}")
    report = [f"level     {level}", f"netlists  {' '.join(netlists)}", ""]
    try:
        top, chains, missing = trace_level(level, netlists, args.settings, kit_models(args))
    except CheckError as error:
        report += [f"FAIL {error}", "RESULT FAIL"]
        with open(os.path.join(out_dir, "scan_shift.rpt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        return False

    report.append(f"{'chain':<14}{'scan_in':<14}{'clock':<7}{'flops':>7}{'inversions':>12}  result")
    failures = [f"{chain['scan_out']} holds no flop" for chain in chains if chain["length"] == 0]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if not args.trace_only:
        failures += run_simulation(args, level, top, chains, netlists, out_dir)
    for chain in chains:
        result = chain.get("result", "traced")
        report.append(f"{chain['scan_out']:<14}{chain['scan_in']:<14}{chain['clock']:<7}"
                      f"{chain['length']:>7}{chain['inversions']:>12}  {result}")
    report.append("")
    report.append(f"scan flops on no chain: {len(missing)}")
    report.extend(f"FAIL {failure}" for failure in failures)
    report.append("RESULT " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(out_dir, "scan_shift.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(out_dir, "chains.json"), "w") as handle:
        json.dump([{key: value for key, value in chain.items() if key != "flops"} | {
            "flops_in_order": chain["flops"]} for chain in chains], handle, indent=1)
    print("\n".join(report))
    return not failures


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
def selftest(args):
    """Runs the cases of tests/cases/scan on a copy of a level's netlist."""
    case_dir = args.cases
    sys.path.insert(0, case_dir)
    import cut_chain

    with open(os.path.join(case_dir, "cases.txt")) as handle:
        cases = [line.split() for line in handle
                 if line.strip() and not line.startswith("#")]
    if not cases or any(len(case) != 3 for case in cases):
        raise CheckError(f"{case_dir}/cases.txt holds no case, or a line without three fields")
    level = args.level
    netlists = args.netlist
    outcomes = []
    for name, edit, expected in cases:
        case_out = os.path.join(args.out, name)
        os.makedirs(case_out, exist_ok=True)
        case_netlists = list(netlists)
        if edit != "none":
            _, chains, _ = trace_level(level, netlists, args.settings, kit_models(args))
            flops = chains[0]["flops"]
            victim = flops[len(flops) // 2]
            copy = os.path.join(case_out, os.path.basename(netlists[0]))
            cut_chain.cut(netlists[0], copy, victim, edit)
            case_netlists[0] = copy
            print(f"scan selftest: {name}: {edit} on {victim}, flop {len(flops) // 2} "
                  f"of {len(flops)} in {chains[0]['scan_out']}")
        try:
            passed = check_level(args, level, case_netlists, case_out)
        except (CheckError, subprocess.TimeoutExpired) as error:
            print(f"scan selftest: {name}: check failed: {error}")
            passed = False
        verdict = "pass" if passed else "fail"
        outcomes.append((name, expected, verdict))
    print()
    print(f"{'case':<16}{'expected':<10}result")
    for name, expected, verdict in outcomes:
        print(f"{name:<16}{expected:<10}{verdict}")
    wrong = [name for name, expected, verdict in outcomes if expected != verdict]
    if wrong:
        print(f"SELFTEST FAIL: {', '.join(wrong)}")
        return False
    print("SELFTEST PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then the partitions'")
    parser.add_argument("--settings", default="flow", help="folder of LEVEL/settings.tcl")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL.shift.sdc")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--sram-model", dest="sram_models", action="append", default=[])
    parser.add_argument("--testbench", default="tb/scan/rqc_scan_tb.sv")
    parser.add_argument("--simulate", default=os.environ.get("SCAN_SIMULATE", ""),
                        help="command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cases", default="tests/cases/scan")
    args = parser.parse_args()
    if not args.platform or not os.path.isdir(args.platform):
        print("scan shift: FAIL: PLATFORM_DIR is not set to the kit's platform folder")
        return 1
    if not args.trace_only and not args.simulate:
        print("scan shift: FAIL: no simulator command (--simulate or SCAN_SIMULATE)")
        return 1
    try:
        if args.selftest:
            return 0 if selftest(args) else 1
        return 0 if check_level(args, args.level, args.netlist, args.out) else 1
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan shift: {args.level}: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
