#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_BUILD = os.environ.get("FLOW_BUILD", os.path.join(ROOT, "build", "flow"))
FLOW_VARIANT = os.environ.get("FLOW_VARIANT", "base")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
THREADS = os.environ.get("CHECK_THREADS", "3")

CELL_LIBERTY = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist"]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb/cells/sg13g2_slgcp_1.sv")

# Stages that carry chains, latest first
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
CHAINS = {"turbo_engine": 2, "lerma_fec": 12}
ENGINE = "turbo_engine"
PATTERN_BITS = 64

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


# ============================================================================
# Verilog netlists
# ============================================================================

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdh][0-9a-fA-FxzXZ_]+)|(\d+)|(.)",
                   re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:], match.start()))
        elif word:
            tokens.append(("id", word, match.start()))
        elif constant:
            tokens.append(("const", constant, match.start()))
        elif number:
            tokens.append(("num", number, match.start()))
        elif symbol:
            tokens.append(("sym", symbol, match.start()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.vectors = {}
        self.instances = {}
        self.connections = {}
        self.loads = {}

    def port_bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "", -1)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ValueError(f"netlist: expected '{value}', found '{token[1]}' at offset {token[2]}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # One bit reference, a bus, a constant or a concatenation, as bit names
    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            base = {"b": 2, "d": 10, "h": 16}[digits[0]]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        self.take()
        if self.peek()[1] == "[":
            self.take()
            index = self.take()[1]
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                msb = int(index)
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{index}]"]
        return module.port_bits(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value, start = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if value != "wire":
                        module.ports[name] = value
                        module.order.append(name)
                    if width:
                        module.vectors[name] = width
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.instances[f"assign {left[0]}"] = ("assign", {"Y": left[0], "A": right[0]})
            elif kind == "id":
                cell = value
                name = self.take()[1]
                self.take("(")
                pins = {}
                spans = {}
                while self.peek()[1] == ".":
                    self.take()
                    pin = self.take()[1]
                    self.take("(")
                    first = self.peek()[2]
                    bits = self.expression(module) if self.peek()[1] != ")" else []
                    spans[pin] = (first, self.take(")")[2])
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)
                module.connections[name] = spans


def read_modules(path):
    with open(path) as source:
        return Parser(source.read()).modules()


# Port directions of cell models and stubs, which hold behaviour that the
# netlist parser does not read
def read_cell_ports(path):
    directions = {}
    module = None
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                module = directions.setdefault(match.group(1), {})
                continue
            for direction, width, name in re.findall(r"\b(input|output|inout)\s+(?:logic\s+)?(\[\d+:\d+\])?\s*(\w+)",
                                                     line):
                if module is None:
                    continue
                module[name] = direction
                if width:
                    msb, lsb = (int(bound) for bound in width[1:-1].split(":"))
                    for index in range(min(msb, lsb), max(msb, lsb) + 1):
                        module[f"{name}[{index}]"] = direction
    return directions


# Directions of the pins of every cell, macro and hierarchical module
def pin_directions(modules):
    directions = {}
    for module in modules.values():
        directions[module.name] = {}
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                directions[module.name][bit] = direction
                directions[module.name].setdefault(port, direction)
    return directions


def index_loads(module, directions):
    module.loads = {}
    for name, (cell, pins) in module.instances.items():
        cell_pins = directions.get(cell, {"A": "input", "Y": "output"})
        for pin, net in pins.items():
            if cell_pins.get(pin, cell_pins.get(pin.split("[")[0])) == "input":
                module.loads.setdefault(net, []).append((name, pin))


# ============================================================================
# Chain tracing
# ============================================================================

class Trace:
    def __init__(self, modules):
        self.modules = modules
        self.lengths = {}

    # The next element of a chain after a net: a scan flop, a chain of a
    # hierarchical instance or an output port, reached through buffers only.
    def successors(self, module, net):
        found = []
        seen = set()
        nets = [net]
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                found.append(("port", current))
            for name, pin in module.loads.get(current, []):
                cell, pins = module.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name))
                elif (BUFFER.match(cell) and pin == "A") or cell == "assign":
                    output = pins.get("X", pins.get("Y"))
                    if output:
                        nets.append(output)
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", name, int(pin[8:-1])))
        return found

    # Flops from scan_in[chain] to scan_out[chain], with those of each block
    def chain(self, module_name, chain):
        key = (module_name, chain)
        if key in self.lengths:
            return self.lengths[key]
        module = self.modules[module_name]
        net = f"scan_in[{chain}]"
        count = 0
        flops = set()
        while True:
            found = self.successors(module, net)
            if len(found) != 1:
                where = ", ".join(" ".join(str(part) for part in item) for item in found) or "nothing"
                result = (count, f"after {count} flops the chain reaches {where}", flops)
                break
            item = found[0]
            if item[0] == "port":
                error = None if item[1] == f"scan_out[{chain}]" else f"ends at {item[1]}"
                result = (count, error, flops)
                break
            if item[0] == "flop":
                if item[1] in flops:
                    result = (count, f"loops back to {item[1]}", flops)
                    break
                flops.add(item[1])
                count += 1
                net = module.instances[item[1]][1].get("Q")
                continue
            block, inner = item[1], item[2]
            cell = module.instances[block][0]
            length, error, _ = self.chain(cell, inner)
            if error:
                result = (count, f"{block} chain {inner}: {error}", flops)
                break
            count += length
            net = module.instances[block][1].get(f"scan_out[{inner}]")
        self.lengths[key] = result
        return result


def scan_flops(module):
    return {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}


# ============================================================================
# Inputs from the flow
# ============================================================================

# The engine inside the top may come from a variant of its own (ENGINE_VARIANT)
def results_dir(level):
    variant = os.environ.get("ENGINE_VARIANT", FLOW_VARIANT) if level == ENGINE else FLOW_VARIANT
    return os.path.join(FLOW_BUILD, level, "results/ihp-sg13g2", level, variant)


def latest_database(level):
    for stage in STAGES:
        path = os.path.join(results_dir(level), f"{stage}.odb")
        if os.path.exists(path):
            return path
    sys.exit(f"scan_shift: no database with chains for {level} in {results_dir(level)}")


# Lengths that the flow reported when it stitched the chains
def stitched_lengths(level, variant):
    logs = sorted(glob.glob(os.path.join(FLOW_BUILD, level, "logs/ihp-sg13g2", level, variant, "*.log")))
    lengths = {}
    for path in logs:
        with open(path, errors="replace") as log:
            for line in log:
                match = re.match(r"^Scan: chain (\d+) has (\d+) flops", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def run(command, log, **options):
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, **options)
    if status != 0:
        with open(log, errors="replace") as output:
            tail = output.readlines()[-20:]
        sys.stdout.write("".join(tail))
        sys.exit(f"scan_shift: {command[0]} failed, see {log}")


def write_netlist(database, path):
    environment = dict(os.environ, NETLIST_ODB=database, NETLIST_OUT=path)
    run(["openroad", "-exit", "-no_init", "-threads", THREADS, os.path.join(HERE, "netlist.tcl")],
        path + ".log", env=environment)


# Cell models from the kit's Liberty functions. read_liberty leaves out the
# clock gate, whose behavioural model is taken from tb/cells.
def write_cell_models(work):
    path = os.path.join(work, "cells.v")
    stubs = os.path.join(work, "sram_stubs.v")
    script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; "
              "setattr -mod -unset whitebox; setattr -mod -unset blackbox; "
              f"write_verilog -noattr {path}; design -reset; ")
    for sram in SRAMS:
        script += f"read_liberty -lib {SRAM_LIBERTY}/{sram}_typ_1p20V_25C.lib; "
    script += f"write_verilog -noattr -blackboxes {stubs}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))
    return [path, stubs, CLOCK_GATE_MODEL]


# ============================================================================
# Spoiled copies
# ============================================================================

def chain_flops(module, chain, trace):
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = [item for item in trace.successors(module, net) if item[0] == "flop"]
        if not found:
            return flops
        flops.append(found[0][1])
        net = module.instances[found[0][1]][1]["Q"]


# swap: two flops of the first chain exchange their scan inputs. enable: one
# flop of that chain has its scan enable tied low. cross: the two scan inputs
# of u_engine_0 are exchanged at the top.
def perturb(kind, path, module, trace, first_chain):
    with open(path) as source:
        text = source.read()

    def raw(instance, pin):
        start, end = module.connections[instance][pin]
        return text[start:end]

    if kind in ("swap", "enable"):
        flops = chain_flops(module, first_chain, trace)
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        if kind == "swap":
            edits = [(first, "SCD", raw(second, "SCD")), (second, "SCD", raw(first, "SCD"))]
        else:
            edits = [(first, "SCE", "1'b0")]
    elif kind == "cross" and "u_engine_0" in module.instances:
        bits = raw("u_engine_0", "scan_in").strip("{} \n").split(",")
        edits = [("u_engine_0", "scan_in", "{" + ",".join(reversed(bits)) + "}")]
    else:
        sys.exit(f"scan_shift: no perturbation {kind} for {module.name}")

    # Later connections first, so that earlier offsets stay valid
    for instance, pin, replacement in sorted(edits, key=lambda edit: -module.connections[edit[0]][edit[1]][0]):
        start, end = module.connections[instance][pin]
        text = text[:start] + replacement + text[end:]
    print(f"perturbed ({kind}): " + ", ".join(f"{instance} .{pin}({' '.join(replacement.split())})"
                                             for instance, pin, replacement in edits))
    with open(path, "w") as target:
        target.write(text)


# ============================================================================
# Simulation
# ============================================================================

def write_wrapper(path, module, chains):
    connections = []
    for port in module.order:
        direction = module.ports[port]
        if port in ("clk", "ctrl_clk"):
            connections.append(f".{port}(clk)")
        elif port in ("rst_n", "ctrl_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f".{port}({'rst_n' if port == 'ctrl_rst_n' else port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as wrapper:
        wrapper.write("// Generated by scripts/scan_shift/scan_shift.py\n")
        wrapper.write("module scan_dut (input logic clk, input logic rst_n, input logic scan_en, input logic test_mode,\n")
        wrapper.write(f"  input logic [{chains - 1}:0] scan_in, output logic [{chains - 1}:0] scan_out);\n")
        wrapper.write(f"  {module.name} u_level (\n    " + ",\n    ".join(connections) + ");\n")
        wrapper.write("endmodule\n")


def simulate(work, sources, chains, cycles):
    rng = random.Random(20_103)
    stimulus = [[rng.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    stimulus_path = os.path.join(work, "stimulus.txt")
    response_path = os.path.join(work, "response.txt")
    with open(stimulus_path, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    started = time.time()
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", THREADS,
         "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "-CFLAGS", "-O0", "--Mdir", build, "-o", "scan_shift_tb"]
        + sources + [os.path.join(HERE, "scan_shift_tb.sv")], os.path.join(work, "verilator.log"))
    built = time.time()
    run([os.path.join(build, "scan_shift_tb"), f"+stimulus={stimulus_path}", f"+response={response_path}",
         "+verilator+rand+reset+2", "+verilator+seed+7"], os.path.join(work, "simulation.log"))
    finished = time.time()

    with open(response_path) as source:
        rows = [line.strip() for line in source if line.strip()]
    if len(rows) != cycles or any(len(row) != chains or set(row) - {"0", "1"} for row in rows):
        sys.exit(f"scan_shift: unreadable response in {response_path}")
    response = [[int(row[chains - 1 - chain]) for row in rows] for chain in range(chains)]
    return stimulus, response, built - started, finished - built


# The count of rising edges after which scan_out first repeats the pattern.
# The vector applied before edge j + 1 is recorded after edge j + L.
def latency(sent, seen):
    for delay in range(0, len(seen) - PATTERN_BITS + 1):
        if seen[delay:delay + PATTERN_BITS] == sent[:PATTERN_BITS]:
            return delay + 1
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--perturb", choices=["swap", "enable", "cross"],
                        help="spoil a copy of the netlist first; the check must then fail")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    arguments = parser.parse_args()
    level = arguments.level
    work = os.path.join(arguments.work, level + (f"_{arguments.perturb}" if arguments.perturb else ""))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Netlists of the level and of the engine inside it
    levels = [ENGINE] if level == ENGINE else [ENGINE, level]
    netlists = {}
    for name in levels:
        database = latest_database(name)
        netlists[name] = os.path.join(work, f"{name}.v")
        write_netlist(database, netlists[name])
        print(f"netlist: {name} from {os.path.relpath(database, ROOT)}")
    cells = write_cell_models(work)

    directions = {}
    for path in cells:
        directions.update(read_cell_ports(path))
    modules = {}
    for path in netlists.values():
        modules.update(read_modules(path))
    directions.update(pin_directions(modules))
    for module in modules.values():
        index_loads(module, directions)
    if arguments.perturb:
        first_chain = 8 if level == "lerma_fec" else 0
        perturb(arguments.perturb, netlists[level], modules[level], Trace(modules), first_chain)
        modules.update(read_modules(netlists[level]))
        index_loads(modules[level], directions)

    # Expected lengths from the stitch reports, with the engines' lengths for
    # the top's chains 0 to 7
    # An ECO variant keeps the chains of the variant that stitched them, and
    # the top's engines may come from another variant than the top's own
    stitch_variant = os.environ.get("STITCH_VARIANT", FLOW_VARIANT)
    engine_lengths = stitched_lengths(ENGINE, os.environ.get("ENGINE_STITCH_VARIANT", stitch_variant))
    level_lengths = stitched_lengths(level, stitch_variant)
    expected = {}
    for chain in range(CHAINS[level]):
        if level != ENGINE and chain < 8:
            expected[chain] = engine_lengths.get(chain % 2)
        else:
            expected[chain] = level_lengths.get(chain)

    trace = Trace(modules)
    traced = {chain: trace.chain(level, chain) for chain in range(CHAINS[level])}
    on_chains = set().union(*(flops for _, _, flops in traced.values()))
    off_chains = scan_flops(modules[level]) - on_chains

    chains = CHAINS[level]
    longest = max([length for length, _, _ in traced.values()] + [length or 0 for length in expected.values()])
    cycles = longest + PATTERN_BITS + 2
    write_wrapper(os.path.join(work, "scan_dut.sv"), modules[level], chains)
    sources = cells + [netlists[name] for name in levels] + [os.path.join(work, "scan_dut.sv")]
    stimulus, response, build_time, run_time = simulate(work, sources, chains, cycles)

    # One line a chain
    passed = failed = 0
    for chain in range(chains):
        length, error, _ = traced[chain]
        stitched = expected[chain]
        target = stitched if stitched is not None else length
        seen = latency(stimulus[chain], response[chain])
        exact = target > 0 and all(response[chain][edge - 1] == stimulus[chain][edge - target]
                                   for edge in range(target, cycles + 1))
        problems = []
        if stitched is None:
            problems.append("no stitch report")
        elif length != stitched:
            problems.append(f"traced {length} flops against {stitched} stitched")
        if error:
            problems.append(error)
        if not exact:
            problems.append(f"pattern expected after {target} cycles")
        verdict = "FAIL" if problems else "PASS"
        passed += not problems
        failed += bool(problems)
        shown = f"pattern after {seen} cycles" if seen else "pattern not seen"
        note = f" ({'; '.join(problems)})" if problems else ""
        print(f"{verdict} {level} chain {chain:2d}: {length} flops traced, {shown}{note}")

    if off_chains:
        failed += 1
        print(f"FAIL {level}: {len(off_chains)} scan flops on no chain, e.g. {sorted(off_chains)[0]}")
    print(f"{level}: {len(on_chains)} of its own {len(scan_flops(modules[level]))} scan flops on chains")
    print(f"time: verilator {build_time:.0f} s, simulation {run_time:.0f} s of {cycles} cycles, "
          f"total {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
