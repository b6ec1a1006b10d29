#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# LEVEL TARGETS
# Port sides, chains and macro orientation that each level's floorplan must
# keep. Utilization and channel bounds come from the command line.
TOP_SOUTH = r"(in|out)_data\[\d+\]|in_valid|in_ready|out_valid|core_clk|core_rst_n"
TOP_WEST = r"reg_\w+(\[\d+\])?|test_mode|scan_en|scan_in\[\d+\]"
LEVELS = {
    "kdm_part": {
        "sides": [("south", r".*")],
        "chain_clocks": ["core_clk"] * 16,
        "pins_east": ["fakeram7_128x64"],
    },
    "kdm_top": {
        "sides": [("south", TOP_SOUTH), ("west", TOP_WEST), ("east", r"scan_out\[\d+\]")],
        "chain_clocks": ["core_clk"] * 16 + ["reg_clk"],
        "partition": "kdm_part",
        "partitions": 8,
    },
}


class Report:
    def __init__(self):
        self.counts = {"PASS": 0, "FAIL": 0, "NOTE": 0}

    def line(self, status, check, detail):
        self.counts[status] += 1
        print(f"{status} {check}: {detail}", flush=True)

    def check(self, ok, check, detail):
        self.line("PASS" if ok else "FAIL", check, detail)


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def is_supply(bterm):
    return bterm.getSigType() in ("POWER", "GROUND")


def bterm_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def edge_of(box, die):
    if box is None:
        return "unplaced"
    if box[1] == die.yMin():
        return "south"
    if box[3] == die.yMax():
        return "north"
    if box[0] == die.xMin():
        return "west"
    if box[2] == die.xMax():
        return "east"
    return "inside"


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def gap(a, b):
    """Width of the widest ring around box b (x0, y0, x1, y1) that box a stays out of."""
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return max(dx, dy)


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# FLOW SETTINGS
def flow_settings(config, names):
    """Values of the config's variables as make sees them, platform defaults left out."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
        printer.write("kdm-print-%:\n\t@echo '$*=$($*)'\n")
    try:
        result = subprocess.run(
            ["make", "-s", "--no-print-directory", "-f", config, "-f", printer.name]
            + [f"kdm-print-{name}" for name in names],
            cwd=ROOT, capture_output=True, text=True, timeout=120)
    finally:
        os.unlink(printer.name)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


# CHECKS
def check_die(report, block, level):
    die = block.getDieArea()
    if level == "kdm_top":
        report.check(die.dx() == 2 * die.dy(), "outline",
                     f"die {um(die.dx(), block):.3f} x {um(die.dy(), block):.3f} um, 2:1 required")
    else:
        report.line("NOTE", "outline", f"die {um(die.dx(), block):.3f} x {um(die.dy(), block):.3f} um")


def check_utilization(report, block, level, args):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = macros = taps = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        # Fill and decap (LEF class CORE SPACER) come after routing and hold no logic.
        if master.getType() == "CORE_SPACER":
            continue
        if master.isBlock():
            macros += area
        else:
            cells += area
            if master.getType() == "CORE_WELLTAP":
                taps += area
    scale = block.getDbUnitsPerMicron() ** 2
    if level == "kdm_part":
        value = 100.0 * (cells + macros) / core_area
        report.check(value <= args.util_max, "utilization",
                     f"{value:.1f}% of the core (cells, taps and macros), target {args.util_target:.0f}%, "
                     f"bound {args.util_max:.0f}%")
        free = core_area - macros
        if free > 0:
            report.line("NOTE", "utilization",
                        f"{100.0 * (cells - taps) / free:.1f}% of the core less macros ({(cells - taps) / scale:.0f} "
                        f"um2 of cells without taps on {free / scale:.0f} um2)")
        return
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    if rows == 0:
        report.line("FAIL", "utilization", "no rows")
        return
    value = 100.0 * cells / rows
    report.check(value <= args.strip_util_max, "utilization",
                 f"strip {value:.1f}% ({cells / scale:.0f} um2 of cells on {rows / scale:.0f} um2 of rows), "
                 f"bound {args.strip_util_max:.0f}%")


def check_pins(report, block, level):
    die = block.getDieArea()
    rules = LEVELS[level]["sides"]
    wrong = []
    unassigned = []
    south = []
    for bterm in block.getBTerms():
        if is_supply(bterm):
            continue
        name = bterm.getName()
        box = bterm_box(bterm)
        side = edge_of(box, die)
        expected = next((edge for edge, pattern in rules if re.fullmatch(pattern, name)), None)
        if expected is None:
            unassigned.append(name)
        elif side != expected:
            wrong.append(f"{name} on {side}, {expected} expected")
        if side == "south":
            south.append(((box[0] + box[2]) // 2, name))
    report.check(not unassigned, "pin sides", "every port has a side" if not unassigned
                 else f"no side for {', '.join(unassigned[:5])}")
    report.check(not wrong, "pin sides", f"{len(wrong)} ports off their side"
                 + (f": {'; '.join(wrong[:5])}" if wrong else ""))
    if level == "kdm_top":
        check_south_order(report, block, sorted(south))


def check_south_order(report, block, south):
    die = block.getDieArea()
    names = [name for _, name in south]
    data = [name for name in names if re.fullmatch(r"(in|out)_data\[\d+\]", name)]
    width = len(data) // 2
    expected = [f"{bus}[{bit}]" for bit in range(width) for bus in ("in_data", "out_data")]
    report.check(data == expected, "pin order",
                 f"in_data and out_data interleaved from bit 0 at the west end ({len(data)} pins)" if data == expected
                 else "south data pins out of the spine's bit order")
    centre = [name for name in names if name in ("in_valid", "in_ready", "out_valid", "core_clk", "core_rst_n")]
    if len(data) == 2 * width and width and len(centre) == 5:
        middle = names.index(f"out_data[{width // 2 - 1}]")
        together = names[middle + 1:middle + 6]
        report.check(sorted(together) == sorted(centre), "pin order",
                     "handshake, clock and reset pins in the middle of the run" if sorted(together) == sorted(centre)
                     else f"middle of the run holds {', '.join(together)}")
    clock_x = dict((name, x) for x, name in south).get("core_clk")
    if clock_x is None:
        report.line("FAIL", "pin order", "core_clk is not on the south edge")
    else:
        offset = um(abs(2 * clock_x - die.xMin() - die.xMax()) / 2, block)
        report.check(offset <= 0.02 * um(die.dx(), block), "pin order",
                     f"core_clk {offset:.2f} um from the south edge's centre")


def pin_side_of_instance(inst):
    """Edge of the placed instance that its signal pins stand on, or None if they are spread."""
    box = box_of(inst.getBBox())
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = box_of(iterm.getBBox())
        distances = {"west": shape[0] - box[0], "east": box[2] - shape[2],
                     "south": shape[1] - box[1], "north": box[3] - shape[3]}
        sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else None


def check_macros(report, block, level, args):
    spec = LEVELS[level]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report.line("FAIL", "macros", "no macro in the design")
        return
    for inst in macros:
        master = inst.getMaster().getName()
        side = pin_side_of_instance(inst)
        if master in spec.get("pins_east", []):
            report.check(side == "east", "macro orientation",
                         f"{inst.getName()} {inst.getOrient()}, pins face {side}, east required")
        elif master == spec.get("partition"):
            report.check(side == "south", "macro orientation",
                         f"{inst.getName()} {inst.getOrient()}, pins face {side}, south required")
        else:
            report.line("NOTE", "macro orientation", f"{inst.getName()} {inst.getOrient()}, pins face {side}")
        check_keepout(report, block, inst, args)


def check_keepout(report, block, inst, args):
    box = box_of(inst.getBBox())
    halo = inst.getHalo()
    covered = any(not blockage.isSoft() and covers(box_of(blockage.getBBox()), box)
                  for blockage in block.getBlockages())
    row_gap = min((gap(box_of(row.getBBox()), box) for row in block.getRows()), default=None)
    kinds = [name for name, present in (("halo", halo is not None), ("placement blockage", covered)) if present]
    clear = row_gap is None or um(row_gap, block) >= args.keepout
    detail = (f"{inst.getName()}: {', '.join(kinds) if kinds else 'no halo or blockage'}, "
              + ("no rows" if row_gap is None else f"rows {um(row_gap, block):.2f} um away")
              + f", {args.keepout:.2f} um required")
    report.check(clear and (kinds or row_gap is not None), "keep-out", detail)


def placement_halo(inst, config_halo):
    """Halo of a macro in DBU (left, bottom, right, top), the larger of the config's and the database's."""
    sides = list(config_halo)
    halo = inst.getHalo()
    if halo is not None:
        sides = [max(side, value) for side, value in zip(sides, box_of(halo))]
    return sides


def grown(box, halo):
    return (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_halo(report, block, settings):
    text = settings.get("MACRO_PLACE_HALO", "").split()
    try:
        values = [float(value) for value in text]
    except ValueError:
        values = None
    if values is None or len(values) > 2:
        report.line("FAIL", "macro overlap", f"MACRO_PLACE_HALO '{' '.join(text)}' is not one or two numbers")
        return None
    if not values:
        values = [0.0, 0.0]
    horizontal, vertical = (values * 2)[:2]
    dbu = block.getDbUnitsPerMicron()
    return (round(horizontal * dbu), round(vertical * dbu), round(horizontal * dbu), round(vertical * dbu))


def check_macro_legality(report, block, settings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report.line("FAIL", "macro legality", "no macro in the design")
        return

    # Status
    loose = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in macros
             if inst.getPlacementStatus() not in ("FIRM", "FIXED")]
    report.check(not loose, "macro status", f"{len(macros) - len(loose)} of {len(macros)} macros FIRM or FIXED"
                 + (f", not {'; '.join(loose[:5])}" if loose else ""))

    # Core area
    core = box_of(block.getCoreArea())
    outside = [inst.getName() for inst in macros if not covers(core, box_of(inst.getBBox()))]
    report.check(not outside, "macro in core",
                 f"{len(macros) - len(outside)} of {len(macros)} macros inside the core "
                 f"({um(core[0], block):.3f} {um(core[1], block):.3f} {um(core[2], block):.3f} "
                 f"{um(core[3], block):.3f} um)" + (f", not {', '.join(outside[:5])}" if outside else ""))

    # Manufacturing grid
    tech = block.getDataBase().getTech()
    if not tech.hasManufacturingGrid() or tech.getManufacturingGrid() <= 0:
        report.line("FAIL", "macro grid", "the technology gives no manufacturing grid")
    else:
        grid = tech.getManufacturingGrid()
        off = [inst.getName() for inst in macros if any(edge % grid for edge in box_of(inst.getBBox()))]
        report.check(not off, "macro grid", f"{len(macros) - len(off)} of {len(macros)} macros on the "
                     f"{um(grid, block):.3f} um manufacturing grid" + (f", not {', '.join(off[:5])}" if off else ""))

    # Macro against macro
    config_halo = read_halo(report, block, settings)
    if config_halo is not None:
        boxes = [(inst.getName(), box_of(inst.getBBox()), placement_halo(inst, config_halo)) for inst in macros]
        clashes = []
        for index, (name, box, halo) in enumerate(boxes):
            for other, other_box, other_halo in boxes[index + 1:]:
                if overlaps(box, other_box):
                    clashes.append(f"{name} and {other} overlap")
                elif overlaps(grown(box, halo), grown(other_box, other_halo)):
                    clashes.append(f"{name} and {other} inside each other's halo")
        widest = max((halo for _, _, halo in boxes), key=max)
        report.check(not clashes, "macro overlap",
                     f"{len(clashes)} of {len(boxes) * (len(boxes) - 1) // 2} macro pairs clash, halo up to "
                     f"{um(max(widest[0], widest[2]), block):.2f} x {um(max(widest[1], widest[3]), block):.2f} um"
                     + (f": {'; '.join(clashes[:5])}" if clashes else ""))

    # Standard cells on macros
    macro_boxes = [(inst.getName(), box_of(inst.getBBox())) for inst in macros]
    reach = (min(b[0] for _, b in macro_boxes), min(b[1] for _, b in macro_boxes),
             max(b[2] for _, b in macro_boxes), max(b[3] for _, b in macro_boxes))
    cells = 0
    covered = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cells += 1
        box = box_of(inst.getBBox())
        if not overlaps(box, reach):
            continue
        for name, macro_box in macro_boxes:
            if overlaps(box, macro_box):
                covered.append(f"{inst.getName()} on {name}")
                break
    report.check(cells > 0 and not covered, "cells on macros",
                 f"{len(covered)} of {cells} placed standard cells overlap a macro"
                 + (f": {'; '.join(covered[:5])}" if covered else ""))


def check_supplies(report, block):
    checked = {"POWER": 0, "GROUND": 0}
    offenders = []
    masters = {}
    unpowered = set()
    for inst in block.getInsts():
        kinds = set()
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in checked:
                continue
            kinds.add(kind)
            checked[kind] += 1
            net = iterm.getNet()
            if net is not None and net.getSigType() == kind:
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            offenders.append(f"{pin} unconnected" if net is None
                             else f"{pin} on {net.getName()} ({net.getSigType()})")
            master = inst.getMaster().getName()
            masters[master] = masters.get(master, 0) + 1
        if kinds != set(checked):
            unpowered.add(inst.getMaster().getName())
    total = sum(checked.values())
    if total == 0:
        report.line("FAIL", "supplies", "no power or ground pin in the design")
        return
    report.check(not unpowered, "supplies", "every instance has a power and a ground pin" if not unpowered
                 else f"no power or ground pin on {', '.join(sorted(unpowered)[:5])}")
    worst = sorted(masters.items(), key=lambda entry: -entry[1])[:5]
    report.check(not offenders, "supplies",
                 f"{checked['POWER']} power and {checked['GROUND']} ground pins, {len(offenders)} not on a "
                 f"supply net of their kind" + (f": {'; '.join(offenders[:5])}; by master "
                 f"{', '.join(f'{name} {count}' for name, count in worst)}" if offenders else ""))


# Hold repair put chains of more than 16 buffers on some shift paths and of
# more than 8 on some input ports of the routed top, so the searches go deep.
TRACE_DEPTH = 64


def port_register(bterm):
    """Register next to a port, through cells with one load (inputs) or one input (outputs)."""
    net = bterm.getNet()
    outward = bterm.getIoType() == "OUTPUT"
    for _ in range(TRACE_DEPTH):
        if net is None:
            return None
        if outward:
            cells = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        else:
            cells = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(cells) != 1:
            return None
        inst = cells[0]
        master = inst.getMaster()
        if master.findMTerm("CLK") is not None and master.findMTerm("GCLK") is None:
            return inst
        pins = [iterm for iterm in inst.getITerms()
                if (iterm.isInputSignal() if outward else iterm.isOutputSignal())]
        if len(pins) != 1:
            return None
        net = pins[0].getNet()
    return None


def check_port_registers(report, block, args):
    distances = []
    missing = []
    for bterm in block.getBTerms():
        if not re.fullmatch(r"(in|out)_data\[\d+\]", bterm.getName()):
            continue
        register = port_register(bterm)
        box = bterm_box(bterm)
        if register is None or box is None:
            missing.append(bterm.getName())
            continue
        cell = box_of(register.getBBox())
        pin_x, pin_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = abs((cell[0] + cell[2]) / 2 - pin_x) + abs((cell[1] + cell[3]) / 2 - pin_y)
        distances.append((um(distance, block), bterm.getName()))
    if missing:
        report.line("FAIL", "port registers", f"no register found next to {len(missing)} pins, such as {missing[0]}")
    if distances:
        worst = max(distances)
        report.check(worst[0] <= args.port_register_max, "port registers",
                     f"{len(distances)} in_data and out_data registers, farthest {worst[0]:.1f} um from its pin "
                     f"({worst[1]}), at most {args.port_register_max:.0f} um")


def check_partition_row(report, block, args):
    partitions = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == LEVELS["kdm_top"]["partition"]:
            numbers = re.findall(r"\d+", inst.getName())
            partitions.append((int(numbers[-1]) if numbers else -1, inst))
    partitions.sort(key=lambda entry: entry[0])
    indices = [index for index, _ in partitions]
    report.check(indices == list(range(LEVELS["kdm_top"]["partitions"])), "partitions",
                 f"instances by index {indices}")
    if not partitions:
        return
    boxes = [box_of(inst.getBBox()) for _, inst in partitions]
    in_row = len({box[1] for box in boxes}) == 1 and all(a[2] <= b[0] for a, b in zip(boxes, boxes[1:]))
    report.check(in_row, "partitions", "one row, partition p the p-th from the west" if in_row
                 else "not one row in index order from the west")
    channels = [um(b[0] - a[2], block) for a, b in zip(boxes, boxes[1:])]
    ok = all(0 < width <= args.channel_max for width in channels)
    report.check(ok, "channels", f"{min(channels, default=0):.3f} to {max(channels, default=0):.3f} um, "
                 f"at most {args.channel_max:.0f} um")
    strip_top = min(box[1] for box in boxes)
    above = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced() and inst.getBBox().yMax() > strip_top]
    report.check(not above, "keep-out", "every top cell in the strip" if not above
                 else f"{len(above)} cells above the strip, such as {above[0]}")


def check_layers(report, block, level, settings, limits):
    tech = block.getDataBase().getTech()
    top_layer = limits.get("routing", {}).get("top_layer")
    flow_layer = settings.get("MAX_ROUTING_LAYER", "")
    report.check(bool(top_layer) and flow_layer == top_layer, "routing layers",
                 f"MAX_ROUTING_LAYER {flow_layer or 'unset'}, limit {top_layer or 'unset'}")
    level_number = block.getMaxRoutingLayer()
    if level_number > 0:
        layer = tech.findRoutingLayer(level_number)
        name = layer.getName() if layer else str(level_number)
        report.check(name == top_layer, "routing layers", f"database routes up to {name}")
    else:
        report.line("NOTE", "routing layers", "the database holds no routing layer setting")
    partition = LEVELS[level].get("partition")
    if partition:
        master = block.getDataBase().findMaster(partition)
        if master is None:
            report.line("FAIL", "routing layers", f"no {partition} master")
            return
        levels = [box.getTechLayer().getRoutingLevel() for mterm in master.getMTerms()
                  for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer()]
        levels += [box.getTechLayer().getRoutingLevel() for box in master.getObstructions() if box.getTechLayer()]
        highest = tech.findRoutingLayer(max(levels)).getName() if levels else "none"
        report.check(highest == "M5", "routing layers",
                     f"{partition} abstract uses layers up to {highest}, M5 required")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(master):
    return re.match(r"(BUF|HB\dx|INV|CKINV)", master.getName()) is not None


def clock_root(iterm, depth=0):
    """Port that clocks this pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    driver = driver_of(net)
    if driver is None:
        return None
    inst = driver.getInst()
    master = inst.getMaster()
    if master.findMTerm("GCLK") is not None:
        return clock_root(inst.findITerm("CLK"), depth + 1)
    if is_buffer(master):
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        return clock_root(inputs[0], depth + 1) if inputs else None
    return None


def scan_successors(net, level, depth=0):
    """Scan elements that a net feeds, through buffers and inverters."""
    found = []
    if net is None or depth > TRACE_DEPTH:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if pin == "SI" and master.findMTerm("SE") is not None:
            found.append(("flop", inst))
        elif master.getName() == LEVELS[level].get("partition") and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("partition", iterm))
        elif is_buffer(master):
            outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
            for output in outputs:
                found += scan_successors(output.getNet(), level, depth + 1)
    return found


def check_scan(report, block, level, args):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().findMTerm("SI") is not None and inst.getMaster().findMTerm("SE") is not None]
    inputs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                    key=lambda bterm: bit_of(bterm.getName()))
    expected = LEVELS[level]["chain_clocks"]
    stitched = [bterm for bterm in inputs if bterm.getNet() is not None and scan_successors(bterm.getNet(), level)]
    if not stitched:
        status = "NOTE" if args.allow_unstitched else "FAIL"
        report.line(status, "scan chains", f"not stitched yet: {len(flops)} scan flops, "
                    f"{len(inputs)} scan_in ports drive no chain")
        return
    report.check(len(inputs) == len(expected), "scan chains", f"{len(inputs)} scan_in ports, {len(expected)} chains")
    on_chain = set()
    for bterm in inputs:
        chain = bit_of(bterm.getName())
        clocks, length, end, net, seen = set(), 0, None, bterm.getNet(), set()
        while net is not None and end is None:
            successors = scan_successors(net, level)
            if len(successors) != 1:
                end = "a fork" if successors else "nothing"
                break
            kind, item = successors[0]
            if kind == "port":
                end = item.getName()
            elif kind == "flop":
                if item.getName() in seen:
                    end = "a loop"
                    break
                seen.add(item.getName())
                on_chain.add(item.getName())
                length += 1
                clocks.add(clock_root(item.findITerm("CLK")))
                outputs = [i for i in item.getITerms() if i.isOutputSignal()]
                net = outputs[0].getNet() if outputs else None
            else:
                inst = item.getInst()
                length += 1
                clocks.add(clock_root(inst.findITerm("core_clk")))
                net = inst.findITerm(item.getMTerm().getName().replace("scan_in", "scan_out")).getNet()
        wanted = expected[chain] if chain < len(expected) else None
        ok = end == f"scan_out[{chain}]" and clocks == {wanted}
        report.check(ok, "scan chains", f"chain {chain}: {length} elements to {end}, "
                     f"clocks {', '.join(sorted(str(c) for c in clocks)) or 'none'}, {wanted} required")
    missing = len(flops) - len(on_chain)
    report.check(missing == 0, "scan chains", f"{len(on_chain)} of {len(flops)} scan flops on a chain")


# MAIN
def parse_args():
    parser = argparse.ArgumentParser(
        description="Holds a placed kdm_part or kdm_top and its flow settings to the floorplan and scan targets.")
    parser.add_argument("design", nargs="?", help="placed database (.odb) or DEF, default the level's 3_place.odb")
    parser.add_argument("--level", choices=sorted(LEVELS), help="kdm_part or kdm_top, default the design's name")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, technology LEF first")
    parser.add_argument("--config", help="the level's ORFS config.mk, default flow/LEVEL/config.mk")
    parser.add_argument("--limits", help="limits file, default signoff/LEVEL.limits.toml")
    parser.add_argument("--util-target", type=float, default=54.0)
    parser.add_argument("--util-max", type=float, default=60.0, help="partition utilization bound, percent")
    parser.add_argument("--strip-util-max", type=float, default=70.0, help="top strip utilization bound, percent")
    parser.add_argument("--channel-max", type=float, default=12.0, help="widest channel between partitions, um")
    parser.add_argument("--keepout", type=float, default=1.0, help="least clearance from a macro to a row, um")
    parser.add_argument("--port-register-max", type=float, default=20.0,
                        help="farthest that a top data register may stand from its pin, um")
    parser.add_argument("--allow-unstitched", action="store_true",
                        help="report unstitched scan chains as a NOTE instead of a FAIL")
    args = parser.parse_args()
    if args.design is None:
        if args.level is None:
            parser.error("give a design or --level")
        args.design = os.path.join(ROOT, "build", args.level, "results", "asap7", args.level, "base", "3_place.odb")
    return args


def load(args):
    from openroad import Design, Tech
    tech = Tech()
    if args.design.endswith(".def"):
        if not args.lef:
            raise RuntimeError("a DEF needs --lef")
        for lef in args.lef:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(args.design)
    else:
        design = Design(tech)
        design.readDb(args.design)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"no design in {args.design}")
    # The database lives as long as these objects do.
    return tech, design, block


def run(args):
    report = Report()
    tech, design, block = load(args)
    level = block.getName()
    if level not in LEVELS or args.level not in (None, level):
        raise RuntimeError(f"{args.design} holds {level}, not {args.level or 'a known level'}")
    config = args.config or os.path.join(ROOT, "flow", level, "config.mk")
    limits_path = args.limits or os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    settings = flow_settings(config, ["MAX_ROUTING_LAYER", "KDM_CHANNEL_MAX", "MACRO_PLACE_HALO"])
    print(f"check_floorplan: {level} from {args.design}", flush=True)

    check_die(report, block, level)
    check_utilization(report, block, level, args)
    check_pins(report, block, level)
    check_macros(report, block, level, args)
    check_macro_legality(report, block, settings)
    check_supplies(report, block)
    if level == "kdm_top":
        check_partition_row(report, block, args)
        check_port_registers(report, block, args)
        channel_max = settings.get("KDM_CHANNEL_MAX", "")
        report.check(channel_max.isdigit() and int(channel_max) <= 1000 * args.channel_max, "channels",
                     f"KDM_CHANNEL_MAX {channel_max or 'unset'} nm in the flow settings")
    check_layers(report, block, level, settings, limits)
    check_scan(report, block, level, args)

    counts = report.counts
    print(f"check_floorplan: {level}, {counts['PASS']} passed, {counts['FAIL']} failed, {counts['NOTE']} notes")
    return 1 if counts["FAIL"] else 0


def main():
    args = parse_args()
    if not os.path.exists(args.design):
        print(f"FAIL check_floorplan: {args.design} not found", flush=True)
        sys.exit(2)
    try:
        import odb  # noqa: F401
    except ImportError:
        # Plain Python has no database access: run again inside OpenROAD.
        os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    try:
        status = run(args)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check_floorplan: {error}", flush=True)
        status = 2
    sys.stdout.flush()
    sys.exit(status)


if __name__ == "__main__":
    main()
