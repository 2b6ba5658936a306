#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import checklib

checklib.reenter_openroad()

import odb

# targets of the specification
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
# The specification, section Floorplan, fixes the core outline at RTL freeze.
CORE_UM = (235.44, 189.0)
ASPECT_RANGE = (1.0, 1.6)
CHANNEL_UM = 50.0
CHANNEL_TOLERANCE_UM = 1.0
# Each column's lower SRAM stands ten M4 pitches below the upper one, so that the upper
# SRAM's lowest pin keeps its spacing from the lower SRAM's edge.
STACK_GAP_UM = 0.48
TOP_SIGNAL_METAL = 7
SUPPLY_METALS = ("M8", "M9")
CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["pclk"]
# The specification, section Clocks and scan, sets the chain limit from the placed flop count.
CHAIN_LIMIT = 640
SYNC_FIRST_STAGE = "*_sync.stage1*"

PIN_SIDES = [
    ("cost_*", "west"),
    ("dsp_*", "east"),
    ("apb_*", "south"),
    ("scan_*", "south"),
    ("clk", "south"),
    ("pclk", "south"),
    ("rst_n", "south"),
    ("presetn", "south"),
]

# role, orientation, pin face, edge
MACRO_PLAN = {
    "top_left_low": ("MY", "east", "west"),
    "top_left_high": ("MY", "east", "west"),
    "top_right_low": ("R0", "west", "east"),
    "top_right_high": ("R0", "west", "east"),
    "top_low": ("MY", "east", "north"),
    "top_high": ("R0", "west", "north"),
    "winner": ("R0", "west", "south"),
}

SETTINGS = ["core_width", "core_height", "macro_masters", "macro_halo", "pin_face_depth", "pin_face_density",
            "signal_layers", "clock_layers", "scan_chains", "scan_chain_clocks",
            "scan_max_flops", "sync_first_stage", "channel_width"]


def um(block, value):
    return checklib.microns(block, value)


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def utilization(block):
    core = block.getCoreArea()
    used = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts())
    return used / (um(block, core.dx()) * um(block, core.dy()))


def check_settings(check, settings):
    outline = (float(settings["core_width"][0]), float(settings["core_height"][0]))
    check.expect(outline == CORE_UM,
                 f"core setting {outline[0]} x {outline[1]} um is the fixed {CORE_UM[0]} x {CORE_UM[1]} um")
    check.expect(float(settings["channel_width"][0]) == CHANNEL_UM,
                 f"channel setting {settings['channel_width'][0]} um is {CHANNEL_UM:.0f} um")
    for name in ("signal_layers", "clock_layers"):
        low, high = checklib.layer_range(settings[name][0])
        check.expect(1 <= low and high <= TOP_SIGNAL_METAL,
                     f"{name} {settings[name][0]} lie within M1 to M{TOP_SIGNAL_METAL}")


def check_scan_settings(check, settings):
    check.expect(int(settings["scan_chains"][0]) == CHAINS,
                 f"scan_chains {settings['scan_chains'][0]} is {CHAINS}")
    clocks = settings["scan_chain_clocks"]
    planned = []
    for clock, count in zip(clocks[0::2], clocks[1::2]):
        planned.extend([clock] * int(count))
    check.expect(planned == CHAIN_CLOCKS,
                 f"scan_chain_clocks {' '.join(clocks)} give 15 chains on clk, then one on pclk")
    check.expect(int(settings["scan_max_flops"][0]) <= CHAIN_LIMIT,
                 f"scan_max_flops {settings['scan_max_flops'][0]} is at most {CHAIN_LIMIT}")


def check_outline(check, block, floorplan_block):
    check.say("outline and utilization")
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    aspect = max(width, height) / min(width, height)
    check.say(f"die {width:.3f} x {height:.3f} um, core {um(block, core.dx()):.3f} x "
              f"{um(block, core.dy()):.3f} um")
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"outline aspect {aspect:.3f} lies within {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    core_um = (round(um(block, core.dx()), 3), round(um(block, core.dy()), 3))
    check.expect(core_um == CORE_UM, f"core {core_um[0]} x {core_um[1]} um is the fixed outline")

    # The target holds at the floorplan, before placement adds buffers, so a placed
    # database is judged by its own floorplan database and must keep its core.
    if floorplan_block is not block:
        floorplan_core = floorplan_block.getCoreArea()
        same = (floorplan_core.xMin(), floorplan_core.yMin(), floorplan_core.xMax(), floorplan_core.yMax()) \
            == (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        check.expect(same, "placed core equals the floorplan's core")
        check.say(f"utilization after placement {100 * utilization(block):.2f}% (not a target)")
    start = utilization(floorplan_block)
    check.expect(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {100 * start:.2f}% is within "
                 f"{100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%")


def signal_pin_boxes(inst):
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                  for box in mpin.getGeometry()}
        boxes.append((layers, iterm.getBBox()))
    return boxes


def pin_face(inst, boxes):
    box = inst.getBBox()
    if all(rect.xMax() == box.xMax() for _, rect in boxes):
        return "east"
    if all(rect.xMin() == box.xMin() for _, rect in boxes):
        return "west"
    return "mixed"


def find_macros(check, block, masters):
    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        master = inst.getMaster().getName()
        name = inst.getName()
        match = re.match(r"u_sram_(top_left|top_right|top)_(low|high)\.", name)
        role = f"{match.group(1)}_{match.group(2)}" if match else (
            "winner" if name.startswith("u_sram_winner.") else None)
        if master not in masters or role is None:
            check.fail(f"macro {name} ({master}) has no place in the floorplan")
            continue
        macros[role] = inst
    return macros


def check_macros(check, block, settings):
    check.say("macros")
    core = block.getCoreArea()
    site = block.getRows()[0].getSite().getWidth()
    masters = settings["macro_masters"]
    counts = collections.Counter(inst.getMaster().getName() for inst in block.getInsts()
                                 if inst.getMaster().isBlock())
    check.expect(counts == collections.Counter({"fakeram7_256x256": 6, "fakeram7_256x32": 1}),
                 f"six fakeram7_256x256 and one fakeram7_256x32 ({dict(counts)})")
    macros = find_macros(check, block, masters)
    missing = sorted(set(MACRO_PLAN) - set(macros))
    if not check.expect(not missing, f"every macro role is filled{': missing ' + ', '.join(missing) if missing else ''}"):
        return macros

    m4_tracks = None
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == "M4":
            m4_tracks = set(grid.getGridY())
    if not check.expect(m4_tracks, "M4 track grid present"):
        return macros
    m4_pitch = min(b - a for a, b in zip(sorted(m4_tracks), sorted(m4_tracks)[1:]))

    for role, (orientation, face, edge) in MACRO_PLAN.items():
        inst = macros[role]
        box = inst.getBBox()
        name = inst.getName()
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{name} is fixed ({inst.getPlacementStatus()})")
        check.expect(inst.getOrient() == orientation, f"{name} orientation {inst.getOrient()} is {orientation}")
        boxes = signal_pin_boxes(inst)
        found = pin_face(inst, boxes)
        check.expect(found == face, f"{name} pins face {found}, planned {face}")
        off_track = [rect for layers, rect in boxes
                     if layers == {"M4"} and (rect.yMin() + rect.yMax()) // 2 not in m4_tracks]
        check.expect(not off_track, f"{name} has every M4 pin on an M4 track ({len(off_track)} off)")
        check.expect((box.xMin() - core.xMin()) % site == 0, f"{name} x lies on the site grid")
        if edge == "west":
            flush = box.xMin() == core.xMin()
        elif edge == "east":
            flush = 0 <= core.xMax() - box.xMax() < site
        elif edge == "south":
            # The south edge lies half an M4 track off the track grid, so a macro there
            # sits up to one track above it, which leaves no room for a row.
            flush = 0 <= box.yMin() - core.yMin() < m4_pitch
        else:
            flush = box.yMax() == core.yMax()
        if role.endswith("_high") and role.startswith(("top_left", "top_right")):
            upper = macros[role.replace("_high", "_low")].getBBox()
            gap = um(block, upper.yMin() - box.yMax())
            check.expect(abs(gap - STACK_GAP_UM) < 1e-6 and box.xMin() == upper.xMin(),
                         f"{name} stands {gap:.3f} um under its pair, planned {STACK_GAP_UM} um")
        elif edge in ("west", "east"):
            check.expect(box.yMax() == core.yMax(), f"{name} is flush with the north edge")
        check.expect(flush, f"{name} is flush with the {edge} edge of the core")

    # top pair channel and side gaps
    channel = um(block, macros["top_high"].getBBox().xMin() - macros["top_low"].getBBox().xMax())
    check.expect(abs(channel - CHANNEL_UM) <= CHANNEL_TOLERANCE_UM,
                 f"top pair channel {channel:.3f} um is {CHANNEL_UM:.0f} +/- {CHANNEL_TOLERANCE_UM:.0f} um")
    west_gap = um(block, macros["top_low"].getBBox().xMin() - macros["top_left_low"].getBBox().xMax())
    east_gap = um(block, macros["top_right_low"].getBBox().xMin() - macros["top_high"].getBBox().xMax())
    check.expect(abs(west_gap - east_gap) <= CHANNEL_TOLERANCE_UM,
                 f"top pair centred, side gaps {west_gap:.3f} and {east_gap:.3f} um")
    return macros


def bloated(block, box, margin_um):
    margin = int(round(margin_um * block.getDbUnitsPerMicron()))
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_keepouts(check, block, floorplan_block, settings, macros):
    check.say("keep-outs")
    halo = float(settings["macro_halo"][0])
    depth = int(round((halo + float(settings["pin_face_depth"][0])) * block.getDbUnitsPerMicron()))
    density = float(settings["pin_face_density"][0])

    # The flow releases the pin-face blockages after global placement, because the
    # legalizer takes them as hard, so they are checked in the floorplan database.
    blockages = [(blockage.getBBox(), blockage.getMaxDensity()) for blockage in floorplan_block.getBlockages()]
    for role, inst in macros.items():
        box = floorplan_block.findInst(inst.getName()).getBBox()
        face = MACRO_PLAN[role][1]
        if face == "east":
            wanted = (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax())
        else:
            wanted = (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax())
        found = [value for area, value in blockages
                 if (area.xMin(), area.yMin(), area.xMax(), area.yMax()) == wanted]
        check.expect(found and abs(found[0] - density) < 1e-6,
                     f"{inst.getName()} has a {density:.0f}% blockage {um(block, depth):.1f} um deep "
                     f"at its {face} pin face in the floorplan")

    zones = {inst.getName(): bloated(block, inst.getBBox(), halo) for inst in macros.values()}
    intruders = collections.Counter()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        box = inst.getBBox()
        cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for name, zone in zones.items():
            if overlaps(cell, zone):
                intruders[name] += 1
    for name in zones:
        check.expect(intruders[name] == 0,
                     f"no standard cell within {halo} um of {name} ({intruders[name]} found)")
    rows = 0
    for row in block.getRows():
        box = row.getBBox()
        if any(overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), zone) for zone in zones.values()):
            rows += 1
    check.expect(rows == 0, f"no row enters a macro's {halo} um halo ({rows} do)")


def check_pins(check, block, macros):
    check.say("pins")
    die = block.getDieArea()
    column_foot = {
        "west": min(macros[role].getBBox().yMin() for role in ("top_left_low", "top_left_high")),
        "east": min(macros[role].getBBox().yMin() for role in ("top_right_low", "top_right_high")),
    }
    wrong = collections.defaultdict(list)
    counts = collections.Counter()
    high_layer = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            check.fail(f"port {name} has no planned side")
            continue
        counts[side] += 1
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or any(bpin.getPlacementStatus() == "NONE" for bpin in bterm.getBPins()):
            wrong[side].append(f"{name} (not placed)")
            continue
        for box in boxes:
            metal = int(box.getTechLayer().getName().lstrip("M") or 0)
            if metal > TOP_SIGNAL_METAL:
                high_layer.append(name)
            found = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                     "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
            below_column = side not in column_foot or box.yMax() <= column_foot[side]
            if not found[side] or not below_column:
                wrong[side].append(name)
    for side in ("west", "east", "south"):
        where = f"the {side} edge" + (f", below the {side} column" if side in column_foot else "")
        sample = ", ".join(wrong[side][:5])
        check.expect(not wrong[side], f"{counts[side]} pins on {where}"
                     + (f" ({len(wrong[side])} not, e.g. {sample})" if wrong[side] else ""))
    check.expect(not high_layer, f"no pin above M{TOP_SIGNAL_METAL} ({len(high_layer)} found)")


def check_supply_layers(check, block):
    check.say("supply layers")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if not check.expect(net is not None and net.isSpecial(), f"{net_name} is a special net"):
            continue
        layers = collections.Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    layers[box.getTechLayer().getName()] += 1
        for metal in SUPPLY_METALS:
            check.expect(layers[metal] > 0, f"{net_name} has {layers[metal]} straps on {metal}")


# scan chains

def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def scan_successors(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                continue
            if is_scan_flop(inst) and pin == "SI":
                found.append(inst)
            elif is_repeater(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def clock_source(net, cache):
    name = net.getName()
    if name in cache:
        return cache[name]
    cache[name] = None
    result = None
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if ports:
        result = ports[0]
    else:
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                source = inst.findITerm("CLK").getNet()
            elif is_repeater(inst):
                source = next(pin.getNet() for pin in inst.getITerms() if pin.isInputSignal())
            else:
                source = None
            if source is not None:
                result = clock_source(source, cache)
    cache[name] = result
    return result


def trace_chains(check, block):
    chains = {}
    flops_seen = collections.Counter()
    clock_cache = {}
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            check.fail(f"scan_in[{index}] is missing or unconnected")
            continue
        order, end, net = [], None, port.getNet()
        while True:
            following = scan_successors(net)
            if len(following) != 1:
                names = [item if isinstance(item, str) else item.getName() for item in following]
                check.fail(f"chain {index} forks or stops after {len(order)} flops: {names[:4]}")
                break
            target = following[0]
            if isinstance(target, str):
                end = target
                break
            if target.getName() in flops_seen:
                check.fail(f"chain {index} runs into {target.getName()} a second time")
                break
            flops_seen[target.getName()] += 1
            order.append(target)
            net = target.findITerm("QN").getNet()
            if net is None:
                check.fail(f"chain {index} ends at {target.getName()}, whose QN is unconnected")
                break
        clocks = collections.Counter(clock_source(flop.findITerm("CLK").getNet(), clock_cache)
                                     for flop in order if flop.findITerm("CLK").getNet() is not None)
        chains[index] = (order, end, clocks)
    return chains, flops_seen


# OpenDB keeps brackets in names escaped, and the chain file does not
def plain_name(inst):
    return inst.getName().replace("\\", "")


def read_chain_file(path):
    rows = collections.defaultdict(list)
    lines = checklib.require_file(path).read_text().splitlines()

    # skip the title line of the hand-off view
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise ValueError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        chain, position, clock, instance = fields
        if int(position) != len(rows[int(chain)]):
            raise ValueError(f"{path}:{number}: position {position} out of order")
        rows[int(chain)].append((clock, instance.replace("\\", "")))
    return rows


def check_chains(check, block, settings, chain_file):
    check.say("scan chains")
    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain = [inst for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check.expect(not plain, f"every flop is a scan flop ({len(plain)} plain flops)")
    chains, seen = trace_chains(check, block)
    check.say(f"{len(scan_flops)} scan flops, chains of "
              + ", ".join(str(len(chains[index][0])) for index in sorted(chains)))

    for index in sorted(chains):
        order, end, clocks = chains[index]
        check.expect(end == f"scan_out[{index}]", f"chain {index} runs from scan_in[{index}] to {end}")
        check.expect(list(clocks) == [CHAIN_CLOCKS[index]],
                     f"chain {index} is clocked by {CHAIN_CLOCKS[index]} only ({dict(clocks)})")
        check.expect(0 < len(order) <= CHAIN_LIMIT, f"chain {index} has {len(order)} flops, at most {CHAIN_LIMIT}")
        if order:
            last = order[-1].getName()
            check.expect(not fnmatch.fnmatchcase(last, SYNC_FIRST_STAGE),
                         f"chain {index} ends on {last}, not a synchronizer's first stage")

    missing = [inst.getName() for inst in scan_flops if inst.getName() not in seen]
    check.expect(not missing, f"every scan flop is in a chain ({len(missing)} are not"
                 + (f", e.g. {missing[0]})" if missing else ")"))
    check.expect(all(count == 1 for count in seen.values()), "no scan flop is in two chains")

    # the flow's own pattern must find the first stages it keeps ahead of their second stages
    first_stages = [inst.getName() for inst in scan_flops if fnmatch.fnmatchcase(inst.getName(), SYNC_FIRST_STAGE)]
    pattern = settings["sync_first_stage"][0]
    matched = [name for name in first_stages if fnmatch.fnmatchcase(name, pattern)]
    check.expect(first_stages and len(matched) == len(first_stages),
                 f"sync_first_stage {pattern} matches {len(matched)} of the {len(first_stages)} synchronizer first stages")

    # the order file of the flow
    if not check.expect(pathlib.Path(chain_file).is_file(), f"chain file {chain_file} exists"):
        return
    rows = read_chain_file(chain_file)
    for index in sorted(chains):
        traced = [(CHAIN_CLOCKS[index], plain_name(flop)) for flop in chains[index][0]]
        check.expect(rows.get(index) == traced, f"chain {index} in {chain_file} matches the netlist")
    check.expect(sorted(rows) == list(range(CHAINS)), f"{chain_file} lists chains 0 to {CHAINS - 1} only")


def placement_stage(check, block):
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.isPhysicalOnly()
             and inst.getMaster().getType() != "CORE_WELLTAP"]
    placed = sum(inst.getPlacementStatus() != "NONE" for inst in cells)
    if placed == 0:
        return "floorplan"
    if placed == len(cells):
        return "placed"
    raise RuntimeError(f"{placed} of {len(cells)} cells are placed, neither a floorplan nor a placed database")


def main(check):
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the specification")
    parser.add_argument("database", nargs="?", default=str(checklib.BUILD / "3_place.odb"))
    parser.add_argument("--floorplan", default=str(checklib.BUILD / "2_floorplan.odb"),
                        help="floorplan database for the starting utilization")
    parser.add_argument("--chains", default=str(checklib.BUILD / "scan_chains.tsv"))
    parser.add_argument("--scan-only", action="store_true",
                        help="check only the scan settings and the chains, on a placed or later database")
    checklib.add_build_option(parser)
    args = parser.parse_args()

    settings = checklib.flow_settings(SETTINGS)
    check.say("flow settings")
    if not args.scan_only:
        check_settings(check, settings)
    check_scan_settings(check, settings)

    check.say(f"reading {args.database}")
    _, block = checklib.open_database(args.database)
    stage = placement_stage(check, block)
    check.say(f"{stage} database, {len(block.getInsts())} instances")

    # An ECO on the routed database keeps the floorplan, so its chains are checked alone.
    if args.scan_only:
        if check.expect(stage == "placed", f"{args.database} is placed, so its chains can be traced"):
            check_chains(check, block, settings, args.chains)
        return

    floorplan_block = block
    if stage == "placed":
        check.say(f"reading {args.floorplan}")
        floorplan_db = odb.dbDatabase.create()
        odb.read_db(floorplan_db, str(checklib.require_file(args.floorplan)))
        floorplan_block = floorplan_db.getChip().getBlock()

    check_outline(check, block, floorplan_block)
    macros = check_macros(check, block, settings)
    if len(macros) == len(MACRO_PLAN):
        check_keepouts(check, block, floorplan_block, settings, macros)
        check_pins(check, block, macros)
    check_supply_layers(check, block)
    if stage == "placed":
        check_chains(check, block, settings, args.chains)
    else:
        check.say("scan chains not checked: they are stitched at placement, after this database")


if __name__ == "__main__":
    checklib.run("check_floorplan", main)
