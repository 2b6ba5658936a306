#!/usr/bin/env python3
# Hold buffers by class

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import checklib

CORNERS = {"FF": "lib_fast", "SS": "lib_slow"}
CLASSES = ("SRAM inputs", "SRAM outputs", "scan", "flop to flop", "ports")
PRECEDENCE = ("SRAM inputs", "scan", "SRAM outputs", "ports", "flop to flop")
SESSION_TIMEOUT_S = 1800
BUFFER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
GATE = re.compile(r"^ICG")

# repair_timing names its buffers hold<N>, the ECO of 1.1 eco_hold<N>, and the clock
# script of 1.2 its delay cells hold_*.
HOLD_NAME = re.compile(r"^(eco_)?hold")

# Method. The FF session reports the worst min path of every endpoint once and walks its
# pins from the endpoint back to the startpoint. Each hold buffer on such a path takes the
# class of the worst of those paths through it: by its endpoint first (an SRAM input pin,
# the SI pin of a scan flop), then by its startpoint (an SRAM output, a port). Every other
# path is flop to flop. The buffers on no such path are timed again together, with
# -through their outputs, which gives the worst path of each endpoint through any of them,
# and again for those still left. A buffer that no timed path passes takes the class of
# the endpoints that it drives, through buffers and inverters first and any logic after.
# Where none of those is timed, the same rules are applied to the pins that it drives and
# the pin or port that drives it.
THROUGH_ROUNDS = 8

PATHS_TCL = r"""
proc hold_path_rows {hold_names through} {
    set hold [dict create]
    foreach name $hold_names {
        dict set hold $name 1
    }
    set options {}
    if {[llength $through]} {
        set options [list -through [lmap name $through {sta::find_pin $name}]]
    }
    set rows {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$options] {
        set path [$end path]
        set start [[$path start_path] pin]
        set buffers [dict create]
        set reached 0
        foreach pin [$path pins] {
            if {![$pin is_top_level_port]} {
                set name [get_full_name [$pin instance]]
                if {[dict exists $hold $name]} {
                    dict set buffers $name 1
                }
            }
            if {$pin eq $start} {
                set reached 1
                break
            }
        }
        lappend rows [join [list [get_full_name [$end pin]] [get_full_name $start] [$start is_top_level_port] \
            [$end slack] $reached [join [dict keys $buffers] " "]] "\t"]
    }
    return [join $rows "\n"]
}
"""


def bare(name):
    return name.replace("\\", "")


def output_term(inst):
    for pin in inst.getITerms():
        if pin.isOutputSignal():
            return pin.getMTerm().getName()
    raise RuntimeError(f"{inst.getName()} has no output pin")


# session of one corner, inside openroad

def logged(design, command):
    return design.evalTclString(
        "utl::teeStringBegin\n"
        f"set failed [catch {{{command}}} message]\n"
        "set text [utl::teeStringEnd]\n"
        "if {$failed} { error \"$message\n$text\" }\n"
        "return $text")


def messages_in(text):
    return [line for line in text.splitlines() if re.search(r"\[(WARNING|ERROR) \w+-\d+\]", line)]


def classify(row, macros, scan_pins):
    end, start = row["end"], row["start"]
    if "/" in end and end.rsplit("/", 1)[0] in macros:
        return "SRAM inputs"
    if end in scan_pins:
        return "scan"
    if "/" in start and start.rsplit("/", 1)[0] in macros:
        return "SRAM outputs"
    if row["from_port"] or "/" not in end:
        return "ports"
    return "flop to flop"


def read_rows(text):
    rows = []
    for line in text.splitlines():
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("0", "1") or fields[4] not in ("0", "1"):
            raise RuntimeError(f"unparsed path row: {line[:300]}")
        if fields[4] != "1":
            raise RuntimeError(f"the path to {fields[0]} never reaches its startpoint {fields[1]}")
        rows.append({"end": fields[0], "start": fields[1], "from_port": fields[2] == "1",
                     "slack": float(fields[3]) * 1e12, "buffers": fields[5].split()})
    return rows


def is_logic(master):
    name = master.getName()
    return not (master.isBlock() or checklib.SEQUENTIAL.match(name) or GATE.match(name))


# pins and ports that a buffer drives, through buffers and inverters, or through any logic cell
def driven_pins(inst, through_logic, limit=20000):
    found = set()
    seen = {inst.getName()}
    pending = [inst]
    while pending and len(seen) < limit:
        current = pending.pop()
        for output in current.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            net = output.getNet()
            found.update(bare(port.getName()) for port in net.getBTerms())
            for load in net.getITerms():
                if load.isOutputSignal():
                    continue
                load_inst = load.getInst()
                master = load_inst.getMaster()
                if REPEATER.match(master.getName()) or (through_logic and is_logic(master)):
                    if load_inst.getName() not in seen:
                        seen.add(load_inst.getName())
                        pending.append(load_inst)
                else:
                    found.add(bare(f"{load_inst.getName()}/{load.getMTerm().getName()}"))
    return found


# the port or cell pin that drives a buffer, back through buffers and inverters
def source_of(inst):
    current = inst
    while True:
        inputs = [pin for pin in current.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        if not inputs:
            return None, False
        net = inputs[0].getNet()
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return bare(ports[0].getName()), True
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            return None, False
        driver = drivers[0].getInst()
        if not REPEATER.match(driver.getMaster().getName()):
            return bare(f"{driver.getName()}/{drivers[0].getMTerm().getName()}"), False
        current = driver


def session(check, args):
    corner = args.session
    check.name = f"hold_buffers {corner}"
    settings = checklib.flow_settings([CORNERS[corner], "macro_libs", "mode_sdcs"])
    libraries = settings[CORNERS[corner]] + settings["macro_libs"]
    sdc = checklib.require_file(checklib.mode_sdc(settings, args.mode))
    figures = {"corner": corner, "failures": []}
    started = time.monotonic()

    # read the layout, this corner's Liberty and the wires
    check.say(f"reading {args.database}")
    design, block = checklib.open_database(args.database)
    design.evalTclString("suppress_message STA 1212")
    check.say(f"reading the {corner} Liberty ({len(libraries)} files)")
    for library in libraries:
        for line in messages_in(logged(design, f"read_liberty {{{checklib.require_file(library)}}}")):
            check.fail(f"reading {pathlib.Path(library).name}: {line}")
    if args.spef:
        check.say(f"reading {args.spef}")
        for line in messages_in(logged(design, f"read_spef {{{args.spef}}}"))[:5]:
            check.fail(f"reading {pathlib.Path(args.spef).name}: {line}")
        figures["parasitics"] = args.spef
    else:
        # Clock wires take M5's values, as the flow's clock scripts give them.
        check.say("no parasitics beside the database, so wires are estimated from placement")
        kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
        design.evalTclString(f"source {{{checklib.require_file(kit / 'setRC.tcl')}}}")
        design.evalTclString("set_wire_rc -clock -layer M5")
        for line in messages_in(logged(design, "estimate_parasitics -placement"))[:5]:
            check.fail(f"estimating parasitics: {line}")
        figures["parasitics"] = "estimated from placement (estimate_parasitics -placement)"

    # read the constraints on the built tree
    check.say(f"reading {sdc} with the tree built")
    design.evalTclString("set ::clock_tree_built 1")
    for line in messages_in(logged(design, f"read_sdc {{{sdc}}}")):
        check.fail(f"reading {pathlib.Path(sdc).name}: {line}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    design.evalTclString(PATHS_TCL)

    # find the hold buffers, SRAMs and scan inputs
    hold, others, macros, scan_pins = {}, {}, set(), set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = bare(inst.getName())
        if master.isBlock():
            macros.add(name)
        elif SCAN_FLOP.match(master.getName()):
            scan_pins.add(f"{name}/SI")
        elif HOLD_NAME.match(name):
            if BUFFER.match(master.getName()):
                hold[name] = inst
            else:
                others[master.getName()] = others.get(master.getName(), 0) + 1
    masters = {}
    for inst in hold.values():
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    figures.update({"hold_buffers": len(hold), "masters": masters, "other_hold_named": others,
                    "macros": len(macros), "scan_inputs": len(scan_pins)})
    check.say(f"{len(hold)} hold buffers, {len(macros)} SRAMs, {len(scan_pins)} scan inputs")
    if others:
        check.say("named for hold but no buffer or delay cell: "
                  + ", ".join(f"{count} {master}" for master, count in sorted(others.items())))

    # report every endpoint's worst min path once
    check.say("timing every endpoint's worst min path")
    hold_list = "{" + " ".join(hold) + "}"
    rows = read_rows(design.evalTclString(f"hold_path_rows {hold_list} {{}}"))
    if not rows:
        raise RuntimeError("no min path was reported, so nothing is timed")
    check.say(f"{len(rows)} endpoints timed after {time.monotonic() - started:.0f} s")
    rows_by_end = {}
    for row in rows:
        row["class"] = classify(row, macros, scan_pins)
        rows_by_end[row["end"]] = row

    # endpoints with negative slack by class
    negative = {}
    for row in rows:
        if row["slack"] < 0:
            entry = negative.setdefault(row["class"], {"count": 0, "worst": 0.0, "pin": None})
            entry["count"] += 1
            if row["slack"] < entry["worst"]:
                entry["worst"], entry["pin"] = row["slack"], row["end"]
    figures["endpoints"] = len(rows)
    figures["negative"] = negative
    figures["worst"] = min(row["slack"] for row in rows)
    check.say(f"{sum(entry['count'] for entry in negative.values())} endpoints with negative hold slack, "
              f"worst {figures['worst']:.1f} ps")

    # attribute each buffer to the worst path through it
    attributed = {}
    for row in rows:
        for name in row["buffers"]:
            if name in hold and (name not in attributed or row["slack"] < attributed[name]["slack"]):
                attributed[name] = row
    unplaced = [name for name in hold if name not in attributed]
    check.say(f"{len(attributed)} hold buffers lie on an endpoint's worst path, {len(unplaced)} on none")

    # time the rest through their outputs
    through = {}
    for round_number in range(1, THROUGH_ROUNDS + 1):
        if not unplaced:
            break
        outputs = " ".join(bare(f"{name}/{output_term(hold[name])}") for name in unplaced)
        extra = read_rows(design.evalTclString(f"hold_path_rows {hold_list} {{{outputs}}}"))
        for row in extra:
            row["class"] = classify(row, macros, scan_pins)
            for name in row["buffers"]:
                if name in unplaced and (name not in through or row["slack"] < through[name]["slack"]):
                    through[name] = row
        left = [name for name in unplaced if name not in through]
        check.say(f"round {round_number} through {len(unplaced)} buffer outputs: {len(extra)} paths, "
                  f"{len(left)} buffers on none")
        if len(left) == len(unplaced):
            break
        unplaced = left

    # give the rest the class of the endpoints they drive
    # A buffer that only the mode leaves untimed (the scan_en buffers under case analysis in
    # functional mode) is classed by the pins it drives and the pin or port that drives it.
    by_endpoint = {}
    unclassified = []
    for name in unplaced:
        reached = driven_pins(hold[name], through_logic=False)
        timed = [pin for pin in reached if pin in rows_by_end] \
            or [pin for pin in driven_pins(hold[name], through_logic=True) if pin in rows_by_end]
        if timed:
            by_endpoint[name] = min((rows_by_end[pin] for pin in timed), key=lambda item: item["slack"])
            continue
        if not reached:
            unclassified.append(name)
            continue
        start, from_port = source_of(hold[name])
        classes_of = [classify({"end": pin, "start": start or "", "from_port": from_port}, macros, scan_pins)
                      for pin in sorted(reached)]
        label = min(classes_of, key=PRECEDENCE.index)
        by_endpoint[name] = {"class": label, "slack": None, "start": start or "-",
                             "end": sorted(reached)[classes_of.index(label)]}
    if unclassified:
        check.fail(f"{len(unclassified)} hold buffers drive no pin "
                   f"({', '.join(sorted(unclassified)[:5])})")

    # count by class
    classes = {label: {"buffers": 0, "by_through": 0, "by_endpoint": 0, "endpoints": set(), "worst": None}
               for label in CLASSES}
    figures["buffers"] = {}
    for source, table in (("path", attributed), ("through", through), ("endpoint", by_endpoint)):
        for name, row in table.items():
            classed_by = "structure" if row["slack"] is None else source
            figures["buffers"][name] = [row["class"], classed_by, row["slack"], row["start"], row["end"]]
            entry = classes[row["class"]]
            entry["buffers"] += 1
            entry["by_through"] += source == "through"
            entry["by_endpoint"] += source == "endpoint"
            entry["endpoints"].add(row["end"])
            if row["slack"] is not None and (entry["worst"] is None or row["slack"] < entry["worst"]):
                entry["worst"] = row["slack"]
    for entry in classes.values():
        entry["endpoints"] = len(entry["endpoints"])
    figures["classes"] = classes
    figures["unclassified"] = len(unclassified)
    figures["by_path"] = len(attributed)
    figures["by_through"] = len(through)
    figures["by_endpoint"] = len(by_endpoint)
    figures["seconds"] = time.monotonic() - started
    figures["failures"] = list(check.failures)
    pathlib.Path(args.figures).write_text(json.dumps(figures, indent=1))
    check.say(f"figures written to {args.figures}")


# report of both corners, outside openroad

def run_session(check, args, corner, figures_path):
    command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", "-threads", str(args.threads),
               str(pathlib.Path(__file__).resolve()), args.database, "--mode", args.mode,
               "--session", corner, "--figures", str(figures_path), *checklib.build_arguments()]
    if args.spef:
        command += ["--spef", args.spef]
    check.say(f"starting the {corner} session")
    started = time.monotonic()
    figures_path.unlink(missing_ok=True)
    try:
        code = subprocess.run(command, timeout=SESSION_TIMEOUT_S).returncode
    except FileNotFoundError:
        raise RuntimeError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"the {corner} session ran past {SESSION_TIMEOUT_S} s")
    seconds = time.monotonic() - started
    check.say(f"{corner} session ended with exit code {code} after {seconds:.0f} s")
    check.expect(code == 0, f"{corner} session exit code {code}")
    if not figures_path.is_file():
        check.fail(f"the {corner} session wrote no figures")
        return None
    figures = json.loads(figures_path.read_text())
    figures["wall_seconds"] = seconds
    return figures


def slack_text(value):
    return f"{value:+.1f}" if value is not None else "-"


def report_lines(args, results, seconds):
    timing = results["FF"]
    lines = [f"Hold buffers of {args.database}",
             f"Constraints of mode {args.mode} with the tree built, propagated clocks, one corner a session.",
             f"Parasitics: {timing['parasitics']}.", ""]
    for corner, figures in results.items():
        lines += [f"Failed in the {corner} session: {text}" for text in figures.get("failures", [])]
    if lines[-1]:
        lines.append("")

    # buffers by class
    total = timing["hold_buffers"]
    lines += ["Hold buffers by class (FF)", "",
              f"{'class':<14}{'buffers':>9}{'share_%':>9}{'endpoints':>11}{'per_end':>9}{'through':>9}"
              f"{'driven':>8}{'worst_ps':>10}"]
    for label in CLASSES:
        entry = timing["classes"][label]
        if label == "ports" and not entry["buffers"]:
            continue
        share = 100.0 * entry["buffers"] / total if total else 0.0
        per_end = entry["buffers"] / entry["endpoints"] if entry["endpoints"] else 0.0
        lines.append(f"{label:<14}{entry['buffers']:>9}{share:>9.1f}{entry['endpoints']:>11}{per_end:>9.1f}"
                     f"{entry['by_through']:>9}{entry['by_endpoint']:>8}{slack_text(entry['worst']):>10}")
    lines.append(f"{'total':<14}{total:>9}")
    if timing["unclassified"]:
        lines.append(f"{'unclassified':<14}{timing['unclassified']:>9}")
    lines += ["", "A hold buffer is a BUF or HB cell named hold*, or eco_hold* by the 1.1 ECO. Each takes the "
              "class of the worst min path through it at FF, judged by the endpoint first (an SRAM input, the SI "
              "pin of a scan flop) and then by the startpoint (an SRAM output, a port). Endpoints counts the "
              "endpoints of those paths, and per_end the buffers for each. Most buffers lie on the worst path of "
              "an endpoint. Through counts those that lie on none and were classed by the worst path through "
              "their outputs, and driven those that no timed path passes. These took the class of the timed "
              "endpoints they drive, or where the mode times none (scan_en under case analysis), the class that "
              "the pins they drive and the pin or port that drives them give. Worst_ps is the worst hold slack "
              "of the timed paths that classed them.", "",
              "Masters: " + ", ".join(f"{count} {master}" for master, count in sorted(timing["masters"].items())), ""]

    # negative endpoints
    lines += ["Endpoints with negative hold slack", "",
              f"{'corner':<7}{'class':<14}{'count':>7}{'worst_ps':>10}  worst endpoint"]
    for corner, figures in results.items():
        if not figures["negative"]:
            lines.append(f"{corner:<7}{'(none)':<14}{0:>7}{'':>10}  worst of {figures['endpoints']} endpoints "
                         f"{figures['worst']:+.1f} ps")
        for label in CLASSES:
            entry = figures["negative"].get(label)
            if entry:
                lines.append(f"{corner:<7}{label:<14}{entry['count']:>7}{entry['worst']:>+10.1f}  {entry['pin']}")
    lines += ["", "Each endpoint's class is that of its own worst min path, by the same rules.", "",
              "Sessions: " + ", ".join(f"{corner} {seconds[corner]:.0f} s" for corner in results), ""]
    return lines


def main(check):
    parser = argparse.ArgumentParser(description="Hold buffers by class, and hold misses by class at FF and SS")
    parser.add_argument("database", nargs="?", default=str(checklib.BUILD / "6_final.odb"))
    parser.add_argument("--spef", default=None, help="parasitics (default: the .spef beside the database, "
                        "else wires estimated from placement)")
    parser.add_argument("--mode", default="func", help="constraint mode of the flow settings (default: func)")
    parser.add_argument("--max", type=int, default=None, metavar="N", help="fail above N hold buffers")
    parser.add_argument("--report", default=str(checklib.CHECKS / "hold_buffers.txt"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2, help="corner sessions run at once")
    parser.add_argument("--session", choices=CORNERS, help=argparse.SUPPRESS)
    parser.add_argument("--figures", help=argparse.SUPPRESS)
    checklib.add_build_option(parser)
    args = parser.parse_args()
    args.database = os.path.abspath(args.database)
    if args.spef is None:
        beside = pathlib.Path(args.database).with_suffix(".spef")
        args.spef = str(beside) if beside.is_file() else None
    else:
        args.spef = str(checklib.require_file(os.path.abspath(args.spef)))
    if args.session:
        session(check, args)
        return

    checklib.require_file(args.database)
    check.say(f"parasitics: {args.spef or 'none beside the database, estimated from placement'}")
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)

    # time both corners
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {corner: pool.submit(run_session, check, args, corner,
                                    report.with_name(f"hold_buffers_{corner}.json")) for corner in CORNERS}
        results = {corner: job.result() for corner, job in jobs.items()}
    missing = [corner for corner, figures in results.items() if figures is None or "classes" not in figures]
    if missing:
        check.fail(f"no figures from {', '.join(missing)}, so no report is written")
        return
    seconds = {corner: figures["wall_seconds"] for corner, figures in results.items()}
    check.expect(results["FF"]["hold_buffers"] == results["SS"]["hold_buffers"],
                 "both sessions find the same hold buffers")

    # write the report and the summary
    report.write_text("\n".join(report_lines(args, results, seconds)) + "\n")
    check.say(f"report written to {report}")
    listing = report.with_suffix(".tsv")
    rows = ["buffer\tclass\tclassed_by\tslack_ps\tstartpoint\tendpoint"]
    for name, (label, source, slack, start, end) in sorted(results["FF"]["buffers"].items()):
        rows.append(f"{name}\t{label}\t{source}\t{'-' if slack is None else f'{slack:.1f}'}\t{start}\t{end}")
    listing.write_text("\n".join(rows) + "\n")
    check.say(f"every buffer's class written to {listing}")
    timing = results["FF"]
    total = timing["hold_buffers"]
    for label in CLASSES:
        entry = timing["classes"][label]
        if label != "ports" or entry["buffers"]:
            check.say(f"{label:<14}{entry['buffers']:>6} hold buffers at {entry['endpoints']} endpoints")
    for corner, figures in results.items():
        misses = ", ".join(f"{label} {figures['negative'][label]['count']} "
                           f"(worst {figures['negative'][label]['worst']:+.1f} ps)"
                           for label in CLASSES if label in figures["negative"]) or "none"
        check.say(f"negative hold slack at {corner}: {misses}")
    check.expect(timing["unclassified"] == 0, f"every one of the {total} hold buffers has a class")
    if args.max is not None:
        check.expect(total <= args.max, f"total hold buffers {total}, at most {args.max}")


if __name__ == "__main__":
    checklib.run("hold_buffers", main)
