#!/usr/bin/env python3
"""Power breakdown of a sign-off run."""

import argparse
import gzip
import glob
import itertools
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE = 0.001
UNIT_ORDER = ["u_reg_port", "u_regs", "u_sequencer", "u_ring", "u_history", "u_crossbar", "g_lane",
              "u_coef", "u_reduce", "u_cancel", "u_capture", "u_core_reset_sync", "u_reg_reset_sync", "txlc"]
CLOCK_ROW = "clock tree"
SHARED_ROW = "unattributed"
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power: FAIL ({message})")
    sys.exit(1)


def progress(message):
    print(f"power: {message}", flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return path


def unit_of(name):
    if "." not in name:
        return "txlc"
    return name.split(".", 1)[0]


def unit_key(unit):
    base = re.sub(r"\[\d+\]$", "", unit)
    index = re.search(r"\[(\d+)\]$", unit)
    rank = UNIT_ORDER.index(base) if base in UNIT_ORDER else len(UNIT_ORDER)
    return (rank, base, int(index.group(1)) if index else -1)


def table(title, header, rows, note=None):
    print()
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(line)
    for position, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
        if position == 0:
            print(line)
    print(line)
    if note:
        print(note)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# Sign-off figures

def read_figures(path):
    with open(need_file(path)) as handle:
        report = json.load(handle)
    try:
        power = report["checks"]["power"]
    except (KeyError, TypeError):
        fail(f"{path} has no power check")
    figures = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{path} gives no figure {name}")
        figures[name] = float(value)
    return figures, power.get("items", []), power.get("status")


def read_instances(path):
    instances = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unexpected header: {header}")
        for count, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {count} has {len(fields)} fields, not 6")
            where = f"{path} line {count}"
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                fail(f"{where}: the parts do not add up to total_w")
            if fields[0] in instances:
                fail(f"{where}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_activity(path):
    activity = {}
    lines = open(need_file(path)).read().split("\n")
    index = len(lines)
    for position, line in enumerate(lines):
        if not line.startswith("set "):
            index = position
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path} line {position + 1} is not an activity line: {line[:100]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (number(match.group(2), f"{path} line {position + 1}"),
                          number(match.group(3), f"{path} line {position + 1}"))

    # Accept only the apply block that the sign-off writes after the pin lines
    rest = "\n".join(lines[index:]).strip()
    if not rest:
        fail(f"{path} ends after line {index} without its apply block, so it is cut short")
    if not rest.startswith("foreach {objects setter}") or not rest.endswith("}") \
            or rest.count("{") != rest.count("}"):
        fail(f"{path} line {index + 1} is neither an activity line nor the closing apply block: {lines[index][:100]}")
    if not activity:
        fail(f"{path} holds no activity line")
    return activity


def read_macro_power(path):
    with open(need_file(path), "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    added = limits.get("power", {}).get("macro_mw", {})
    return {master: number(str(value), path) * 1e-3 for master, value in added.items()}


# Liberty

def read_liberty(path, keep_energy):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    cells = {}
    units = {"voltage": 1.0, "capacitance": 1e-12, "time": 1e-9}
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
    stack = []
    cell = pin = power = table_entry = None
    for statement in text.split("\n"):
        statement = statement.strip()
        if not statement:
            continue
        opened = re.match(r"(\w+)\s*\((.*?)\)\s*\{", statement)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells[argument] = {"pins": {}, "kind": set()}
            elif kind in ("pin", "bus") and stack[-2] == "cell":
                pin = cell["pins"][argument] = {"direction": None, "function": None, "clock": False, "power": [],
                                                "bus": kind == "bus"}
            elif kind == "internal_power" and pin is not None and keep_energy:
                power = {"when": None, "pg": None}
                pin["power"].append(power)
            elif kind in ("rise_power", "fall_power") and power is not None:
                table_entry = power[kind] = {"index": None, "values": None}
            elif kind in ("ff", "latch", "statetable", "memory") and cell is not None:
                cell["kind"].add(kind)
            statement = statement[opened.end():].strip()

        # Close groups, including one that opens and closes on a joined line
        closing = statement.count("}") - statement.count("{")
        if statement.startswith("}") or (opened and closing > 0):
            for _ in range(closing):
                kind = stack.pop() if stack else None
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus"):
                    pin = None
                elif kind == "internal_power":
                    power = None
                elif kind in ("rise_power", "fall_power"):
                    table_entry = None
            continue
        if opened:
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", statement)
        if attribute:
            key, value = attribute.group(1), attribute.group(2).strip('"')
            if key == "voltage_unit":
                units["voltage"] = float(value.rstrip("V") or 1)
            elif key == "time_unit":
                amount = re.match(r"([\d.]+)\s*([fpnum]?)s", value)
                units["time"] = float(amount.group(1)) * scale[amount.group(2)]
            elif key == "clock_gating_integrated_cell" and cell is not None:
                cell["kind"].add("icg")
            elif pin is not None and power is None and key in ("direction", "function"):
                pin[key] = value
            elif pin is not None and power is None and key == "clock":
                pin["clock"] = value == "true"
            elif power is not None and key == "when":
                power["when"] = value
            elif power is not None and key == "related_pg_pin":
                power["pg"] = value
            continue
        complex_attribute = re.match(r"(\w+)\s*\((.*)\)\s*;?", statement)
        if complex_attribute:
            key, value = complex_attribute.group(1), complex_attribute.group(2)
            if key == "capacitive_load_unit":
                amount, unit = [part.strip() for part in value.split(",")]
                units["capacitance"] = float(amount) * scale[unit.lower()[:-1]]
            elif table_entry is not None and key in ("index_1", "index_2", "values"):
                numbers = [float(item) for item in re.findall(r"[-+\d.eE]+", value)]
                table_entry["index" if key == "index_1" else key] = numbers
                if key == "index_2":
                    table_entry["two_dimensional"] = True
    for cell in cells.values():
        cell["energy"] = units["voltage"] ** 2 * units["capacitance"]
        cell["time"] = units["time"]
    return cells


def load_liberty(directory, masters):
    if not os.path.isdir(directory):
        fail(f"Liberty folder {directory} does not exist")
    logic = {}
    for path in sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_TT_nldm_2*.lib*"))):
        if "_SEQ_" in path:
            continue
        progress(f"reading {os.path.basename(path)}")
        for name, cell in read_liberty(path, False).items():
            logic[re.sub(r"_ASAP7_75t_\w+$", "", name)] = cell
    library = {}
    for path in sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_SEQ_*VT_TT_nldm_2*.lib*"))):
        progress(f"reading {os.path.basename(path)}")
        library.update(read_liberty(path, True))
    for master in sorted(masters):
        if master in library:
            continue
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if base in logic and base != master:
            library[master] = logic[base]
            continue
        path = os.path.join(directory, f"{master}.lib")
        if os.path.isfile(path):
            progress(f"reading {os.path.basename(path)}")
            library.update(read_liberty(path, True))
        if master not in library:
            fail(f"no Liberty view of {master} in {directory}")
    return library


def lookup(entry, slew):
    values = entry.get("values")
    if not values:
        fail("a clock pin's internal power table has no values")
    if entry.get("two_dimensional"):
        fail("a clock pin's internal power table has two indices")
    index = entry.get("index")
    if not index or len(values) == 1:
        return values[0]
    if slew <= index[0]:
        return values[0]
    for low, high, below, above in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return below + (above - below) * (slew - low) / (high - low)
    return values[-1]


def probability(expression, probabilities):
    if not expression:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(python, {}, state):
            weight = 1.0
            for name, value in state.items():
                high = probabilities.get(name)
                if high is None:
                    fail(f"no static probability for pin {name} in '{expression}'")
                weight *= high if value else 1.0 - high
            total += weight
    return total


def clock_pin_power(cell, pin, transitions, probabilities, slew):
    # Sum the VDD and VSS groups, each weighted by the probability of its state
    watts = 0.0
    for power in cell["pins"][pin]["power"]:
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            if edge in power:
                energy += lookup(power[edge], slew / cell["time"])
        watts += probability(power["when"], probabilities) * energy / 2 * transitions * cell["energy"]
    return watts


# Netlist

def read_netlist(path):
    text = open(need_file(path)).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    if len(re.findall(r"\bmodule\b", text)) != 1:
        fail(f"{path} is not flat: it holds more than one module")
    body = module.group(3)
    if re.search(r"\bassign\b", body):
        fail(f"{path} holds assign statements, which this script does not follow")
    ports = {}
    instances = {}
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "wire":
                continue
            width = declaration.group(2)
            for name in declaration.group(3).split(","):
                name = name.strip()
                if width:
                    high, low = (int(bit) for bit in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not head:
            fail(f"{path}: cannot read the statement '{statement[:100]}'")
        master, name, connections = head.group(1), head.group(2).lstrip("\\"), head.group(3)
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                found = re.findall(identifier, nets[1:-1] + " ")
            elif nets:
                found = [nets + " "]
            else:
                found = []
            pins[pin] = [net.strip().lstrip("\\") for net in found]
        instances[name] = (master, pins)
    return ports, instances


# Clock network

def trace_clocks(ports, instances, library, sinks):
    def role(master):
        cell = library[master]
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
        if "icg" in cell["kind"]:
            return "gate"
        if cell["kind"] & {"ff", "latch", "statetable", "memory"}:
            return "sequential"
        if len(inputs) == 1 and len(outputs) == 1:
            function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                return "inverter"
        return "logic"

    def walk(port):
        reached, cells, stray = [], {}, []
        pending = [(port, None)]
        while pending:
            net, gate = pending.pop()
            for name, pin in sinks.get(net, []):
                if name is None:
                    stray.append(f"port {pin}")
                    continue
                master = instances[name][0]
                kind = role(master)
                pins = library[master]["pins"]
                if kind in ("buffer", "inverter") or (kind == "gate" and pins[pin]["clock"]):
                    if name in cells:
                        continue
                    cells[name] = kind
                    for output, nets in instances[name][1].items():
                        if pins.get(output, {}).get("direction") == "output":
                            pending.extend((out, name if kind == "gate" else gate) for out in nets)
                elif kind == "sequential" and pins[pin]["clock"]:
                    reached.append((name, pin, gate))
                else:
                    stray.append(f"{name}.{pin} ({master})")
        return reached, cells, stray

    roots = []
    for port, direction in sorted(ports.items()):
        if direction == "input" and walk(port)[0]:
            roots.append(port)
    if not roots:
        fail("no input port reaches a clock pin through buffers, inverters and clock gates")

    clock_cells, endpoints = {}, {}
    for port in roots:
        reached, cells, stray = walk(port)
        if stray:
            fail(f"clock {port} reaches pins that are neither clock pins nor clock cells: {', '.join(stray[:5])}")
        for name, kind in cells.items():
            if name in clock_cells:
                fail(f"clock cell {name} lies on the trees of two clock ports")
            clock_cells[name] = (kind, port)
        for name, pin, gate in reached:
            endpoints[name] = (port, gate, pin)
    return roots, clock_cells, endpoints, role


# Attribution of logic by connectivity

def reach(order, neighbours, seeds):
    # Merge the unit masks along the graph, depth first, with a stack to stay clear of the recursion limit
    result = {}
    for start in order:
        if start in result:
            continue
        stack = [(start, iter(neighbours.get(start, ())))]
        result[start] = seeds.get(start, 0)
        on_path = {start}
        while stack:
            name, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                on_path.discard(name)
                if stack:
                    result[stack[-1][0]] |= result[name]
                continue
            if child in on_path:
                fail(f"combinational loop through {child}")
            if child in result:
                result[name] |= result[child]
                continue
            result[child] = seeds.get(child, 0)
            on_path.add(child)
            stack.append((child, iter(neighbours.get(child, ()))))
    return result


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit, macro and flip-flop")
    parser.add_argument("signoff", help="the sign-off folder, such as build/signoff/txlc")
    parser.add_argument("netlist", help="the final netlist of the same database")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "txlc.limits.toml"),
                        help="the limits file whose power.macro_mw the sign-off adds to each macro")
    parser.add_argument("--liberty", default=None, help="the kit's NLDM folder (default: $FLOW_HOME's)")
    parser.add_argument("--clock-slew-ps", type=float, default=30.0,
                        help="clock pin transition at which the flip-flop clock pin energy is read")
    arguments = parser.parse_args()

    # Read the sign-off's own figures and tables
    signoff = arguments.signoff
    progress(f"reading {signoff}")
    figures, items, status = read_figures(os.path.join(signoff, "report.json"))
    need_file(os.path.join(signoff, "power", "power.log"))
    instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    added = read_macro_power(arguments.limits)
    progress(f"{len(instances):,} instances, {len(activity):,} activity lines, power check {status}")

    # Read the netlist and its Liberty views
    progress(f"reading {arguments.netlist}")
    ports, cells = read_netlist(arguments.netlist)
    liberty = arguments.liberty
    if liberty is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --liberty folder was given")
        liberty = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    library = load_liberty(liberty, {master for master, _ in cells.values()})

    # Match the netlist with the power table
    missing = [name for name in cells if name not in instances]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")
    physical = {}
    for name, (master, internal, switching, leakage) in instances.items():
        if name in cells:
            if cells[name][0] != master:
                fail(f"{name} is {cells[name][0]} in the netlist and {master} in the power table")
            continue
        if master in library or internal or switching or leakage:
            fail(f"{name} ({master}) has power but is not in the netlist, so it cannot be classified")
        physical[name] = master
    progress(f"{len(cells):,} netlist instances, {len(physical):,} tap, fill and decap cells without power")

    # Require activity on every connected pin
    unread = []
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if library[master]["pins"].get(pin, {}).get("bus"):
                keys = [f"{name}.{pin}[{bit}]" for bit in range(len(nets))]
            else:
                keys = [f"{name}.{pin}"]
            unread.extend(key for key in keys if key not in activity)
    if unread:
        fail(f"{len(unread)} netlist pins have no activity line, first {unread[0]}")

    # Build the nets
    drivers, sinks = {}, {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        elif direction == "output":
            sinks.setdefault(port, []).append((None, port))
        else:
            fail(f"port {port} is {direction}")
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            entry = library[master]["pins"].get(pin)
            if entry is None:
                fail(f"{name}: {master} has no pin {pin}")
            for net in nets:
                if entry["direction"] == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                elif entry["direction"] == "input":
                    sinks.setdefault(net, []).append((name, pin))
                else:
                    fail(f"{name}.{pin} is {entry['direction']}")

    # Trace the clock networks from the ports
    roots, clock_cells, endpoints, role = trace_clocks(ports, cells, library, sinks)
    progress(f"clock ports {', '.join(roots)}: {len(clock_cells)} clock cells, {len(endpoints):,} clock pins")

    # An unused spare flip-flop has its clock on a tie cell, and counts with
    # the registers for its leakage
    def tied_clock(name):
        for pin, nets in cells[name][1].items():
            if pin == "CLK":
                return all(net in drivers and drivers[net][0] is not None
                           and cells[drivers[net][0]][0].startswith("TIE") for net in nets)
        return False

    # Classify every instance
    groups = {}
    for name, (master, _) in cells.items():
        kind = role(master)
        if name in clock_cells:
            group = {"buffer": "clock buffers and inverters", "inverter": "clock buffers and inverters",
                     "gate": "clock gates"}[clock_cells[name][0]]
        elif kind == "sequential" and "memory" in library[master]["kind"]:
            group = "macros"
        elif kind == "sequential" and "latch" in library[master]["kind"]:
            if name not in endpoints:
                fail(f"latch {name} is on no clock tree")
            group = "lockup latch"
        elif kind == "sequential" and "ff" in library[master]["kind"]:
            if name not in endpoints and not tied_clock(name):
                fail(f"flip-flop {name} is on no clock tree")
            group = "registers"
        elif kind == "gate":
            fail(f"clock gate {name} is on no clock tree")
        elif kind in ("buffer", "inverter", "logic") and not library[master]["kind"]:
            group = "combinational logic"
        else:
            fail(f"cannot classify {name} ({master})")
        groups[name] = group

    # Attribute logic to units by its fan-out, then by its fan-in
    units = {}
    for name, group in groups.items():
        if group in ("registers", "macros"):
            units[name] = unit_of(name)
        elif group != "combinational logic":
            units[name] = CLOCK_ROW
    names = sorted({unit for unit in units.values() if unit != CLOCK_ROW}, key=unit_key)
    bit = {unit: 1 << position for position, unit in enumerate(names)}
    inputs = sorted(port for port, direction in ports.items() if direction == "input")
    port_bit = {port: 1 << (len(names) + position) for position, port in enumerate(inputs)}
    unit_mask = (1 << len(names)) - 1
    logic = [name for name, group in groups.items() if group == "combinational logic"]
    forward, backward, ends, starts = {}, {}, {}, {}
    for name in logic:
        master, pins = cells[name]
        for pin, nets in pins.items():
            direction = library[master]["pins"][pin]["direction"]
            for net in nets:
                if direction == "output":
                    for sink, _ in sinks.get(net, []):
                        if sink is None:
                            continue
                        if groups[sink] == "combinational logic":
                            forward.setdefault(name, []).append(sink)
                        elif sink in units and units[sink] != CLOCK_ROW:
                            ends[name] = ends.get(name, 0) | bit[units[sink]]
                        elif groups[sink] in ("clock gates", "lockup latch"):
                            target = unit_of(sink)
                            if target in bit:
                                ends[name] = ends.get(name, 0) | bit[target]
                        else:
                            fail(f"{name} drives the clock cell {sink}")
                else:
                    if net not in drivers:
                        fail(f"net {net} into {name}.{pin} has no driver")
                    source, source_pin = drivers[net]
                    if source is None:
                        starts[name] = starts.get(name, 0) | port_bit[source_pin]
                    elif groups[source] == "combinational logic":
                        backward.setdefault(name, []).append(source)
                    elif source in units and units[source] != CLOCK_ROW:
                        starts[name] = starts.get(name, 0) | bit[units[source]]
                    elif groups[source] == "lockup latch":
                        continue
                    else:
                        fail(f"{name} reads the clock net of {source}")
    fanout = reach(logic, forward, ends)
    fanin = reach(logic, backward, starts)
    unattributed = {}
    for name in logic:
        for mask in (fanout[name], fanin[name] & unit_mask):
            if mask and mask & (mask - 1) == 0:
                units[name] = names[mask.bit_length() - 1]
                break
        else:
            units[name] = SHARED_ROW
            sources = [unit for unit in names if fanin[name] & bit[unit]]
            sources += [f"port {port}" for port in inputs if fanin[name] & port_bit[port]]
            unattributed.setdefault(", ".join(sources) or "no input", []).append(name)
    by_rule = sum(1 for name in logic if fanout[name] and fanout[name] & (fanout[name] - 1) == 0)
    progress(f"{len(logic):,} logic cells: {by_rule:,} by fan-out, "
             f"{len(logic) - by_rule - sum(map(len, unattributed.values())):,} by fan-in, "
             f"{sum(map(len, unattributed.values())):,} unattributed")

    # Sum the power table
    total = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    for _, internal, switching, leakage in instances.values():
        total["internal"] += internal
        total["switching"] += switching
        total["leakage"] += leakage
    table_sum = sum(total.values())
    # Add power.macro_mw back, because the sign-off adds it to each macro and to power_mw for the drop analysis
    macro_count = {}
    for name, group in groups.items():
        if group == "macros":
            macro_count[cells[name][0]] = macro_count.get(cells[name][0], 0) + 1
    extra = sum(added.get(master, 0.0) * count for master, count in macro_count.items())

    # Print the sign-off's own figures
    print()
    print(f"Sign-off power check: {status}")
    for item in items:
        print(f"  {item.get('name')}: {item.get('status')}, {item.get('text')}")
    for name, value in figures.items():
        print(f"  {name} = {value:.3f}")

    # Print power by group
    rows, clock_sum = [], [0, 0.0, 0.0]
    ordered = ["clock buffers and inverters", "clock gates", "lockup latch", "registers", "combinational logic",
               "macros"]
    grouped = {group: [0, 0.0, 0.0] for group in ordered}
    for name, group in groups.items():
        _, internal, switching, _ = instances[name]
        grouped[group][0] += 1
        grouped[group][1] += internal
        grouped[group][2] += switching
    for group in ordered[:3]:
        count, internal, switching = grouped[group]
        clock_sum = [clock_sum[0] + count, clock_sum[1] + internal, clock_sum[2] + switching]
        rows.append([f"  {group}", count, mw(internal), mw(switching), mw(internal + switching), ""])
    rows.insert(0, ["clock network", clock_sum[0], mw(clock_sum[1]), mw(clock_sum[2]), mw(sum(clock_sum[1:])),
                    share(sum(clock_sum[1:]), table_sum + extra)])
    for group in ordered[3:]:
        count, internal, switching = grouped[group]
        rows.append([group, f"{count:,}", mw(internal), mw(switching), mw(internal + switching),
                     share(internal + switching, table_sum + extra)])
    rows.append(["leakage, every cell", f"{len(instances):,}", "", "", mw(total["leakage"]),
                 share(total["leakage"], table_sum + extra)])
    rows.append(["sum of instances.tsv", "", mw(total["internal"]), mw(total["switching"]), mw(table_sum),
                 share(table_sum, table_sum + extra)])
    rows.append(["power.macro_mw added to the macros", sum(macro_count.values()), "", "", mw(extra),
                 share(extra, table_sum + extra)])
    rows.append(["total", "", "", "", mw(table_sum + extra), "100.0%"])
    table("Power by group (mW; the switching power of a net is charged to its driver)",
          ["group", "cells", "internal", "switching", "total", "share"], rows)

    # Check the totals against the sign-off's own figures
    grouped_sum = sum(internal + switching for _, internal, switching in grouped.values()) + total["leakage"]
    checks = [("groups against instances.tsv", grouped_sum, table_sum),
              ("instances.tsv and power.macro_mw against power_mw", table_sum + extra, figures["power_mw"] * 1e-3),
              ("internal power against internal_power_mw", total["internal"], figures["internal_power_mw"] * 1e-3),
              ("switching power against switching_power_mw", total["switching"],
               figures["switching_power_mw"] * 1e-3),
              ("leakage against leakage_power_mw", total["leakage"], figures["leakage_power_mw"] * 1e-3)]
    macro_table = sum(sum(instances[name][1:]) for name, group in groups.items() if group == "macros")
    checks.append(("macros and power.macro_mw against macro_power_mw", macro_table + extra,
                   figures["macro_power_mw"] * 1e-3))
    print()
    own_leakage = {group: sum(instances[name][3] for name in groups if groups[name] == group) for group in ordered}
    clock_total = sum(clock_sum[1:]) + sum(own_leakage[group] for group in ordered[:3])
    for group, value, figure in (("clock network", clock_total, "clock_power_mw"),
                                 ("registers", sum(grouped["registers"][1:]) + own_leakage["registers"],
                                  "sequential_power_mw"),
                                 ("combinational logic", sum(grouped["combinational logic"][1:])
                                  + own_leakage["combinational logic"], "combinational_power_mw")):
        print(f"  {group} with its own leakage: {value * 1e3:.3f} mW, the sign-off's {figure} "
              f"{figures[figure]:.3f}")
    for label, value, reference in checks:
        difference = abs(value - reference) / reference
        print(f"  {label}: {value * 1e3:.3f} mW against {reference * 1e3:.3f} mW, {100 * difference:.3f}% apart")
        if difference > TOLERANCE:
            fail(f"{label} differ by {100 * difference:.3f}%, more than {100 * TOLERANCE:.1f}%")

    # Print power by unit
    rows = []
    by_unit = {}
    for name, unit in units.items():
        entry = by_unit.setdefault(unit, {"registers": 0.0, "combinational logic": 0.0, "macros": 0.0,
                                          "clock": 0.0, "leakage": 0.0, "cells": 0})
        _, internal, switching, leakage = instances[name]
        key = groups[name] if groups[name] in entry else "clock"
        entry[key] += internal + switching
        entry["leakage"] += leakage
        entry["cells"] += 1
    physical_leakage = sum(instances[name][3] for name in physical)
    for unit in sorted(by_unit, key=lambda unit: (unit in (CLOCK_ROW, SHARED_ROW), unit == SHARED_ROW,
                                                   unit_key(unit))):
        entry = by_unit[unit]
        power = entry["registers"] + entry["combinational logic"] + entry["macros"] + entry["clock"] \
            + entry["leakage"]
        rows.append([unit, f"{entry['cells']:,}", mw(entry["registers"]), mw(entry["combinational logic"]),
                     mw(entry["macros"]), mw(entry["clock"]), mw(entry["leakage"]), mw(power),
                     share(power, table_sum)])
    if physical:
        rows.append(["taps, fill and decap", f"{len(physical):,}", "", "", "", "", mw(physical_leakage),
                     mw(physical_leakage), share(physical_leakage, table_sum)])
    rows.append(["sum", f"{len(instances):,}", "", "", "", "", mw(total["leakage"]), mw(table_sum), "100.0%"])
    table("Power by unit (mW, instances.tsv without power.macro_mw)",
          ["unit", "cells", "registers", "logic", "macros", "clock", "leakage", "total", "share"], rows,
          "Flip-flops and macros belong to the unit in their names. A logic cell belongs to the one unit whose "
          "registers,\nmacro pins or clock gate enables its fan-out reaches through logic, or else to the one "
          "unit whose registers\nand macros feed its fan-in. The clock tree row holds the clock buffers, "
          "inverters, clock gates and lockup latch.")
    if unattributed:
        rows = []
        for sources, members in sorted(unattributed.items(), key=lambda item: -len(item[1])):
            reached = set()
            for name in members:
                reached.update(unit for unit in names if fanout[name] & bit[unit])
            power = sum(sum(instances[name][1:]) for name in members)
            rows.append([sources if len(sources) < 50 else f"{sources.count(',') + 1} sources",
                         len(members), len(reached), f"{power * 1e6:.1f}"])
        table("Unattributed logic (fan-out reaches several units or none, and so does fan-in)",
              ["fan-in from", "cells", "units reached", "total uW"], rows)

    # Split each macro's power
    rows = []
    for name in sorted((name for name, group in groups.items() if group == "macros"), key=unit_key):
        master = cells[name][0]
        _, internal, switching, leakage = instances[name]
        clock_pin = [pin for pin, entry in library[master]["pins"].items() if entry["clock"]]
        if len(clock_pin) != 1:
            fail(f"{master} has {len(clock_pin)} clock pins")
        for pin in (clock_pin[0], "ce_in"):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for {name}.{pin}")
        transitions = activity[f"{name}.{clock_pin[0]}"][0]
        clock = clock_pin_power(library[master], clock_pin[0], transitions, {}, arguments.clock_slew_ps * 1e-12)
        if clock > internal * (1 + TOLERANCE):
            fail(f"{name}: the clock pin's {clock * 1e3:.3f} mW exceed the macro's internal power")
        enable = activity[f"{name}.ce_in"][1]
        rows.append([name, master, mw(clock), mw(internal + switching - clock), mw(leakage),
                     mw(internal + switching + leakage), f"{100 * enable:.1f}%", mw(clock * (1 - enable)),
                     mw(added.get(master, 0.0))])
    table("Macros (mW, estimates on the typical-only fakeram views)",
          ["instance", "macro", "clock pin", "access", "leakage", "total", "ce_in high", "clock, ce_in low",
           "macro_mw"], rows,
          "The clock pin part is the Liberty clock pin energy times the clock pin's transitions. Access is "
          "the rest of the\nmacro's internal and switching power. macro_mw is what the sign-off adds for the "
          "drop analysis.")

    # Count the flip-flops that hold their value
    # Count cycles from the clock port's activity, because the workload runs the clock a little slow
    counts = {}
    rate = {port: activity[port][0] / 2 for port in roots if port in activity}
    for port in roots:
        if port not in rate or not rate[port]:
            fail(f"no clock activity for port {port}")
    calibration = []
    behind = {}
    for name, group in groups.items():
        if group != "registers" or name not in endpoints:
            continue
        master, pins = cells[name]
        cell = library[master]
        port, gate, clock_name = endpoints[name]
        outputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "output"]
        probabilities = {}
        for pin, entry in cell["pins"].items():
            if entry["direction"] in ("input", "output"):
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity for {key}")
                probabilities[pin] = activity[key][1]
        output = "QN" if "QN" in outputs else "Q"
        if output not in outputs:
            fail(f"flip-flop {name} ({master}) has neither QN nor Q")
        changes = activity[f"{name}.{output}"][0] / rate[port]
        clock = clock_pin_power(cell, clock_name, activity[f"{name}.{clock_name}"][0], probabilities,
                                arguments.clock_slew_ps * 1e-12)
        if activity[f"{name}.{clock_name}"][0] and all(
                activity[f"{name}.{pin}"][0] == 0 for pin, entry in cell["pins"].items()
                if entry["direction"] in ("input", "output") and not entry["clock"]):
            calibration.append((clock, instances[name][1]))
        entry = counts.setdefault(unit_of(name), {"count": 0, "gated": 0, "half": 0, "eighth": 0, "clock": 0.0,
                                                  "idle": 0.0, "port": set()})
        entry["count"] += 1
        entry["gated"] += gate is not None
        if gate is not None:
            behind[gate] = behind.get(gate, 0) + 1
        entry["half"] += changes < 0.5
        entry["eighth"] += changes < 0.125
        entry["clock"] += clock
        entry["idle"] += clock * max(0.0, 1.0 - changes)
        entry["port"].add(port)
    rows = []
    for unit in sorted(counts, key=unit_key):
        entry = counts[unit]
        rows.append([unit, "+".join(sorted(entry["port"])), f"{entry['count']:,}", f"{entry['gated']:,}",
                     share(entry["half"], entry["count"]), share(entry["eighth"], entry["count"]),
                     mw(entry["clock"]), mw(entry["idle"])])
    flops = sum(entry["count"] for entry in counts.values())
    rows.append(["sum", "", f"{flops:,}", f"{sum(entry['gated'] for entry in counts.values()):,}",
                 share(sum(entry["half"] for entry in counts.values()), flops),
                 share(sum(entry["eighth"] for entry in counts.values()), flops),
                 mw(sum(entry["clock"] for entry in counts.values())),
                 mw(sum(entry["idle"] for entry in counts.values()))])
    table("Flip-flops that hold (share whose output changes in fewer than 1/2 or 1/8 of the cycles of its clock "
          "port, mW)",
          ["unit", "clock", "flip-flops", "gated", "< 1/2", "< 1/8", "clock pin", "unchanged cycles"], rows,
          f"Clock pin power is the Liberty clock pin energy at {arguments.clock_slew_ps:g} ps, weighted by the "
          "static probabilities of the\nflip-flop's pins, times its clock pin transitions (an estimate). "
          "'unchanged cycles' is the part of it spent in cycles\nin which the output does not change. "
          "'gated' counts flip-flops behind a clock gate.")

    # Compare the clock pin estimate with flip-flops whose other pins never change
    if not calibration:
        fail("no clocked flip-flop with constant inputs and output to compare the clock pin estimate with")
    estimate = sum(clock for clock, _ in calibration)
    reported = sum(internal for _, internal in calibration)
    print(f"{len(calibration)} clocked flip-flops have constant inputs and output: clock pin estimate "
          f"{estimate * 1e3:.3f} mW against their internal power {reported * 1e3:.3f} mW in instances.tsv "
          f"({100 * (estimate / reported - 1):+.1f}%)")
    if abs(estimate / reported - 1) > 0.1:
        fail("the clock pin estimate is more than 10% away from the internal power of those flip-flops")

    # Show how often each clock gate opens
    rows = []
    for name in sorted((name for name, group in groups.items() if group == "clock gates"), key=unit_key):
        master = cells[name][0]
        clock_pin = [pin for pin, entry in library[master]["pins"].items() if entry["clock"]][0]
        output = [pin for pin, entry in library[master]["pins"].items() if entry["direction"] == "output"][0]
        for pin in (clock_pin, output):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for {name}.{pin}")
        opened = activity[f"{name}.{output}"][0] / activity[f"{name}.{clock_pin}"][0] \
            if activity[f"{name}.{clock_pin}"][0] else 0.0
        rows.append([name, behind.get(name, 0), f"{100 * opened:.1f}%"])
    table("Clock gates (share of clock cycles that pass the gate)", ["gate", "flip-flops", "open"], rows)

    print()
    print(f"power: PASS ({(table_sum + extra) * 1e3:.2f} mW, the groups and instances.tsv agree with power_mw "
          f"within {100 * TOLERANCE:.1f}%)")


if __name__ == "__main__":
    main()
