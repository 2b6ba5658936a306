#!/usr/bin/env python3
# Register-file report

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import checklib

checklib.reenter_openroad()

GATED_TARGET_PCT = 90.0
PATHS = ("left", "top_left", "top", "top_right")
FLOP = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CLK)")


def rf_pattern(path):
    return f"u_path_{path}.u_rf.*"


def lane_pattern(path):
    return f"u_path_{path}.lane*.u_lane.*"


def clock_root(net, cache):
    name = net.getName()
    if name in cache:
        return cache[name]
    cache[name] = ("open", name)
    result = ("open", name)
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if ports:
        result = ("port", ports[0])
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            result = ("gate", inst.getName())
        elif REPEATER.match(master):
            source = next((pin.getNet() for pin in inst.getITerms() if pin.isInputSignal()), None)
            result = clock_root(source, cache) if source is not None else ("open", inst.getName())
        else:
            result = ("logic", inst.getName())
    cache[name] = result
    return result


def placement(block):
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getMaster().getType() != "CORE_WELLTAP"]
    if all(inst.getPlacementStatus() == "NONE" for inst in cells):
        return "unplaced"
    if any(net.getWire() is not None for net in block.getNets() if not net.isSpecial()):
        return "routed"
    return "placed"


def worst_slack(design, sources, sinks):
    value = design.evalTclString(
        "set paths [find_timing_paths -path_delay max -group_path_count 1 "
        f"-from [get_cells {{{sources}}}] -to [get_cells {{{sinks}}}]]\n"
        "if {[llength $paths] == 0} { return none }\n"
        "return [get_property [lindex $paths 0] slack]")
    if value.strip() in ("none", "", "INF"):
        return None
    return float(value)


def main(check):
    parser = argparse.ArgumentParser(description="Instances, area, gating and read slack of the register file")
    parser.add_argument("database", nargs="?", default=str(checklib.BUILD / "6_final.odb"))
    parser.add_argument("--spef", help="the layout's parasitics (default: the database's name with .spef)")
    parser.add_argument("--sdc", help="the functional constraints (default: the flow's)")
    parser.add_argument("--report", default=str(checklib.CHECKS / "rf_report.txt"))
    checklib.add_build_option(parser)
    args = parser.parse_args()

    settings = checklib.flow_settings(["lib_slow", "macro_libs", "mode_sdcs"])
    sdc = args.sdc or checklib.mode_sdc(settings, "func")
    spef = args.spef or str(pathlib.Path(args.database).with_suffix(".spef"))
    if not check.expect(pathlib.Path(spef).is_file(), f"parasitics {spef} exist"):
        return
    check.say(f"reading {args.database}")
    design, block = checklib.open_database(args.database)
    stage = placement(block)
    check.say(f"{stage} database")

    # find the register file's flops
    flops = {path: [inst for inst in block.getInsts()
                    if fnmatch.fnmatchcase(inst.getName(), rf_pattern(path)) and FLOP.match(inst.getMaster().getName())]
             for path in PATHS}
    if not check.expect(all(flops.values()), "every path has register-file flops"):
        return

    # trace each clock pin to its gate
    cache = {}
    rows = []
    totals = collections.Counter()
    ungated = collections.Counter()
    for path in PATHS:
        area = 0.0
        gated = 0
        gates = set()
        for inst in flops[path]:
            master = inst.getMaster()
            area += checklib.microns(block, master.getWidth()) * checklib.microns(block, master.getHeight())
            clock = inst.findITerm("CLK").getNet()
            kind, source = clock_root(clock, cache) if clock is not None else ("open", inst.getName())
            if kind == "gate":
                gated += 1
                gates.add(source)
            else:
                ungated[f"{kind} {source}"] += 1
        rows.append([path, len(flops[path]), area, gated, len(gates)])
        totals.update({"flops": len(flops[path]), "gated": gated, "gates": len(gates)})
        totals["area"] += area
    for source, count in ungated.most_common():
        check.say(f"{count} flops clocked straight from {source}")

    # read-path slack at SS
    check.say("reading the SS libraries")
    for lib in settings["lib_slow"] + settings["macro_libs"]:
        checklib.tcl_quiet(design, f"read_liberty {{{lib}}}")
    check.say(f"reading {spef}")
    messages = checklib.tcl_quiet(design, f"read_spef {{{spef}}}")
    if "[ERROR" in messages:
        raise RuntimeError(f"reading {spef}:\n{messages}")
    check.say(f"parasitics read with {messages.count('[WARNING')} warnings")

    # Port budgets follow the built tree, as in the sign-off timing.
    check.say(f"reading {sdc} on the built clock tree")
    design.evalTclString("set ::clock_tree_built 1")
    messages = checklib.tcl_quiet(design, f"read_sdc {{{sdc}}}")
    if "[ERROR" in messages:
        raise RuntimeError(f"reading {sdc}:\n{messages}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    check.say("timing at SS with propagated clocks")
    for row, path in zip(rows, PATHS):
        row.append(worst_slack(design, rf_pattern(path), lane_pattern(path)))
    slacks = [row[5] for row in rows if row[5] is not None]
    worst_path = min((row for row in rows if row[5] is not None), key=lambda row: row[5], default=None)
    detail = ""
    if worst_path is not None:
        detail = checklib.tcl_quiet(
            design, "report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 "
            f"-from [get_cells {{{rf_pattern(worst_path[0])}}}] -to [get_cells {{{lane_pattern(worst_path[0])}}}]")

    # write the report
    share = 100.0 * totals["gated"] / totals["flops"]
    lines = [f"Register-file report of {args.database} ({stage})",
             f"Timing at SS with {sdc} and the parasitics of {spef}, clocks propagated", "",
             f"{'path':<10} {'flops':>6} {'area_um2':>9} {'gated':>6} {'gates':>6} {'read_slack_ps':>14}"]
    for path, count, area, gated, gates, slack in rows:
        slack_text = f"{slack:14.1f}" if slack is not None else f"{'none':>14}"
        lines.append(f"{path:<10} {count:6d} {area:9.1f} {gated:6d} {gates:6d} {slack_text}")
    worst = min(slacks) if slacks else None
    lines.append(f"{'total':<10} {totals['flops']:6d} {totals['area']:9.1f} {totals['gated']:6d} {totals['gates']:6d} "
                 + (f"{worst:14.1f}" if worst is not None else f"{'none':>14}"))
    lines += ["", f"Gated flops: {share:.1f}% (target at least {GATED_TARGET_PCT:.0f}%)"]
    lines.append(f"Worst read-path slack: {worst:.1f} ps" if worst is not None else "Worst read-path slack: no path found")
    names = [(inst.getName().replace("\\", ""), inst.getMaster().getName()) for path in PATHS for inst in flops[path]]
    lines += ["", "Instances:"] + [f"  {name} {master}" for name, master in names]
    if detail:
        lines += ["", "Worst read path:", detail]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for line in lines[:len(PATHS) + 8]:
        check.say(line)
    check.say(f"report written to {report}")

    check.expect(share >= GATED_TARGET_PCT, f"gated share {share:.1f}% against the {GATED_TARGET_PCT:.0f}% target")
    check.expect(len(slacks) == len(PATHS), "every path has a timed read path")
    check.expect(stage == "routed", f"the slack comes from a routed database ({stage})")
    if worst is not None:
        check.expect(worst >= 0.0, f"worst read-path slack {worst:.1f} ps at SS"
                     + ("" if worst >= 0.0 else ", negative"))


if __name__ == "__main__":
    checklib.run("rf_report", main)
