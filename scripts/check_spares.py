#!/usr/bin/env python3
"""Spare cells of the final database."""

import argparse
import csv
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which carries the database reader. A file
    # that is no database aborts OpenROAD itself, so its exit code is read here.
    import subprocess
    try:
        code = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])
    except OSError as error:
        print(f"spares: FAIL (cannot run openroad: {error})")
        sys.exit(1)
    if code not in (0, 1):
        print(f"spares: FAIL (openroad ended with code {code})")
        code = 1
    sys.exit(code)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_KIND = "tielo"
TIE_FANOUT = 26
CLUSTER_WIDTH = 3.78
ROW_SPAN = 8
# Half the placement's 60 um wire split, so a change's wire to and from a spare stays within one split length
REACH = 30.0
# The placement's wire split length, so the wire from a tapped register to any spare of the change needs no buffer
CAPACITY_UM = 60.0
CLOCKS = ("core_clk", "reg_clk")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")
FLIP_FLOP = re.compile(r"^(SDF|DFF|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
FLAVOR = re.compile(r"_asap7_75t_[a-z]+$")
SHOWN = 8

failures = []


def fail(message):
    print(f"spares: FAIL ({message})")
    sys.exit(1)


def report(item, problems):
    for problem in problems[:SHOWN]:
        print(f"    {problem}")
    if len(problems) > SHOWN:
        print(f"    and {len(problems) - SHOWN} more")
    if problems:
        failures.append(f"{item}: {len(problems)}")
        print(f"spares: {item} FAIL, {len(problems)} problem{'s' if len(problems) != 1 else ''}")
    else:
        print(f"spares: {item} ok")


def read_table(path, columns, optional=()):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        lines = [line for line in stream if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    fields = reader.fieldnames or []
    if fields[:len(columns)] != columns or not set(fields[len(columns):]) <= set(optional) \
            or len(set(fields)) != len(fields):
        fail(f"{path} has columns {fields}, not {columns}" + (f" and any of {list(optional)}" if optional else ""))
    rows = list(reader)
    if not rows:
        fail(f"{path} lists nothing")
    for number, row in enumerate(rows, start=1):
        if None in row or None in row.values():
            fail(f"{path} data row {number} does not have {len(columns)} fields")
    return rows


def read_plan(kinds_path, clusters_path):
    kinds = []
    needs = {}
    rows = read_table(kinds_path, ["master", "per_cluster"], optional=["change"])
    for row in rows:
        try:
            count = int(row["per_cluster"])
        except ValueError:
            fail(f"{kinds_path}: per_cluster of {row['master']} is '{row['per_cluster']}', not a whole number")
        if count < 1:
            fail(f"{kinds_path}: {row['master']} has {count} cells per cluster")
        kinds.append((row["master"], count))
        if "change" in row:
            try:
                needs[row["master"]] = int(row["change"])
            except ValueError:
                fail(f"{kinds_path}: change of {row['master']} is '{row['change']}', not a whole number")
            if needs[row["master"]] < 0:
                fail(f"{kinds_path}: change of {row['master']} is negative")
    if len({master for master, _ in kinds}) != len(kinds):
        fail(f"{kinds_path} lists a master twice")

    clusters = []
    for row in read_table(clusters_path, ["cluster", "x_um", "y_um"]):
        try:
            clusters.append((row["cluster"], float(row["x_um"]), float(row["y_um"])))
        except ValueError:
            fail(f"{clusters_path}: centre of {row['cluster']} is not a number")
    if len({name for name, _, _ in clusters}) != len(clusters):
        fail(f"{clusters_path} lists a cluster twice")
    return kinds, (needs if "change" in rows[0] else None), clusters


def read_used(path):
    if not os.path.isfile(path):
        fail(f"used list {path} does not exist")
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) > 1:
                fail(f"{path} line {number} holds more than one name: {line.strip()}")
            if fields[0] in names:
                fail(f"{path} line {number} names {fields[0]} again")
            names.append(fields[0])
    return names


def signal_inputs(master):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() in ("SIGNAL", "CLOCK") and mterm.getIoType() == "INPUT"]


def is_signal_output(iterm):
    mterm = iterm.getMTerm()
    return mterm.getSigType() in ("SIGNAL", "CLOCK") and mterm.getIoType() in ("OUTPUT", "INOUT")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def clock_source(net, sources, depth=0):
    # Trace back through buffers and inverters to a port or a clock gate
    name = net.getName()
    if name in sources:
        return sources[name]
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    drivers = [iterm for iterm in net.getITerms() if is_signal_output(iterm)]
    if len(ports) == 1 and not drivers:
        result = ("port", ports[0])
    elif len(drivers) != 1 or ports:
        result = ("unknown", f"{name} has {len(drivers)} drivers and {len(ports)} input ports")
    else:
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        inputs = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK")
                  and iterm.getMTerm().getIoType() == "INPUT"]
        if CLOCK_GATE.match(master):
            result = ("gated", inst.getName())
        elif not CLOCK_REPEATER.match(master) or len(inputs) != 1 or inputs[0].getNet() is None or depth > 64:
            result = ("unknown", f"{name} is driven by {inst.getName()} ({master})")
        else:
            result = clock_source(inputs[0].getNet(), sources, depth + 1)
    sources[name] = result
    return result


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        fail(f"{message}; usage: check_spares.py DATABASE.odb [--used FILE] [--kinds CSV] [--clusters CSV]")


def main():
    parser = Arguments(add_help=False)
    parser.add_argument("database")
    parser.add_argument("--used")
    parser.add_argument("--kinds", default=os.path.join(ROOT, "flow", "spare_kinds.csv"))
    parser.add_argument("--clusters", default=os.path.join(ROOT, "flow", "spare_clusters.csv"))
    options = parser.parse_args()
    path = options.database

    # Read the plan and the used list
    kinds, needs, clusters = read_plan(options.kinds, options.clusters)
    used_names = read_used(options.used) if options.used else []
    print(f"spares: plan of {len(clusters)} clusters and {len(kinds)} kinds")

    # Read the database
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    print(f"spares: reading {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = list(block.getRows())
    if not rows:
        fail(f"{path} has no rows")
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()

    # Derive each cluster's content as the flow places it
    content = []
    tied_inputs = 0
    for master_name, count in kinds:
        master = db.findMaster(master_name)
        if master is None:
            fail(f"planned master {master_name} is not in the database's libraries")
        inputs = signal_inputs(master)
        if not inputs:
            fail(f"planned master {master_name} has no signal input to tie")
        tied_inputs += count * len(inputs)
        content.append((FLAVOR.sub("", master_name.lower()), master_name, count))
    if len({kind for kind, _, _ in content} | {TIE_KIND}) != len(content) + 1:
        fail(f"{options.kinds} gives two kinds the same name")
    if db.findMaster(TIE_MASTER) is None:
        fail(f"tie master {TIE_MASTER} is not in the database's libraries")
    ties = math.ceil(tied_inputs / TIE_FANOUT)
    content.insert(0, (TIE_KIND, TIE_MASTER, ties))
    per_cluster = sum(count for _, _, count in content)
    print(f"spares: {per_cluster} cells per cluster, {ties} of them tie cells for {tied_inputs} inputs")

    planned = {}
    for cluster, _, _ in clusters:
        for kind, master_name, count in content:
            for index in range(count):
                planned[f"{cluster}_{kind}_{index}"] = (cluster, kind, master_name)
    prefixes = tuple(f"{cluster}_" for cluster, _, _ in clusters) + ("spare_",)
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith(prefixes)}
    if not found:
        fail(f"{path} holds no spare cells")
    print(f"spares: {len(found)} cells carry a spare name, {len(planned)} planned")

    # Inventory
    problems = []
    spares = {}
    present = {}
    moved_master = {}
    for name, (cluster, kind, master_name) in planned.items():
        inst = found.get(name)
        if inst is None:
            continue
        spares[name] = (cluster, kind, inst)
        master = inst.getMaster().getName()
        if master == master_name:
            present[(cluster, kind)] = present.get((cluster, kind), 0) + 1
        else:
            moved_master[kind] = moved_master.get(kind, 0) + 1
            problems.append(f"{name} is a {master}, planned {master_name}")
    for name in sorted(set(found) - set(planned)):
        problems.append(f"{name} ({found[name].getMaster().getName()}) matches no planned spare")
    for cluster, _, _ in clusters:
        cells = sum(1 for name in spares if spares[name][0] == cluster)
        if cells == 0:
            problems.append(f"cluster {cluster} has no cells")
            continue
        for kind, master_name, count in content:
            have = present.get((cluster, kind), 0)
            if have != count:
                problems.append(f"{cluster} has {have} {kind} on {master_name}, planned {count}")
    print(f"  {'kind':<10} {'master':<22} {'per cluster':>11} {'planned':>8} {'found':>6} {'swapped':>8}")
    for kind, master_name, count in content:
        have = sum(present.get((cluster, kind), 0) for cluster, _, _ in clusters)
        print(f"  {kind:<10} {master_name:<22} {count:>11} {count * len(clusters):>8} {have:>6} {moved_master.get(kind, 0):>8}")
    report("inventory", problems)

    # Spares that a change has connected
    used = set()
    if options.used:
        problems = []
        for name in used_names:
            if name not in planned:
                problems.append(f"{name} is not a spare of the plan")
            elif planned[name][1] == TIE_KIND:
                problems.append(f"{name} is a tie cell, not a spare gate or flip-flop")
            elif name not in spares:
                problems.append(f"{name} is not in {path}")
            else:
                used.add(name)
        still_open = 0
        for name in used:
            cluster, _, inst = spares[name]
            nets = [(iterm.getNet(), is_signal_output(iterm)) for iterm in inst.getITerms()
                    if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK")]
            if all((net is None or len(net.getITerms()) == 1) if output
                   else (net is not None and net.getName().startswith(f"{cluster}_tie_")) for net, output in nets):
                still_open += 1
        print(f"spares: {options.used} exempts {len(used)} spares from the tied and unloaded items"
              + (f" ({still_open} of them still tied and unloaded)" if still_open else ""))
        report("used list", problems)

    # Tie nets
    problems = []
    tie_nets = {}
    for name, (cluster, kind, inst) in spares.items():
        if kind == TIE_KIND:
            for iterm in inst.getITerms():
                if is_signal_output(iterm) and iterm.getNet() is not None:
                    tie_nets[iterm.getNet().getName()] = (cluster, iterm.getNet())
            continue
        allowed = {f"{cluster}_tie_{index}" for index in range(ties)}
        for iterm in inst.getITerms():
            if name in used:
                break
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("SIGNAL", "CLOCK") or mterm.getIoType() != "INPUT":
                continue
            net = iterm.getNet()
            if net is None:
                problems.append(f"{name}/{mterm.getName()} is not connected")
            elif net.getName() not in allowed:
                problems.append(f"{name}/{mterm.getName()} is on {net.getName()}, not a tie net of {cluster}")
            else:
                tie_nets[net.getName()] = (cluster, net)
    for cluster, _, _ in clusters:
        for index in range(ties):
            net = block.findNet(f"{cluster}_tie_{index}")
            if net is not None:
                tie_nets[net.getName()] = (cluster, net)
    for net_name, (cluster, net) in sorted(tie_nets.items()):
        if net.getBTerms():
            problems.append(f"{net_name} reaches pin {net.getBTerms()[0].getName()}")
        drivers = []
        loads = []
        for iterm in net.getITerms():
            (drivers if is_signal_output(iterm) else loads).append(iterm)
        driver_names = [iterm.getInst().getName() for iterm in drivers]
        if len(drivers) != 1 or spares.get(driver_names[0], (None, None))[:2] != (cluster, TIE_KIND):
            problems.append(f"{net_name} is driven by {', '.join(driver_names) or 'nothing'}, not one tie cell of {cluster}")
        if len(loads) > TIE_FANOUT:
            problems.append(f"{net_name} has {len(loads)} loads, more than {TIE_FANOUT}")
        for iterm in loads:
            load = iterm.getInst().getName()
            owner = spares.get(load)
            if owner is None:
                problems.append(f"{net_name} has load {load}/{iterm.getMTerm().getName()}, which is not a spare")
            elif owner[0] != cluster and load not in used:
                problems.append(f"{net_name} has load {load}/{iterm.getMTerm().getName()} of cluster {owner[0]}")
    # Tie loads per cluster, fewer only where a change took spares
    for cluster, _, _ in clusters:
        loads = sum(len([iterm for iterm in net.getITerms() if not is_signal_output(iterm)])
                    for net_name, (owner, net) in tie_nets.items() if owner == cluster)
        takers = sorted(name for name in used if spares[name][0] == cluster)
        if loads > tied_inputs or (loads < tied_inputs and not takers):
            problems.append(f"tie nets of {cluster} have {loads} loads, planned {tied_inputs}")
        elif takers:
            print(f"    tie nets of {cluster} have {loads} of {tied_inputs} loads, used: {', '.join(takers)}")
    print(f"spares: {len(tie_nets)} tie nets read")
    report("tied", problems)

    # Unloaded outputs
    problems = []
    outputs = 0
    for name, (cluster, kind, inst) in spares.items():
        if kind == TIE_KIND or name in used:
            continue
        for iterm in inst.getITerms():
            if not is_signal_output(iterm):
                continue
            outputs += 1
            net = iterm.getNet()
            if net is None:
                continue
            others = [other for other in net.getITerms()
                      if not (other.getInst().getName() == name and other.getMTerm().getName() == iterm.getMTerm().getName())]
            if others or net.getBTerms():
                reached = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in others[:3]]
                reached += [f"pin {bterm.getName()}" for bterm in net.getBTerms()[:3]]
                problems.append(f"{name}/{iterm.getMTerm().getName()} drives {net.getName()} with "
                                f"{len(others)} other pins and {len(net.getBTerms())} ports ({', '.join(reached)})")
    print(f"spares: {outputs} spare outputs read")
    report("unloaded", problems)

    # Placement in the cluster windows
    problems = []
    row_origins = {}
    for row in rows:
        x, y = row.getOrigin()
        row_origins.setdefault(y, []).append((x, x + row.getSiteCount() * site_width, row.getOrient()))
    row_ys = sorted(row_origins)
    half_width = round(CLUSTER_WIDTH * dbu) / 2
    windows = {}
    for cluster, x_um, y_um in clusters:
        centre_x = round(x_um * dbu)
        centre_y = round(y_um * dbu)
        centre_row = min(row_ys, key=lambda y: (abs(y + row_height / 2 - centre_y), y))
        windows[cluster] = (centre_x, centre_y, centre_row)
    farthest_row = 0
    farthest_x = 0.0
    for name, (cluster, kind, inst) in sorted(spares.items()):
        status = inst.getPlacementStatus()
        if status not in ("FIRM", "LOCKED"):
            problems.append(f"{name} has status {status}, not FIRM")
        if not inst.isDoNotTouch():
            problems.append(f"{name} is not dont_touch")
        if not inst.isPlaced():
            continue
        centre_x, centre_y, centre_row = windows[cluster]
        box = inst.getBBox()
        left = centre_x - half_width - site_width
        right = centre_x + half_width + site_width
        outside_x = max(0, left - box.xMin(), box.xMax() - right) / dbu
        offset = (box.yMin() - centre_row) / row_height
        outside_rows = max(0.0, abs(offset) - ROW_SPAN)
        farthest_row = max(farthest_row, abs(offset))
        farthest_x = max(farthest_x, abs(centre(inst)[0] - centre_x) / dbu)
        if outside_x > 0 or outside_rows > 0:
            x, y = centre(inst)
            distance = (abs(x - centre_x) + abs(y - centre_y)) / dbu
            problems.append(f"{name} lies {outside_x:.3f} um beyond its window in x and {outside_rows:.1f} rows beyond "
                            f"it in y, {distance:.2f} um from the centre of {cluster}")
        on_row = [(start, orient) for start, end, orient in row_origins.get(box.yMin(), [])
                  if start <= box.xMin() and box.xMax() <= end]
        if not on_row:
            problems.append(f"{name} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) is on no row")
        else:
            start, orient = on_row[0]
            if (box.xMin() - start) % site_width:
                problems.append(f"{name} at x = {box.xMin() / dbu:.3f} um is off the site grid")
            if inst.getOrient() != orient:
                problems.append(f"{name} is placed {inst.getOrient()} on a {orient} row")
    print(f"spares: farthest spare {farthest_row:g} rows from its centre row (at most {ROW_SPAN}), "
          f"farthest centre {farthest_x:.3f} um from its cluster's x (window {CLUSTER_WIDTH / 2:.2f} um each side)")
    report("placed", problems)

    # Reach from every flip-flop, latch and clock gate
    problems = []
    by_kind = {kind: [] for kind, _, _ in content if kind != TIE_KIND}
    for name, (cluster, kind, inst) in spares.items():
        if kind in by_kind and inst.isPlaced():
            by_kind[kind].append((name, centre(inst)))
    sequentials = []
    families = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getName() in found:
            continue
        if SEQUENTIAL.match(master.getName()) or master.isSequential():
            if not inst.isPlaced():
                problems.append(f"{inst.getName()} ({master.getName()}) is not placed")
                continue
            sequentials.append((inst.getName(), master.getName(), centre(inst)))
            family = re.sub(r"x\d.*$", "", master.getName())
            families[family] = families.get(family, 0) + 1
    if not sequentials:
        fail(f"{path} holds no flip-flop or latch outside the spares")
    print(f"spares: reach from {len(sequentials)} sequential cells ("
          + ", ".join(f"{family} {count}" for family, count in sorted(families.items())) + ")")
    print(f"  {'kind':<10} {'farthest (um)':>13}  sequential cell, nearest spare")
    worst_reach = (0.0, None)
    for kind, places in by_kind.items():
        if not places:
            problems.append(f"no placed {kind} spare")
            continue
        farthest = (-1.0, None, None)
        for name, master_name, (x, y) in sequentials:
            distance, nearest = min((abs(x - px) + abs(y - py), spare) for spare, (px, py) in places)
            if distance > farthest[0]:
                farthest = (distance, f"{name} ({master_name})", nearest)
        distance = farthest[0] / dbu
        print(f"  {kind:<10} {distance:>13.2f}  {farthest[1]}, {farthest[2]}")
        if distance > REACH:
            problems.append(f"{kind}: {farthest[1]} is {distance:.2f} um from the nearest, {farthest[2]}")
        if distance > worst_reach[0]:
            worst_reach = (distance, kind)
    report("reach", problems)

    # Capacity for a change within the split length of every flip-flop
    problems = []
    flip_flops = [(name, master_name, place) for name, master_name, place in sequentials if FLIP_FLOP.match(master_name)]
    gate_kinds = [(kind, master_name) for kind, master_name, _ in content if kind != TIE_KIND]
    if needs is None:
        problems.append(f"{options.kinds} has no change column, so the capacity cannot be checked")
    elif not flip_flops:
        problems.append(f"{path} holds no flip-flop outside the spares")
    else:
        stock = {}
        for name, (cluster, kind, inst) in spares.items():
            if name not in used and inst.getMaster().getName() == planned[name][2]:
                stock[(cluster, kind)] = stock.get((cluster, kind), 0) + 1
        centres = [(cluster, x_um * dbu, y_um * dbu) for cluster, x_um, y_um in clusters]
        need = {kind: needs[master_name] for kind, master_name in gate_kinds}
        print(f"spares: capacity within {CAPACITY_UM} um of {len(flip_flops)} flip-flops for a change of "
              f"{sum(need.values())} cells, {len(used)} used spares not counted")
        least = {kind: None for kind, _ in gate_kinds}
        short = {kind: 0 for kind, _ in gate_kinds}
        fourth = (-1.0, None, None)
        for name, master_name, (x, y) in flip_flops:
            distances = sorted((abs(x - cx) + abs(y - cy), cluster) for cluster, cx, cy in centres)
            if len(distances) >= 4 and distances[3][0] > fourth[0]:
                fourth = (distances[3][0], name, distances[3][1])
            near = [cluster for distance, cluster in distances if distance <= CAPACITY_UM * dbu]
            lacking = []
            worst = 0
            for kind, _ in gate_kinds:
                have = sum(stock.get((cluster, kind), 0) for cluster in near)
                margin = have - need[kind]
                if least[kind] is None or margin < least[kind][0]:
                    least[kind] = (margin, have, name, len(near))
                if margin < 0:
                    short[kind] += 1
                    worst = min(worst, margin)
                    lacking.append(f"{kind} stock {have}, need {need[kind]}")
            if lacking:
                problems.append((worst, name, f"{name} ({len(near)} clusters within {CAPACITY_UM} um): {'; '.join(lacking)}"))
        print(f"  {'kind':<10} {'need':>5} {'least stock':>11} {'margin':>7} {'short':>6}  flip-flop of the least stock (clusters within reach)")
        for kind, _ in gate_kinds:
            margin, have, name, count = least[kind]
            print(f"  {kind:<10} {need[kind]:>5} {have:>11} {margin:>7} {short[kind]:>6}  {name} ({count})")
        if fourth[1] is not None:
            print(f"spares: farthest fourth nearest cluster centre {fourth[0] / dbu:.2f} um ({fourth[2]} from {fourth[1]})")
        problems = [line for _, _, line in sorted(problems)]
        if problems:
            print(f"spares: {len(problems)} of {len(flip_flops)} flip-flops lack a kind of the change within {CAPACITY_UM} um")
    report("capacity", problems)

    # Ungated clock leaves near the spare flip-flops
    problems = []
    sources = {}
    ungated = {clock: [] for clock in CLOCKS}
    endings = {}
    for clock in CLOCKS:
        if block.findBTerm(clock) is None:
            problems.append(f"{path} has no clock port {clock}")
    for name, master_name, place in flip_flops:
        clock_pin = next((iterm for iterm in block.findInst(name).getITerms()
                          if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getMTerm().getIoType() == "INPUT"), None)
        if clock_pin is None or clock_pin.getNet() is None:
            problems.append(f"{name} has no clock net")
            continue
        ending, detail = clock_source(clock_pin.getNet(), sources)
        endings[ending] = endings.get(ending, 0) + 1
        if ending == "port" and detail in ungated:
            ungated[detail].append((name, place))
        elif ending == "unknown":
            problems.append(f"clock of {name} not traced: {detail}")
        elif ending == "port":
            problems.append(f"{name} is clocked from port {detail}")
    spare_flops = sorted((name, centre(inst), name in used) for name, (cluster, kind, inst) in spares.items()
                         if FLIP_FLOP.match(inst.getMaster().getName()) and inst.isPlaced())
    print(f"spares: clocks of {len(flip_flops)} flip-flops traced: "
          + ", ".join(f"{ending} {count}" for ending, count in sorted(endings.items())) + "; on ungated leaves "
          + ", ".join(f"{clock} {len(places)}" for clock, places in ungated.items()))
    if not spare_flops:
        problems.append("no placed spare flip-flop")
    for clock, places in ungated.items():
        if not places:
            problems.append(f"no flip-flop on an ungated leaf of {clock}")
    if not problems:
        print(f"  {'spare flip-flop':<22} " + " ".join(f"{clock + ' (um)':>14}" for clock in CLOCKS) + "  nearest flip-flops")
        farthest = {clock: (-1.0, None) for clock in CLOCKS}
        beyond = {clock: [] for clock in CLOCKS}
        for spare, (x, y), taken in spare_flops:
            distances = []
            nearest = []
            for clock in CLOCKS:
                distance, name = min((abs(x - fx) + abs(y - fy), name) for name, (fx, fy) in ungated[clock])
                distance /= dbu
                distances.append(distance)
                nearest.append(name)
                if distance > farthest[clock][0]:
                    farthest[clock] = (distance, spare)
                if distance > REACH:
                    beyond[clock].append(spare)
            print(f"  {spare + (' (used)' if taken else ''):<22} " + " ".join(f"{distance:>14.2f}" for distance in distances)
                  + "  " + ", ".join(nearest))
        for clock in CLOCKS:
            print(f"spares: farthest ungated {clock} flip-flop {farthest[clock][0]:.2f} um from {farthest[clock][1]}; "
                  f"{len(beyond[clock])} spare flip-flops beyond {REACH} um" + (f": {', '.join(beyond[clock])}" if beyond[clock] else ""))
    report("clock leaves", problems)

    # Share of the placed standard cells
    cells = 0
    area = 0
    spare_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL) or not inst.isPlaced():
            continue
        cells += 1
        area += master.getWidth() * master.getHeight()
        if inst.getName() in found:
            spare_area += master.getWidth() * master.getHeight()
    print(f"spares: {len(found):,} of {cells:,} placed standard cells ({len(found) / cells:.2%}), "
          f"{spare_area / dbu ** 2:,.1f} of {area / dbu ** 2:,.1f} um2 of cell area ({spare_area / area:.2%})")

    if failures:
        fail("; ".join(failures))
    margin, kind = min((least[kind][0], kind) for kind, _ in gate_kinds)
    print(f"spares: PASS ({len(spares):,} cells in {len(clusters)} clusters as planned, {len(used)} of them used, "
          f"the rest tied and unloaded, all fixed; farthest sequential cell {worst_reach[0]:.2f} um from a "
          f"{worst_reach[1]} spare, reach {REACH} um; least margin of the change within {CAPACITY_UM} um "
          f"{margin} {kind})")


if __name__ == "__main__":
    main()
