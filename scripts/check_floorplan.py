#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which carries the database reader
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TARGET_UTILIZATION = 46.0
MIN_ROWS = 312
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
ASPECT_RATIO = 4.0
MACRO_AREA = 6471.0
CHANNEL = 10.0
HALO = 1.0
TOP_LAYER = "M7"
CHAINS = 8
RESET_PIPE_FIRST_STAGES = ("core_reset_pipe[0]", "reg_reset_pipe[0]")
EDGE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}}

# Outline frozen at RTL freeze, and the starting utilization that release
# 1.3's netlist gives in it. The clock gating took the history line's hold
# multiplexers out, so the frozen core starts below the 46% target.
FROZEN_ROWS = 315
FROZEN_SITES = 6300
FROZEN_UTILIZATION = 44.7

failures = []


def check(ok, message):
    print(f"  {'ok  ' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


def listed(names):
    return f" ({', '.join(sorted(names)[:5])})" if names else ""


def read_block(path):
    if not os.path.isfile(path):
        print(f"floorplan: FAIL, {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        print(f"floorplan: FAIL, {path} holds no design")
        sys.exit(1)
    return db.getChip().getBlock()


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    order = {}
    key = None
    with open(path) as source:
        for line in source:
            start = re.match(r"^set pin_order\((\w+)\) \{(.*)$", line)
            if start:
                key = start.group(1)
                body = start.group(2)
                order[key] = re.findall(r"\{(\S+) (M\d)\}", body)
                if body.rstrip().endswith("}}"):
                    key = None
                continue
            if key is None:
                continue
            if line.strip() == "}":
                key = None
                continue
            order[key].extend(re.findall(r"\{(\S+) (M\d)\}", line))
    return order


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def cell_area(block, masters):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not masters(master.getName()):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def is_physical(name):
    return re.match(r"^(TAPCELL|FILLER|DECAP)", name) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, seen=None):
    """Loads of a net, looking through buffers and inverters that the flow inserted."""
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if re.match(r"^(BUF|INV|HB)", name):
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
            if output and output[0].getNet() is not None:
                loads.extend(through_buffers(output[0].getNet()))
        else:
            loads.append(iterm)
    for bterm in net.getBTerms():
        loads.append(bterm)
    return loads


def cone_flops(net, depth):
    """Flip-flops in the fan-in cone of a net, a few gates deep."""
    found = []
    if net is None or depth == 0:
        return found
    driver = driver_of(net)
    if driver is None:
        return found
    inst = driver.getInst()
    if inst.getMaster().isBlock():
        return found
    if inst.findITerm("CLK") is not None:
        return [inst]
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            found.extend(cone_flops(iterm.getNet(), depth - 1))
    return found


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        following = None
        for pin in ("A", "CLK"):
            input_pin = inst.findITerm(pin)
            if input_pin is not None:
                following = input_pin.getNet()
                break
        net = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed .odb")
    parser.add_argument("--floorplan", help="floorplan .odb for the starting utilization (default: 2_floorplan.odb beside the database)")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--pin-order", default=os.path.join(ROOT, "flow", "pin_order.tcl"))
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized yet, so cells in the keep-outs are not judged")
    args = parser.parse_args()
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.database), "2_floorplan.odb")

    print(f"floorplan: reading {args.database}, {floorplan_path}, {args.config} and {args.pin_order}")
    block = read_block(args.database)
    start = read_block(floorplan_path)
    settings = read_settings(args.config)
    pin_order = read_pin_order(args.pin_order)

    core = block.getCoreArea()
    die = block.getDieArea()
    x0, y0 = microns(block, core.xMin()), microns(block, core.yMin())
    x1, y1 = microns(block, core.xMax()), microns(block, core.yMax())
    width, height = x1 - x0, y1 - y0

    # Outline
    print("outline")
    start_cells = cell_area(start, lambda name: not is_physical(name))
    start_macros = sum(microns(start, i.getMaster().getWidth()) * microns(start, i.getMaster().getHeight())
                       for i in start.getInsts() if i.getMaster().isBlock())
    area_rows = math.ceil(math.sqrt((start_cells + start_macros) / (TARGET_UTILIZATION / 100.0) / ASPECT_RATIO) / ROW_HEIGHT)
    rows = round(height / ROW_HEIGHT)
    check(abs(start_macros - MACRO_AREA) < 1.0, f"macro area {start_macros:.1f} um2, planned {MACRO_AREA:.0f}")
    check(rows >= MIN_ROWS, f"core height {height:.2f} um is {rows} rows, at least {MIN_ROWS}")
    check(rows == FROZEN_ROWS and abs(width - FROZEN_SITES * SITE_WIDTH) < 0.001,
          f"core {rows} rows and {width / SITE_WIDTH:.0f} sites, frozen at {FROZEN_ROWS} and {FROZEN_SITES} "
          f"(area rule now {max(MIN_ROWS, area_rows)} rows at {TARGET_UTILIZATION:.0f}%)")
    check(abs(width - ASPECT_RATIO * height) <= SITE_WIDTH, f"core {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
    check(die.xMin() <= core.xMin() and die.yMin() <= core.yMin() and die.xMax() >= core.xMax() and die.yMax() >= core.yMax(),
          "core lies inside the die")

    # Starting utilization
    utilization = 100.0 * (start_cells + start_macros) / (width * height)
    check(abs(utilization - FROZEN_UTILIZATION) <= 1.0,
          f"starting utilization {utilization:.1f}%, recorded {FROZEN_UTILIZATION:.1f}% in the frozen outline "
          f"(target {TARGET_UTILIZATION:.0f}%)")

    # Macros
    print("macros")
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.setdefault(inst.getMaster().getName(), []).append(inst)
    counts_ok = True
    for name, count in (("fakeram_256x128", 3), ("fakeram_256x64", 1), ("fakeram7_64x256", 1)):
        found = len(macros.get(name, []))
        check(found == count, f"{count} x {name}, found {found}")
        counts_ok = counts_ok and found == count
    if not counts_ok:
        return finish()

    def box(inst):
        bbox = inst.getBBox()
        return (microns(block, bbox.xMin()), microns(block, bbox.yMin()), microns(block, bbox.xMax()), microns(block, bbox.yMax()))

    for insts in macros.values():
        for inst in insts:
            check(inst.getOrient() == "R0", f"{inst.getName()} orientation {inst.getOrient()}, drawn R0 with pins facing west")
            check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")
            bx0, by0, bx1, by1 = box(inst)
            check(bx0 >= x0 and by0 >= y0 and bx1 <= x1 and by1 <= y1, f"{inst.getName()} lies inside the core")

    pillars = sorted(macros["fakeram_256x128"], key=lambda inst: box(inst)[0])
    for inst in pillars:
        check(abs(box(inst)[1] - y0) < 0.001, f"{inst.getName()} flush with the south core edge")
    check(abs(box(pillars[-1])[2] - x1) < 0.001, f"{pillars[-1].getName()} flush with the east core edge")
    for west, east in zip(pillars, pillars[1:]):
        gap = box(east)[0] - box(west)[2]
        check(gap >= CHANNEL - 0.001, f"channel of {gap:.2f} um west of {east.getName()}, at least {CHANNEL:.0f}")
    capture_west = box(pillars[0])[0]

    ring = macros["fakeram_256x64"][0]
    coef = macros["fakeram7_64x256"][0]
    check(y1 - box(ring)[3] < 0.048, f"{ring.getName()} against the north core edge ({y1 - box(ring)[3]:.3f} um)")
    check(abs(box(coef)[1] - y0) < 0.001, f"{coef.getName()} flush with the south core edge")
    middle = (x0 + 20.0 + capture_west - 20.0) / 2.0
    for inst in (ring, coef):
        bx0, _, bx1, _ = box(inst)
        check(x0 + 20.0 <= bx0 and bx1 <= capture_west - 20.0 and abs((bx0 + bx1) / 2.0 - middle) < 40.0,
              f"{inst.getName()} in the centre zone, {(bx0 + bx1) / 2.0:.1f} um against a middle of {middle:.1f}")
    overlap_gap = max(box(coef)[0] - box(ring)[2], box(ring)[0] - box(coef)[2])
    check(overlap_gap >= CHANNEL - 0.001, f"ring and coefficient macros {overlap_gap:.2f} um apart along the block, so the centre stays open")

    # Keep-outs
    print("keep-outs")
    blockages = [(microns(block, b.getBBox().xMin()), microns(block, b.getBBox().yMin()),
                  microns(block, b.getBBox().xMax()), microns(block, b.getBBox().yMax()))
                 for b in block.getBlockages() if not b.isSoft()]
    for insts in macros.values():
        for inst in insts:
            bx0, by0, bx1, by1 = box(inst)
            want = (max(x0, bx0 - HALO), max(y0, by0 - HALO), min(x1, bx1 + HALO), min(y1, by1 + HALO))
            covered = any(b[0] <= want[0] + 0.001 and b[1] <= want[1] + 0.001 and b[2] >= want[2] - 0.001 and b[3] >= want[3] - 0.001
                          for b in blockages)
            check(covered, f"{inst.getName()} has a placement blockage {HALO:.0f} um around it")
    for inst in pillars:
        strip = (box(inst)[0], box(inst)[3], box(inst)[2], y1)
        check(any(b[0] <= strip[0] + 0.001 and b[1] <= strip[1] + 0.001 and b[2] >= strip[2] - 0.001 and b[3] >= strip[3] - 0.001
                  for b in blockages), f"strip above {inst.getName()} is blocked up to the core edge")
    # Judge cells in the keep-outs only once they are legalized
    if args.global_placement:
        print("  note cells are not legalized after global placement, so the keep-outs are judged by their blockages alone")
    else:
        intruders = []
        keep_outs = [(box(i)[0] - HALO, box(i)[1] - HALO, box(i)[2] + HALO, box(i)[3] + HALO) for insts in macros.values() for i in insts]
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or is_physical(master.getName()):
                continue
            cx0, cy0, cx1, cy1 = box(inst)
            for k in keep_outs:
                if cx0 < k[2] - 0.001 and cx1 > k[0] + 0.001 and cy0 < k[3] - 0.001 and cy1 > k[1] + 0.001:
                    intruders.append(inst.getName())
                    break
        check(not intruders, f"no cell within {HALO:.0f} um of a macro ({len(intruders)} found{', such as ' + intruders[0] if intruders else ''})")

    # Pins
    print("pins")
    dx0, dy0, dx1, dy1 = (microns(block, v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(bbox.getTechLayer().getName(), microns(block, bbox.xMin()), microns(block, bbox.yMin()),
                   microns(block, bbox.xMax()), microns(block, bbox.yMax()))
                  for bpin in bterm.getBPins() for bbox in bpin.getBoxes()]
        if not shapes:
            check(False, f"pin {bterm.getName()} is placed")
            continue
        layer, px0, py0, px1, py1 = shapes[0]
        if abs(py1 - dy1) < 0.001:
            edge = "north"
        elif abs(py0 - dy0) < 0.001:
            edge = "south"
        elif abs(px0 - dx0) < 0.001:
            edge = "west"
        elif abs(px1 - dx1) < 0.001:
            edge = "east"
        else:
            edge = "inside"
        pins[bterm.getName()] = (edge, layer, (px0 + px1) / 2.0, (py0 + py1) / 2.0)
    east = [name for name, (edge, *_) in pins.items() if edge in ("east", "inside")]
    check(not east, f"no pin on the east edge or inside the die{listed(east)}")
    for edge in ("north", "south", "west"):
        wrong = [name for name, (side, layer, *_) in pins.items() if side == edge and layer not in EDGE_LAYERS[edge]]
        check(not wrong, f"{edge} pins on {' and '.join(sorted(EDGE_LAYERS[edge]))}{listed(wrong)}")
    expected = {"north": pin_order.get("north", []), "south": pin_order.get("south", []),
                "west": pin_order.get("west_low", []) + pin_order.get("clock", []) + pin_order.get("west_high", [])}
    ordered = sum(len(v) for v in expected.values())
    check(ordered == len(pins) and ordered > 0, f"pin order lists {ordered} pins, the design has {len(pins)}")
    for edge, entries in expected.items():
        misplaced = [name for name, layer in entries if pins.get(name, (None, None))[:2] != (edge, layer)]
        check(not misplaced, f"{edge} pins on their edge and layer from the pin order{listed(misplaced)}")
        coordinate = 2 if edge in ("north", "south") else 3
        positions = [pins[name][coordinate] for name, _ in entries if name in pins]
        if edge == "west":
            positions = sorted(positions)
            by_position = [name for name, _ in sorted(((n, l) for n, l in entries if n in pins), key=lambda e: pins[e[0]][3])]
            in_order = by_position == [name for name, _ in entries if name in pins]
        else:
            in_order = all(a < b for a, b in zip(positions, positions[1:]))
        check(in_order, f"{edge} pins in the order of the pin order file")
    rx0, _, rx1, _ = box(ring)
    north_x = [pins[name][2] for name, _ in expected["north"] if name in pins]
    if north_x:
        centre = (min(north_x) + max(north_x)) / 2.0
        check(rx0 <= centre <= rx1, f"carrier pins centred at {centre:.1f} um, over the ring ({rx0:.1f} to {rx1:.1f} um)")
    clock = pins.get("core_clk")
    check(clock is not None and abs(clock[3] - (dy0 + dy1) / 2.0) < 0.5, "core_clk at the middle of the west edge")

    # Routing layers
    print("layers")
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"flow routes signals up to {settings.get('MAX_ROUTING_LAYER')}, limit {TOP_LAYER}")
    top_number = int(TOP_LAYER[1:])
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                layer = wire_box.getTechLayer() if not wire_box.isVia() else None
                if layer is not None and re.match(r"^M(\d+)$", layer.getName()) and int(layer.getName()[1:]) > top_number:
                    high.add(layer.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for bbox in bpin.getBoxes():
                if int(bbox.getTechLayer().getName()[1:]) > top_number:
                    high.add(bbox.getTechLayer().getName())
    check(not high, f"no pin or grid shape above {TOP_LAYER}{listed(high)}")
    supply_pins = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for bbox in bpin.getBoxes():
                        supply_pins.add(bbox.getTechLayer().getName())
    check(supply_pins == {"M7"}, f"supply pins on the M7 straps ({', '.join(sorted(supply_pins)) or 'none'})")

    # Supplies
    print("supplies")
    floating = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts() for iterm in inst.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    check(not floating, f"every supply pin is connected ({len(floating)} are not{', such as ' + floating[0] if floating else ''})")

    # Scan chains
    print("scan")
    check_chains(block)
    return finish()


def tied_clock(inst):
    # An unused spare flip-flop has its clock on a tie cell
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIE")


def check_chains(block):
    all_scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    spares = [inst for inst in all_scan if tied_clock(inst)]
    scan_flops = [inst for inst in all_scan if not tied_clock(inst)]
    other_flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|ASYNC)", inst.getMaster().getName())]
    reset_flops = [inst for inst in other_flops if inst.getMaster().getName().startswith("DFFASRHQN")]
    plain = [inst.getName() for inst in other_flops if inst not in reset_flops]
    check(not plain, f"every flip-flop without an asynchronous reset is a scan cell ({len(plain)} are not{', such as ' + plain[0] if plain else ''})")
    check(len(reset_flops) == 4, f"{len(reset_flops)} reset synchronizer flip-flops stay out of scan, expected 4")

    chained = {}
    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        out_port = block.findBTerm(f"scan_out[{index}]")
        if port is None or out_port is None or port.getNet() is None:
            check(False, f"scan_in[{index}] and scan_out[{index}] exist and are connected")
            continue
        stages = []
        latches = 0
        loads = through_buffers(port.getNet())
        ended = False
        while True:
            scan_loads = [load for load in loads if isinstance(load, odb.dbBTerm) and load.getName() == f"scan_out[{index}]"
                          or isinstance(load, odb.dbITerm) and (load.getMTerm().getName() == "SI"
                                                                or load.getInst().getMaster().getName().startswith("DLL"))]
            if len(scan_loads) != 1:
                break
            load = scan_loads[0]
            if isinstance(load, odb.dbBTerm):
                ended = True
                break
            inst = load.getInst()
            if inst.getName() in chained or len(stages) > len(scan_flops):
                break
            chained[inst.getName()] = index
            if inst.getMaster().getName().startswith("DLL"):
                latches += 1
                output = inst.findITerm("Q")
            else:
                stages.append(inst)
                output = inst.findITerm("QN")
            if output.getNet() is None:
                break
            loads = through_buffers(output.getNet())
        if not ended:
            check(False, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] (stopped after {len(stages)} flip-flops)")
            continue
        lengths.append(len(stages))
        if stages:
            last = stages[-1]
            own = clock_root(last.findITerm("CLK"))
            foreign = [flop for flop in cone_flops(last.findITerm("D").getNet(), 4) if clock_root(flop.findITerm("CLK")) != own]
            # The first stage of a reset pipeline samples the synchronizer's
            # asynchronously falling output, so it counts as a first stage too
            register = re.sub(r"\$_[A-Z0-9_]+_$", "", last.getName().replace("\\", ""))
            first_stage = bool(foreign) or "first_stage" in last.getName() or register in RESET_PIPE_FIRST_STAGES
            check(not first_stage, f"chain {index} does not end on a synchronizer first stage ({last.getName()})")
        domains = [clock_root(inst.findITerm("CLK")) for inst in stages]
        if "reg_clk" in domains:
            leading = domains[:domains.count("reg_clk")]
            check(leading == ["reg_clk"] * len(leading), f"chain {index} leads with its {len(leading)} reg_clk flip-flops")
            check(latches == 1, f"chain {index} has one lockup latch after them ({latches} found)")
        else:
            check(latches == 0, f"chain {index} has no lockup latch ({latches} found)")
    if len(lengths) == CHAINS:
        check(max(lengths) - min(lengths) <= 1, f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    check(not missing, f"all {len(scan_flops)} clocked scan flip-flops are in a chain ({len(missing)} are not{', such as ' + missing[0] if missing else ''})")
    stitched = [inst.getName() for inst in spares if inst.getName() in chained]
    check(not stitched, f"{len(spares)} spare flip-flops with a tied clock stay out of the chains ({len(stitched)} are in one{', such as ' + stitched[0] if stitched else ''})")
    for inst in reset_flops:
        check(inst.getName() not in chained, f"reset synchronizer {inst.getName()} is out of the chains")


def finish():
    if failures:
        print(f"floorplan: FAIL, {len(failures)} of the checks above")
        return 1
    print("floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
