#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_NETLIST = "build/flow/results/asap7/txlc/base/6_final.v"
DEFAULT_WORK = "build/dft/scan_shift"
MACRO_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
CHAINS = 8
RESET_PIPE_FIRST_STAGES = ("core_reset_pipe[0]", "reg_reset_pipe[0]")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PERIOD_NS = 10

# Give flip-flop and latch outputs 50 ps so that no flip-flop sees its
# neighbour's new value in the time step of the clock edge. Every other cell
# keeps zero delay, so the clock reaches all flip-flops in the same time step.
SEQUENTIAL_DELAY_NS = 0.05


class Failure(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def base_name(cell):
    return FLAVOR.sub("", cell)


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x", base_name(cell)) is not None


def is_latch(cell):
    return re.match(r"D[HL]Lx", base_name(cell)) is not None


def is_flop(cell):
    return re.match(r"(SDF|DFF)", base_name(cell)) is not None


def is_buffer(cell):
    return re.match(r"(BUFx|HB[0-9]x)", base_name(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INVx|CKINVDCx)", base_name(cell)) is not None


def is_clock_gate(cell):
    return re.match(r"ICGx", base_name(cell)) is not None


def short_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# Read the standard cell models
def read_cell_library(platform):
    folder = platform / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    primitives = {}
    modules = {}
    for path in files:
        if not path.is_file():
            raise Failure(f"cell model {path} is missing")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise Failure(f"no cell models found in {folder}")
    outputs = {}
    for name, text in modules.items():
        pins = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", text, re.M):
            pins.update(pin.strip() for pin in declaration.split(","))
        outputs[base_name(name)] = pins
    return primitives, modules, outputs


# Split a structural netlist into tokens
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = []
    for escaped, word, number, mark in TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif word:
            tokens.append(("id", word))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))
    return tokens


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def find(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.aliases[first] = second


def parse_netlist(path, top):
    tokens = tokenize(path.read_text())
    netlist = Netlist()
    defined = set()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise Failure(f"{path}: expected '{expected}' near token {position}, found '{token[1]}'")
        position += 1
        return token

    def net_reference():
        kind, value = take()
        if kind == "num":
            return value
        if kind != "id":
            raise Failure(f"{path}: unexpected '{value}' in a connection")
        if peek()[1] == "[":
            take("[")
            index = take()[1]
            if peek()[1] == ":":
                raise Failure(f"{path}: part select of {value} is not supported")
            take("]")
            return f"{value}[{index}]"
        return value

    def expression():
        if peek()[1] == "{":
            take("{")
            parts = [net_reference()]
            while peek()[1] == ",":
                take(",")
                parts.append(net_reference())
            take("}")
            return tuple(parts)
        return net_reference()

    found_top = False
    while position < len(tokens):
        kind, value = take()
        if value != "module":
            continue
        name = take()[1]
        defined.add(name)
        if name != top:
            continue
        found_top = True
        while peek()[1] != ";":
            take()
        take(";")
        while peek()[1] != "endmodule":
            kind, word = take()
            if word in ("input", "output", "inout"):
                width = 1
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = abs(high - low) + 1
                while True:
                    netlist.ports[take()[1]] = (word, width)
                    if peek()[1] != ",":
                        break
                    take(",")
                take(";")
            elif word in ("wire", "supply0", "supply1", "tri"):
                while peek()[1] != ";":
                    take()
                take(";")
            elif word == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if isinstance(left, tuple) or isinstance(right, tuple):
                    raise Failure(f"{path}: concatenated assign is not supported")
                netlist.join(left, right)
            elif kind == "id":
                cell = word
                if peek()[1] == "#":
                    raise Failure(f"{path}: parameterized instance of {cell} is not supported")
                instance = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    if peek()[1] != ")":
                        pins[pin] = expression()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                netlist.instances[instance] = (cell, pins)
            else:
                raise Failure(f"{path}: unexpected '{word}' in module {top}")
    if not found_top:
        raise Failure(f"{path}: module {top} not found")
    hierarchy = sorted({cell for cell, pins in netlist.instances.values() if cell in defined})
    if hierarchy:
        raise Failure(f"{path}: the netlist is not flat (instances of {', '.join(hierarchy[:3])})")

    # Resolve aliases on every pin
    for instance, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if isinstance(net, tuple):
                pins[pin] = tuple(netlist.find(part) for part in net)
            else:
                pins[pin] = netlist.find(net)
    return netlist


# Build the load and driver tables of every net
def connect(netlist, outputs, macros):
    loads = {}
    drivers = {}
    unknown = set()
    for instance, (cell, pins) in netlist.instances.items():
        if cell in macros:
            continue
        if base_name(cell) not in outputs:
            unknown.add(cell)
            continue
        cell_outputs = outputs[base_name(cell)]
        for pin, net in pins.items():
            if isinstance(net, tuple):
                continue
            if pin in cell_outputs:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    if unknown:
        raise Failure(f"no cell model for {', '.join(sorted(unknown))}")
    return loads, drivers


def port_bit(netlist, name, index):
    if name not in netlist.ports:
        raise Failure(f"port {name} is missing")
    direction, width = netlist.ports[name]
    if width != CHAINS:
        raise Failure(f"port {name} has {width} bits, expected {CHAINS}")
    return netlist.find(f"{name}[{index}]")


# Trace a pin back to the input port behind it
def source_port(netlist, drivers, net, through_gates):
    input_ports = {netlist.find(name): name for name, (direction, width) in netlist.ports.items()
                   if direction == "input" and width == 1}
    inversions = 0
    for depth in range(64):
        if net in input_ports:
            return input_ports[net], inversions
        if net not in drivers:
            return None, inversions
        instance, pin = drivers[net]
        cell, pins = netlist.instances[instance]
        if is_buffer(cell) or is_inverter(cell):
            inversions += 1 if is_inverter(cell) else 0
            net = pins.get("A")
        elif through_gates and is_clock_gate(cell):
            net = pins.get("CLK")
        else:
            return None, inversions
    return None, inversions


def clock_root(netlist, drivers, net):
    return source_port(netlist, drivers, net, True)[0]


# Follow a net through buffers and inverters to the scan inputs it reaches
def scan_sinks(netlist, loads, net, scan_outputs):
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_outputs:
            sinks.append(("port", scan_outputs[current], inversions))
        for instance, pin in loads.get(current, []):
            cell, pins = netlist.instances[instance]
            if is_scan_flop(cell) and pin == "SI":
                sinks.append(("flop", instance, inversions))
            elif is_latch(cell) and pin == "D":
                sinks.append(("latch", instance, inversions))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = pins.get("Y")
                if output is not None:
                    step = 1 if is_inverter(cell) else 0
                    stack.append((output, inversions + step))
    return sinks


def trace_chain(netlist, loads, index, scan_outputs):
    net = port_bit(netlist, "scan_in", index)
    elements = []
    inversions = 0
    visited = set()
    while True:
        sinks = scan_sinks(netlist, loads, net, scan_outputs)
        where = f"after {short_name(elements[-1][0])}" if elements else f"at scan_in[{index}]"
        if not sinks:
            raise Failure(f"chain {index} breaks {where}: net {net} reaches no scan input and no scan_out")
        if len(sinks) > 1:
            names = ", ".join(short_name(sink[1]) if sink[0] != "port" else f"scan_out[{sink[1]}]" for sink in sinks)
            raise Failure(f"chain {index} forks {where}: net {net} reaches {names}")
        kind, target, path_inversions = sinks[0]
        inversions += path_inversions
        if kind == "port":
            if target != index:
                raise Failure(f"chain {index} comes out at scan_out[{target}]")
            return elements, inversions
        if target in visited:
            raise Failure(f"chain {index} loops back to {short_name(target)}")
        visited.add(target)
        cell, pins = netlist.instances[target]
        elements.append((target, kind))
        if kind == "flop":
            inversions += 1 if "QN" in pins else 0
            net = pins.get("QN", pins.get("Q"))
        else:
            net = pins.get("Q")
        if net is None:
            raise Failure(f"chain {index}: {short_name(target)} has no output connected")


# Check the chains against the scan rules
def check_chains(netlist, drivers, chains):
    problems = []
    domain = {}
    for instance, (cell, pins) in netlist.instances.items():
        if is_flop(cell) or is_latch(cell):
            domain[instance] = clock_root(netlist, drivers, pins.get("CLK"))

    # Check the lengths
    lengths = [sum(1 for name, kind in elements if kind == "flop") for elements, inversions in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths differ by {max(lengths) - min(lengths)} flip-flops ({min(lengths)} to {max(lengths)})")

    # Check that every clocked scan flip-flop sits in exactly one chain. An
    # unused spare has its clock on a tie cell and must stay out of them.
    tie_nets = {net for cell, pins in netlist.instances.values() if base_name(cell).startswith("TIE")
                for net in pins.values()}
    spares = {name for name, (cell, pins) in netlist.instances.items()
              if is_scan_flop(cell) and pins.get("CLK") in tie_nets}
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(cell)} - spares
    placed = {}
    for index, (elements, inversions) in enumerate(chains):
        for name, kind in elements:
            if kind == "flop":
                placed.setdefault(name, []).append(index)
    chained_spares = sorted(spares & set(placed))
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flip-flops with a tied clock are in a chain, for example {chained_spares[0]}")
    say(f"{len(spares)} spare flip-flops with a tied clock stay out of the chains")
    missing = sorted(scan_flops - set(placed))
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are in no chain, for example {', '.join(short_name(name) for name in missing[:5])}")
    twice = sorted(name for name, indices in placed.items() if len(indices) > 1)
    if twice:
        problems.append(f"{len(twice)} flip-flops are in more than one chain, for example {short_name(twice[0])}")

    # Check that only the reset synchronizers stay out
    reset_flops = sorted(name for name, (cell, pins) in netlist.instances.items()
                         if is_flop(cell) and "reset_sync" in name)
    if not reset_flops:
        problems.append("no reset synchronizer flip-flop found (instance names with reset_sync)")
    plain = sorted(name for name, (cell, pins) in netlist.instances.items()
                   if is_flop(cell) and not is_scan_flop(cell) and name not in reset_flops)
    if plain:
        problems.append(f"{len(plain)} flip-flops are not scan cells, for example {', '.join(short_name(name) for name in plain[:5])}")
    chained_resets = [name for name in reset_flops if name in placed]
    if chained_resets:
        problems.append(f"reset synchronizer flip-flops in a chain: {', '.join(short_name(name) for name in chained_resets)}")

    # Check the scan enables
    unenabled = sorted(name for name in scan_flops
                       if source_port(netlist, drivers, netlist.instances[name][1].get("SE"), False) != ("scan_en", 0))
    if unenabled:
        problems.append(f"{len(unenabled)} scan flip-flops do not take SE from scan_en, for example {short_name(unenabled[0])}")

    # Check the reg_clk head and its lockup latch
    unclocked = sorted(name for name in placed if domain.get(name) not in ("core_clk", "reg_clk"))
    if unclocked:
        problems.append(f"{len(unclocked)} chain flip-flops have no clock port behind them, for example {short_name(unclocked[0])}")
    register_flops = sorted(name for name in scan_flops if domain.get(name) == "reg_clk")
    register_chains = sorted({index for name in register_flops for index in placed.get(name, [])})
    head = None
    if not register_flops:
        problems.append("no scan flip-flop on reg_clk found")
    elif len(register_chains) != 1:
        problems.append(f"the reg_clk flip-flops are spread over chains {register_chains}")
    else:
        head = register_chains[0]
        elements = chains[head][0]
        count = len(register_flops)
        leading = [domain.get(name) for name, kind in elements[:count]]
        if leading != ["reg_clk"] * count:
            problems.append(f"chain {head} does not start with all {count} reg_clk flip-flops")
        elif count >= len(elements) or elements[count][1] != "latch":
            problems.append(f"chain {head} has no lockup latch after its {count} reg_clk flip-flops")
        else:
            latch = elements[count][0]
            latch_cell = netlist.instances[latch][0]
            if domain.get(latch) != "reg_clk" or not base_name(latch_cell).startswith("DLL"):
                problems.append(f"lockup latch {short_name(latch)} is {latch_cell} on {domain.get(latch)}, expected DLL on reg_clk")
    for index, (elements, inversions) in enumerate(chains):
        for position, (name, kind) in enumerate(elements):
            if kind == "latch" and not (index == head and position == len(register_flops)):
                problems.append(f"chain {index} has an unexpected latch {short_name(name)} at position {position}")
            if kind == "flop" and index != head and domain.get(name) == "reg_clk":
                problems.append(f"chain {index} holds reg_clk flip-flop {short_name(name)}")

    # Find the flip-flops that sample the other clock, which no chain may end on
    first_stages = set()
    for name in placed:
        cell, pins = netlist.instances[name]
        if "first_stage" in name:
            first_stages.add(name)
            continue
        net = pins.get("D")
        for step in range(8):
            if net not in drivers:
                break
            source, pin = drivers[net]
            source_cell, source_pins = netlist.instances[source]
            if is_flop(source_cell):
                if domain.get(source) != domain.get(name):
                    first_stages.add(name)
                break
            if not (is_buffer(source_cell) or is_inverter(source_cell)):
                break
            net = source_pins.get("A")

    # Add the first stage of each reset pipeline
    # It samples the reset synchronizer's output, which falls asynchronously,
    # so it can go metastable on a reset assertion like a synchronizer first stage.
    for stage in RESET_PIPE_FIRST_STAGES:
        matches = [name for name in scan_flops if short_name(name.replace("\\", "")) == stage]
        if len(matches) != 1:
            problems.append(f"{len(matches)} scan flip-flops found for reset pipeline first stage {stage}, expected 1")
        first_stages.update(matches)

    # Check the chain ends
    for index, (elements, inversions) in enumerate(chains):
        last = elements[-1][0] if elements else None
        if last in first_stages:
            problems.append(f"chain {index} ends on synchronizer first stage {short_name(last)}")
    return problems, lengths, head, register_flops, reset_flops, first_stages


# Write the cell models that the netlist uses, one module per flavour
def write_cell_models(netlist, primitives, modules, path):
    used = sorted({cell for cell, pins in netlist.instances.values() if FLAVOR.search(cell)})
    lines = ["// Generated by scripts/scan_shift.py from the ASAP7 cell models", "`timescale 1ns/1ps", ""]
    lines.extend(primitives.values())
    for cell in used:
        stock = FLAVOR.sub("_ASAP7_75t_R", cell)
        if stock not in modules:
            raise Failure(f"no cell model for {cell}")
        text = modules[stock].replace(stock, cell, 1)

        # Keep only the function part of a sequential model. Icarus skips the
        # timing checks without -gspecify, but the gates that form their
        # conditions would still be simulated on every input change.
        if "// Timing" in text and "delayed_" in text:
            function = text.split("// Timing")[0]
            declared = re.findall(r"\bdelayed_(\w+)", function.split("// Function")[0])
            assigns = [f"\tassign delayed_{pin} = {pin};" for pin in dict.fromkeys(declared)]
            text = function.rstrip() + "\n\n" + "\n".join(assigns) + "\nendmodule"
        if re.search(r"altos_(dff|latch)", text) and not is_clock_gate(cell):
            text, count = re.subn(r"^(\s*)buf \((Q|QN),", rf"\1buf #({SEQUENTIAL_DELAY_NS}) (\2,", text, flags=re.M)
            if count != 1:
                raise Failure(f"cannot find the output of {cell} in its model")
        lines.append(text)
        lines.append("")
    path.write_text("\n".join(lines))
    return len(used)


# Make one pattern per chain
def make_patterns(length, chains):
    patterns = []
    for index in range(chains):
        bits = []
        for gap in range(1, 9):
            bits.extend([1] + [0] * gap)
        for gap in range(1, 9):
            bits.extend([0] + [1] * gap)
        state = 0xACE1 ^ (0x1F35 * (index + 1))
        while len(bits) < length:
            feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (feedback << 15)
            bits.append(state & 1)
        patterns.append(bits[:length])
    return patterns


# Write the shift testbench
def write_testbench(netlist, top, cycles, path, pattern_file, output_file):
    clocks = ("core_clk", "reg_clk")
    held_high = ("scan_en", "test_mode", "core_rst_n", "reg_rst_n")
    for name in clocks + held_high + ("scan_in", "scan_out"):
        if name not in netlist.ports:
            raise Failure(f"port {name} is missing")
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer samples;")
    connections = []
    for name, (direction, width) in netlist.ports.items():
        bus = f"[{width - 1}:0] " if width > 1 else ""
        if name in clocks:
            connections.append(f".{name}(clock)")
            continue
        if direction == "input":
            value = f"{width}'b1" if name in held_high else f"{width}'d0"
            lines.append(f"  reg {bus}{name} = {value};")
        else:
            lines.append(f"  wire {bus}{name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    half = PERIOD_NS // 2
    lines.extend([
        "",
        "  // Shift with both clocks in phase",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    samples = $fopen(\"{output_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1 scan_in = pattern[cycle];",
        f"      #{half - 2} $fwrite(samples, \"%b\\n\", scan_out);",
        "      #1 clock = 1'b1;",
        f"      #{half} clock = 1'b0;",
        "      if (cycle % 200 == 199)",
        f"        $display(\"scan_shift: %0d of {cycles} cycles\", cycle + 1);",
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ])
    path.write_text("\n".join(lines))


# Find where a returned pattern lines up, to report a wrong length
def best_offset(samples, bits, parity):
    for offset in range(len(samples)):
        window = samples[offset:offset + len(bits)]
        if len(window) < len(bits):
            break
        if all(value == str(bit ^ parity) for value, bit in zip(window, bits)):
            return offset
    return None


def run(command, log, timeout, cwd):
    say(f"running {' '.join(str(part) for part in command[:3])} ... (log {log})")
    with open(log, "w") as handle:
        process = subprocess.Popen([str(part) for part in command], cwd=cwd, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                handle.write(line)
                if line.startswith("scan_shift:"):
                    print(line.rstrip(), flush=True)
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Failure(f"{command[0]} ran past {timeout} s")
    if process.returncode != 0:
        tail = Path(log).read_text().splitlines()[-10:]
        raise Failure(f"{command[0]} exited with {process.returncode}:\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and simulate shift mode.")
    parser.add_argument("design", nargs="?", help=f"netlist (.v) or database (.odb), by default {DEFAULT_NETLIST}")
    parser.add_argument("--work", default=DEFAULT_WORK, help="folder for the generated files")
    parser.add_argument("--top", default="txlc")
    parser.add_argument("--bits", type=int, default=256, help="pattern bits shifted into each chain")
    parser.add_argument("--timeout", type=int, default=240, help="time limit of each tool, in seconds")
    arguments = parser.parse_args()
    start = time.time()
    problems = []

    try:
        design = Path(arguments.design).resolve() if arguments.design else ROOT / DEFAULT_NETLIST
        if not design.is_file():
            raise Failure(f"{design} does not exist")
        work = Path(arguments.work)
        if not work.is_absolute():
            work = ROOT / work
        work.mkdir(parents=True, exist_ok=True)
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Failure("FLOW_HOME is not set")
        platform = Path(flow_home) / "platforms" / "asap7"
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")

        # Write a netlist from a database
        if design.suffix == ".odb":
            if shutil.which("openroad") is None:
                raise Failure("openroad is not installed")
            netlist_path = work / "netlist.v"
            script = work / "write_netlist.tcl"
            script.write_text(f"read_db {design}\nwrite_verilog {netlist_path}\n")
            if netlist_path.exists():
                netlist_path.unlink()
            run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                work / "write_netlist.log", arguments.timeout, work)
            if not netlist_path.is_file():
                raise Failure("openroad wrote no netlist")
        else:
            netlist_path = design
        say(f"reading {netlist_path}")

        # Read the netlist and the cell models
        primitives, modules, outputs = read_cell_library(platform)
        netlist = parse_netlist(netlist_path, arguments.top)
        macros = set()
        for model in MACRO_MODELS:
            path = ROOT / model
            if not path.is_file():
                raise Failure(f"macro model {model} is missing")
            macros.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
        loads, drivers = connect(netlist, outputs, macros)
        say(f"{len(netlist.instances)} instances, {sum(1 for cell, pins in netlist.instances.values() if is_scan_flop(cell))} scan flip-flops")

        # Trace every chain from its scan_in
        scan_outputs = {port_bit(netlist, "scan_out", index): index for index in range(CHAINS)}
        if len(scan_outputs) != CHAINS:
            raise Failure("two scan_out bits share one net")
        chains = []
        broken = []
        for index in range(CHAINS):
            try:
                chains.append(trace_chain(netlist, loads, index, scan_outputs))
            except Failure as failure:
                broken.append(str(failure))
                say(f"ERROR: {failure}")
        if broken:
            say("the rules and the shift simulation were not run, because a chain could not be traced")
            raise Failure(f"{len(broken)} of {CHAINS} chains could not be traced")
        rules, lengths, head, register_flops, reset_flops, first_stages = check_chains(netlist, drivers, chains)
        problems.extend(rules)

        # Report the chains
        say("chain  flip-flops  latches  inversions  first element -> last element")
        for index, (elements, inversions) in enumerate(chains):
            latches = sum(1 for name, kind in elements if kind == "latch")
            first = short_name(elements[0][0]) if elements else "-"
            last = short_name(elements[-1][0]) if elements else "-"
            say(f"{index:5d}  {lengths[index]:10d}  {latches:7d}  {inversions:10d}  {first} -> {last}")
        say(f"{sum(lengths)} flip-flops in {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}")
        if head is not None:
            latch = chains[head][0][len(register_flops)][0] if len(chains[head][0]) > len(register_flops) else "-"
            say(f"chain {head} starts with {len(register_flops)} reg_clk flip-flops, then {short_name(latch)}")
        say(f"kept out: {', '.join(short_name(name) for name in reset_flops)}")
        say(f"synchronizer first stages, which end no chain: {', '.join(sorted(short_name(name) for name in first_stages))}")
        elements_file = work / "chains.txt"
        with open(elements_file, "w") as handle:
            for index, (elements, inversions) in enumerate(chains):
                handle.write(f"chain {index} length {lengths[index]} inversions {inversions}\n")
                for position, (name, kind) in enumerate(elements):
                    handle.write(f"  {position:4d} {kind:5s} {short_name(name)}\n")
        say(f"chain elements written to {elements_file}")
        for problem in problems:
            say(f"RULE FAILED: {problem}")

        # Simulate shift mode
        longest = max(lengths)
        pattern_length = arguments.bits
        if pattern_length < 128:
            raise Failure("the pattern needs at least 128 bits")
        cycles = pattern_length + longest + 1
        patterns = make_patterns(pattern_length, CHAINS)
        pattern_file = work / "pattern.mem"
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                word = "".join(str(patterns[index][cycle]) if cycle < pattern_length else "0"
                               for index in reversed(range(CHAINS)))
                handle.write(word + "\n")
        models = work / "cells.v"
        count = write_cell_models(netlist, primitives, modules, models)
        say(f"{count} cell models written to {models}")
        testbench = work / "scan_shift_tb.v"
        output_file = work / "scan_out.txt"
        if output_file.exists():
            output_file.unlink()
        write_testbench(netlist, arguments.top, cycles, testbench, pattern_file, output_file)
        sources = [models] + [ROOT / model for model in MACRO_MODELS] + [netlist_path, testbench]
        compile_start = time.time()
        run(["iverilog", "-g2012", "-o", work / "scan_shift.vvp", "-s", "scan_shift_tb", *sources],
            work / "iverilog.log", arguments.timeout, work)
        say(f"compiled in {time.time() - compile_start:.0f} s, shifting {cycles} cycles at {PERIOD_NS} ns")
        simulate_start = time.time()
        run(["vvp", "-n", work / "scan_shift.vvp"], work / "vvp.log", arguments.timeout, work)
        say(f"simulated in {time.time() - simulate_start:.0f} s")
        if not output_file.is_file():
            raise Failure("the simulation wrote no scan_out samples")
        rows = output_file.read_text().split()
        if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
            raise Failure(f"expected {cycles} samples of {CHAINS} bits, read {len(rows)}")

        # Compare each scan_out with its pattern
        for index, (elements, inversions) in enumerate(chains):
            samples = [row[CHAINS - 1 - index] for row in rows]
            parity = inversions & 1
            length = lengths[index]
            bits = patterns[index]
            errors = [cycle for cycle in range(length, length + pattern_length)
                      if samples[cycle] != str(bits[cycle - length] ^ parity)]
            checked = pattern_length
            if not errors:
                say(f"chain {index}: {checked} bits returned after {length} cycles, {'inverted' if parity else 'not inverted'}")
                continue
            found = None
            for guess in (parity, parity ^ 1):
                offset = best_offset(samples, bits, guess)
                if offset is not None:
                    found = (offset, guess)
                    break
            if found:
                detail = f"the whole pattern returns after {found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
            else:
                detail = "the whole pattern never returns"
            problems.append(f"chain {index}: {len(errors)} of {checked} bits wrong from cycle {errors[0]}, "
                            f"expected after {length} cycles {'inverted' if parity else 'not inverted'}; {detail}")
            say(f"MISMATCH: {problems[-1]}")
    except Failure as failure:
        problems.append(str(failure))
        say(f"ERROR: {failure}")

    elapsed = time.time() - start
    if problems:
        say(f"FAIL ({len(problems)} problems, {elapsed:.0f} s)")
        return 1
    say(f"PASS ({CHAINS} chains, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
