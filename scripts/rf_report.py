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
LOOKUP_PATHS = ("top_left", "top", "top_right")
PORTS = ("window", "lookup")
FLOP = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CLK)")


# The read endpoints are the timing endpoints that the entry flops reach, other than the
# scan pins and ports and the file's own cells. Those in the path's lanes take the window
# and the rest the lookup. A port's read paths are all setup paths into its endpoints
# through the cells between them and the entries, so the offset and index selects count
# as well as the data.
READ_PORTS_TCL = r"""
proc rf_read_ports {key outputs own lanes} {
    set sources {}
    foreach name $outputs {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "$name is not in the timing graph"
        }
        lappend sources $pin
    }

    # sort the endpoints by port
    set ends(window) {}
    set ends(lookup) {}
    foreach pin [get_fanout -from $sources -flat -endpoints_only -trace_arcs enabled] {
        set name [get_full_name $pin]
        if {[string match $own $name] || [regexp {/(SI|SE)$|^scan_out} $name]} {
            continue
        }
        lappend ends([expr {[string match $lanes $name] ? "window" : "lookup"}]) $pin
    }
    set reached [dict create]
    foreach cell [get_fanout -from $sources -flat -only_cells -trace_arcs enabled] {
        dict set reached [get_full_name $cell] 1
    }

    # time each port through its multiplexer
    set lines {}
    foreach port {window lookup} {
        set cells {}
        if {[llength $ends($port)] > 0} {
            foreach cell [get_fanin -to $ends($port) -flat -only_cells -trace_arcs enabled] {
                if {[dict exists $reached [get_full_name $cell]]
                    && ![regexp {^(DFF|SDF|ICG)} [get_property $cell ref_name]]} {
                    lappend cells $cell
                }
            }
        }
        set ::rf_read($key,$port) [list -to $ends($port)]
        if {[llength $cells] > 0} {
            lappend ::rf_read($key,$port) -through $cells
        }
        set result "none\t-\t-"
        if {[llength $ends($port)] > 0} {
            set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$::rf_read($key,$port)]
            if {[llength $paths] > 0} {
                set path [lindex $paths 0]
                set result [join [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                                      [get_full_name [get_property $path endpoint]]] \t]
            }
        }
        lappend lines [join [list $port [llength $ends($port)] [llength $cells] $result] \t]
    }
    return [join $lines \n]
}
"""


def rf_pattern(path):
    return f"u_path_{path}.u_rf.*"


def entry_pattern(path):
    return f"u_path_{path}.u_rf.entry*"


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


def read_ports(design, path, entries):
    outputs = [f"{inst.getName()}/{pin.getMTerm().getName()}".replace("\\", "")
               for inst in entries for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
    text = design.evalTclString(
        f"rf_read_ports {path} {{" + " ".join("{" + name + "}" for name in outputs) + "} "
        f"{{{rf_pattern(path)}}} {{{lane_pattern(path)}}}")
    ports = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in PORTS:
            raise RuntimeError(f"unparsed read-port line of {path}: {line}")
        port, endpoints, cells, slack, start, end = fields
        if slack in ("none", "INF"):
            slack = None
        ports[port] = {"endpoints": int(endpoints), "cells": int(cells),
                       "slack": float(slack) if slack is not None else None, "start": start, "end": end}
    if set(ports) != set(PORTS):
        raise RuntimeError(f"read ports of {path} incomplete: {text}")
    return ports


def figure(value):
    return f"{value:+.1f}" if value is not None else "-"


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
    entries = {path: [inst for inst in flops[path] if fnmatch.fnmatchcase(inst.getName(), entry_pattern(path))]
               for path in PATHS}
    if not check.expect(all(entries.values()), "every path has entry flops ("
                        + ", ".join(f"{len(entries[path])} {path}" for path in PATHS) + ")"):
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
    design.evalTclString(READ_PORTS_TCL)
    ports = {}
    for row, path in zip(rows, PATHS):
        check.say(f"timing the read ports of the {path} file at SS with propagated clocks")
        ports[path] = read_ports(design, path, entries[path])
        for port in PORTS:
            found = ports[path][port]
            check.say(f"{path} {port} read: {found['endpoints']} endpoints, {found['cells']} cells, "
                      + (f"slack {found['slack']:.1f} ps" if found["slack"] is not None else "no timed path"))
            row.append(found["slack"])

    # worst path of each port
    worst = {}
    for port in PORTS:
        timed = [(ports[path][port]["slack"], path) for path in PATHS if ports[path][port]["slack"] is not None]
        worst[port] = min(timed, default=None)
    details = {}
    for port, found in worst.items():
        if found is not None:
            details[port] = checklib.tcl_quiet(
                design, "report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 "
                f"{{*}}$::rf_read({found[1]},{port})")
    slacks = [found[0] for found in worst.values() if found is not None]
    worst_read = min(slacks) if slacks else None

    # write the report
    share = 100.0 * totals["gated"] / totals["flops"]
    lines = [f"Register-file report of {args.database} ({stage})",
             f"Timing at SS with {sdc} and the parasitics of {spef}, clocks propagated", "",
             f"{'path':<10} {'flops':>6} {'area_um2':>9} {'gated':>6} {'gates':>6} {'window_ps':>10} {'lookup_ps':>10}"]
    for path, count, area, gated, gates, window, lookup in rows:
        lines.append(f"{path:<10} {count:6d} {area:9.1f} {gated:6d} {gates:6d} {figure(window):>10} {figure(lookup):>10}")
    lines.append(f"{'total':<10} {totals['flops']:6d} {totals['area']:9.1f} {totals['gated']:6d} {totals['gates']:6d} "
                 + " ".join(f"{figure(found[0] if found else None):>10}" for found in worst.values()))
    lines += ["", f"Gated flops: {share:.1f}% (target at least {GATED_TARGET_PCT:.0f}%)"]
    for port, found in worst.items():
        if found is None:
            lines.append(f"{port.capitalize()} read: no path found")
            continue
        start, end = ports[found[1]][port]["start"], ports[found[1]][port]["end"]
        lines.append(f"{port.capitalize()} read: {found[0]:+.1f} ps, from {start} to {end}")
    lines.append(f"Worst read-path slack: {worst_read:+.1f} ps" if worst_read is not None
                 else "Worst read-path slack: no path found")
    names = [(inst.getName().replace("\\", ""), inst.getMaster().getName()) for path in PATHS for inst in flops[path]]
    lines += ["", "Instances:"] + [f"  {name} {master}" for name, master in names]
    for port, detail in details.items():
        lines += ["", f"Worst {port} read path:", detail]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for line in lines[:len(PATHS) + 10]:
        check.say(line)
    check.say(f"report written to {report}")

    check.expect(share >= GATED_TARGET_PCT, f"gated share {share:.1f}% against the {GATED_TARGET_PCT:.0f}% target")
    for path in PATHS:
        check.expect(ports[path]["window"]["slack"] is not None, f"{path} window read has a timed path")
        endpoints = ports[path]["lookup"]["endpoints"]
        if path in LOOKUP_PATHS:
            if check.expect(endpoints > 0, f"{path} lookup read has {endpoints} endpoints"):
                check.expect(ports[path]["lookup"]["slack"] is not None, f"{path} lookup read has a timed path")
        else:
            check.expect(endpoints == 0, f"{path} file has {endpoints} read endpoints outside its lanes, none expected")
    check.expect(stage == "routed", f"the slack comes from a routed database ({stage})")
    for port, found in worst.items():
        if found is not None:
            check.expect(found[0] >= 0.0, f"{port} read slack {found[0]:.1f} ps at SS ({found[1]})"
                         + ("" if found[0] >= 0.0 else ", negative"))
    if worst_read is not None:
        check.expect(worst_read >= 0.0, f"worst read-path slack {worst_read:.1f} ps at SS"
                     + ("" if worst_read >= 0.0 else ", negative"))


if __name__ == "__main__":
    checklib.run("rf_report", main)
