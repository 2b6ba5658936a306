#!/usr/bin/env python3
# Clock-tree report

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import checklib

CLOCKS = ("clk", "pclk")
CORNERS = ("SS", "FF")
SESSION_TIMEOUT_S = 1200
FLOP = checklib.SEQUENTIAL
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PATH_TAG = re.compile(r"\s(\S+) ([v^]) \(clock (prop|ideal)\)")
SINK_KINDS = (("flop", "flop"), ("gate", "clock gate"), ("sram", "SRAM"))

# Each sink's path from its clock port is split at two pins. The trunk runs from the
# port to the CLK pin of the first clock gate on the path, the gate part from there to
# the GCLK pin of the last gate, and the leaves from that GCLK pin to the sink. A sink
# behind no gate ends its trunk at the input of the buffer that drives the sink's own
# net, so its leaves are that buffer and its net. The driving cell of the constraints
# and the port's own net count in the trunk.

ARRIVALS_TCL = r"""
proc clock_tree_arrivals {names} {
    sta::worst_slack_cmd max
    set lines {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            lappend lines "$name\tmissing"
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                lappend lines "$name\t$side\t[$path tag]\t[$path arrival]"
            }
            $paths finish
        }
    }
    return [join $lines \n]
}
"""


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


def pin_name(inst, term):
    return f"{inst.getName()}/{term}".replace("\\", "")


def output_net(inst):
    for pin in inst.getITerms():
        if pin.isOutputSignal() and pin.getNet() is not None:
            return pin.getNet()
    return None


def walk_tree(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"clock port {port} has no net")
    tree = {"sinks": [], "buffers": 0, "inverters": 0, "dummy_loads": 0, "unknown": [], "first_pins": []}
    seen = set()
    pending = [(bterm.getNet(), ())]
    while pending:
        net, chain = pending.pop()
        if net.getName() in seen:
            raise RuntimeError(f"clock net {net.getName()} is reached twice from {port}")
        seen.add(net.getName())
        for pin in net.getITerms():
            if pin.isOutputSignal():
                continue
            inst = pin.getInst()
            master = inst.getMaster()
            cell = master.getName()
            term = pin.getMTerm().getName()
            if not chain:
                tree["first_pins"].append(pin_name(inst, term))
            if master.isBlock() and term == "clk":
                tree["sinks"].append(("sram", pin_name(inst, term), chain))
            elif FLOP.match(cell) and term == "CLK":
                tree["sinks"].append(("flop", pin_name(inst, term), chain))
            elif GATE.match(cell) and term == "CLK":
                tree["sinks"].append(("gate", pin_name(inst, term), chain))
                output = inst.findITerm("GCLK").getNet()
                if output is not None:
                    pending.append((output, chain + ((inst.getName(), "CLK", "GCLK", "gate"),)))
            elif REPEATER.match(cell) and not master.isBlock():
                output = output_net(inst)
                loads = [load for load in output.getITerms() if not load.isOutputSignal()] if output else []
                if not loads and (output is None or not output.getBTerms()):
                    tree["dummy_loads"] += 1
                    continue
                inverting = INVERTER.match(cell) is not None
                tree["inverters" if inverting else "buffers"] += 1
                input_term = next(item.getMTerm().getName() for item in inst.getITerms() if item.isInputSignal())
                output_term = next(item.getMTerm().getName() for item in inst.getITerms()
                                   if item.isOutputSignal() and item.getNet() is not None)
                kind = "inverter" if inverting else "buffer"
                pending.append((output, chain + ((inst.getName(), input_term, output_term, kind),)))
            else:
                tree["unknown"].append(f"{pin_name(inst, term)} ({cell})")
    return tree


# split points of one sink's path
def split_pins(chain, sink):
    gates = [index for index, stage in enumerate(chain) if stage[3] == "gate"]
    if gates:
        first, last = chain[gates[0]], chain[gates[-1]]
        return f"{first[0]}/{first[1]}".replace("\\", ""), f"{last[0]}/{last[2]}".replace("\\", "")
    if chain:
        driver = chain[-1]
        start = f"{driver[0]}/{driver[1]}".replace("\\", "")
        return start, start
    return sink, sink


def read_arrivals(design, names, clocks_of):
    text = design.evalTclString("clock_tree_arrivals {" + " ".join("{" + name + "}" for name in names) + "}")
    arrivals = {}
    problems = []
    for line in text.splitlines():
        fields = line.split("\t")
        name = fields[0]
        if len(fields) == 2 and fields[1] == "missing":
            problems.append(f"{name} is not in the timing graph")
            continue
        if len(fields) != 4:
            raise RuntimeError(f"unparsed arrival line: {line}")
        _, side, tag, value = fields
        match = PATH_TAG.search(tag)
        if match is None:
            raise RuntimeError(f"unparsed path tag at {name}: {tag}")
        clock, edge, kind = match.groups()
        if clock != clocks_of[name] or edge != "^":
            continue
        if kind != "prop":
            problems.append(f"{name} has an ideal {clock} arrival")
            continue
        picoseconds = float(value) * 1e12
        times = arrivals.setdefault(name, {})
        if side == "min":
            times["early"] = min(picoseconds, times.get("early", picoseconds))
        else:
            times["late"] = max(picoseconds, times.get("late", picoseconds))
    for name, times in arrivals.items():
        if "early" in times and "late" in times:
            times["mid"] = (times["early"] + times["late"]) / 2
    return arrivals, problems


def statistics_of(values):
    values = list(values)
    if not values:
        return None
    return {"count": len(values), "min": min(values), "mean": sum(values) / len(values), "max": max(values)}


# one timing path of a full report with expanded clocks
PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((.*)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*?)\s*$")


def parse_paths(text):
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        path = {"startpoint": block.split()[1], "launch": [], "capture": [], "lines": block.rstrip()}
        endpoint = re.search(r"(?m)^Endpoint: (\S+)", block)
        group = re.search(r"(?m)^Path Group: (.+)$", block)
        if endpoint is None or group is None:
            raise RuntimeError(f"path report without endpoint or group:\n{block[:400]}")
        path["endpoint"], path["group"] = endpoint.group(1), group.group(1).strip()
        section = "header"
        for line in block.splitlines():
            if re.match(r"^-+$", line.strip()):
                if section == "header":
                    section = "before"
                continue
            if section == "header":
                continue
            pin = PIN_LINE.match(line)
            value = VALUE_LINE.match(line)
            description = value.group(3) if value else ""
            if re.match(r"clock \S+ \((rise|fall) edge\)", description):
                path["launch_edge" if section == "before" else "capture_edge"] = float(value.group(2))
                section = "launch" if section == "before" else "capture"
            elif description == "data arrival time":
                section = "between" if section in ("launch", "data") else section
            elif description == "input external delay" and section == "launch":
                path["reference"] = "launch"
                section = "data"
            elif description == "clock reconvergence pessimism":
                path["crpr"] = float(value.group(1))
            elif description.startswith("slack"):
                path["slack"] = float(value.group(2))
            elif description in ("clock uncertainty", "data required time") or description.startswith(("library", "output external")):
                if description == "output external delay":
                    path["reference"] = "capture"
                if section == "capture":
                    section = "required"
            elif pin and section in ("launch", "capture"):
                path[section].append((pin.group(3), float(pin.group(2))))
                if section == "launch" and pin.group(3).startswith(path["startpoint"] + "/"):
                    section = "data"
        paths.append(path)
    return paths


def worst_path(check, design, side, clocks_of):
    text = checklib.tcl_quiet(
        design, f"report_checks -path_delay {side} -format full_clock_expanded -digits 3")
    paths = [path for path in parse_paths(text) if path["launch"] and path["capture"]]
    if not paths:
        raise RuntimeError(f"no {side} path with both clock paths in:\n{text[:2000]}")
    path = min(paths, key=lambda item: item.get("slack", float("inf")))
    for key in ("slack", "crpr", "launch_edge", "capture_edge"):
        if key not in path:
            raise RuntimeError(f"the worst {side} path report has no {key.replace('_', ' ')} line:\n{path['lines']}")

    # find the last pin that the launch and capture clock paths share
    # A port path times its outside end from the reference pin of its external delay, and
    # the timer gives such a path no CRPR credit, so its clock paths share nothing.
    common = None
    if not path.get("reference"):
        for (launch_pin, _), (capture_pin, _) in zip(path["launch"], path["capture"]):
            if launch_pin != capture_pin:
                break
            common = launch_pin
        if common is None:
            raise RuntimeError(f"launch and capture clock paths of the worst {side} path share no pin")
    path["common"] = common
    path["launch_pin"] = path["launch"][-1][0]
    path["capture_pin"] = path["capture"][-1][0]
    clock = clocks_of.get(path["launch_pin"])
    if clock is None or clocks_of.get(path["capture_pin"]) != clock:
        raise RuntimeError(f"the worst {side} path's clock pins {path['launch_pin']} and {path['capture_pin']} "
                           "are not on one tree")
    path["pins"] = {path["launch_pin"]: clock, path["capture_pin"]: clock}
    if common is not None:
        path["pins"][common] = clock
    path["derated"] = pin_arrivals(design, path["pins"])

    # hold the parse to the timer's own arrivals
    # The timer takes an output delay's reference pin on the path's own side, late for
    # setup and early for hold, where a capture flop would be taken on the other.
    launch_side, capture_side = ("late", "early") if side == "max" else ("early", "late")
    if path.get("reference") == "capture":
        capture_side = launch_side
    launch_at = dict(path["launch"])
    capture_at = dict(path["capture"])
    launch_error = path["derated"][path["launch_pin"]][launch_side] - (launch_at[path["launch_pin"]] - path["launch_edge"])
    capture_error = (path["derated"][path["capture_pin"]][capture_side]
                     - (capture_at[path["capture_pin"]] - path["capture_edge"]))
    check.expect(abs(launch_error) < 0.05 and abs(capture_error) < 0.05,
                 f"worst {side} path's clock arrivals agree with the timer's "
                 f"({launch_error:+.3f}, {capture_error:+.3f} ps)")
    if common is None:
        check.expect(path["crpr"] == 0.0, f"worst {side} path from a reference pin has no CRPR credit")
    else:
        spread = path["derated"][common]["late"] - path["derated"][common]["early"]
        check.expect(abs(spread - abs(path["crpr"])) < 0.05,
                     f"CRPR credit {abs(path['crpr']):.2f} ps equals the late-early spread at {common} ({spread:.2f} ps)")
    path["side"] = (side, launch_side, capture_side)
    return path


def pin_arrivals(design, pins):
    arrivals, problems = read_arrivals(design, list(pins), pins)
    if problems or any("mid" not in arrivals.get(name, {}) for name in pins):
        raise RuntimeError(f"no early and late arrivals at {', '.join(pins)}")
    return arrivals


# OpenSTA times the launch late and the capture early for setup, and the other way round
# for hold, along the whole clock paths, and gives back the late-early spread at the
# common pin as the CRPR credit. The derates' cost beyond that pin is found against the
# same arrivals timed without derates, on the same side, because early and late differ
# by a few percent even then.
def ocv_cost(path, underated):
    side, launch_side, capture_side = path["side"]
    derated = path["derated"]
    common = path["common"]

    def beyond(arrivals, pin, which):
        return arrivals[pin][which] - (arrivals[common][which] if common else 0.0)

    launch = beyond(derated, path["launch_pin"], launch_side)
    capture = beyond(derated, path["capture_pin"], capture_side)
    launch_bare = beyond(underated, path["launch_pin"], launch_side)
    capture_bare = beyond(underated, path["capture_pin"], capture_side)
    sign = 1.0 if side == "max" else -1.0
    launch_cost = sign * (launch - launch_bare)
    capture_cost = sign * (capture_bare - capture)
    common_cost = 0.0
    if common is not None:
        common_cost = ((derated[common]["late"] - underated[common]["late"])
                       + (underated[common]["early"] - derated[common]["early"]))
    return {
        "startpoint": path["startpoint"], "endpoint": path["endpoint"], "group": path["group"],
        "slack": path["slack"], "common": common, "launch_pin": path["launch_pin"],
        "capture_pin": path["capture_pin"], "launch": launch, "capture": capture,
        "launch_bare": launch_bare, "capture_bare": capture_bare,
        "cost": launch_cost + capture_cost, "crpr": abs(path["crpr"]), "common_cost": common_cost,
        "common_delay": derated[common]["mid"] if common else None, "report": path["lines"],
    }


def session(check, args):
    corner = args.session
    settings = checklib.flow_settings(["lib_slow", "lib_fast", "macro_libs", "macro_masters", "mode_sdcs"])
    libraries = settings["lib_slow" if corner == "SS" else "lib_fast"] + settings["macro_libs"]
    sdc = checklib.mode_sdc(settings, "func")
    spef = checklib.require_file(args.spef)
    check.name = f"clock_trees {corner}"
    figures = {"corner": corner, "clocks": {}}
    problem = check.fail

    # read the layout, this corner's Liberty, the parasitics and the constraints
    check.say(f"reading {args.database}")
    design, block = checklib.open_database(args.database)
    design.evalTclString("suppress_message STA 1212")
    check.say(f"reading the {corner} Liberty ({len(libraries)} files)")
    for library in libraries:
        for line in messages_in(logged(design, f"read_liberty {{{checklib.require_file(library)}}}")):
            problem(f"reading {pathlib.Path(library).name}: {line}")
    check.say(f"reading {spef}")
    for line in messages_in(logged(design, f"read_spef {{{spef}}}"))[:5]:
        problem(f"reading {spef.name}: {line}")
    check.say(f"reading {sdc} with the tree built")
    design.evalTclString("set ::clock_tree_built 1")
    for line in messages_in(logged(design, f"read_sdc {{{checklib.require_file(sdc)}}}")):
        problem(f"reading {pathlib.Path(sdc).name}: {line}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    design.evalTclString(ARRIVALS_TCL)

    # count the sinks in the database
    in_database = {"flop": [], "gate": [], "sram": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            in_database["sram"].append(pin_name(inst, "clk"))
        elif GATE.match(master.getName()):
            in_database["gate"].append(pin_name(inst, "CLK"))
        elif FLOP.match(master.getName()):
            in_database["flop"].append(pin_name(inst, "CLK"))
    check.say("database holds " + ", ".join(f"{len(pins)} {label} clock pins"
                                             for (kind, label), pins in zip(SINK_KINDS, in_database.values())))

    # walk each tree from its port
    trees = {}
    clocks_of = {}
    for clock in CLOCKS:
        tree = walk_tree(block, clock)
        trees[clock] = tree
        for kind, name, chain in tree["sinks"]:
            clocks_of[name] = clock
            for stage in chain:
                clocks_of[f"{stage[0]}/{stage[1]}".replace("\\", "")] = clock
                clocks_of[f"{stage[0]}/{stage[2]}".replace("\\", "")] = clock
        for line in tree["unknown"][:5]:
            problem(f"{clock} reaches {line}, which is no clock cell or sink")
        counts = {kind: sum(1 for sink in tree["sinks"] if sink[0] == kind) for kind, _ in SINK_KINDS}
        check.say(f"{clock}: {counts['flop']} flops, {counts['gate']} clock gates, {counts['sram']} SRAMs, "
                  f"{tree['buffers']} buffers, {tree['inverters']} inverters, {tree['dummy_loads']} dummy loads")
    for kind, label in SINK_KINDS:
        reached = {name for tree in trees.values() for sink_kind, name, _ in tree["sinks"] if sink_kind == kind}
        missing = sorted(set(in_database[kind]) - reached)
        check.expect(not missing, f"{label} clock pins on a clock tree: {len(reached)} of {len(in_database[kind])}"
                     + (f" ({', '.join(missing[:3])} not)" if missing else ""))

    # read the arrivals at every sink and split point
    check.say("reading the clock arrivals")
    arrivals, problems = read_arrivals(design, sorted(clocks_of), clocks_of)
    for text in problems[:5]:
        problem(text)
    for kind, label in SINK_KINDS:
        without = [name for name in in_database[kind] if "mid" not in arrivals.get(name, {})]
        for name in without[:5]:
            problem(f"{name} has no propagated clock arrival")
        if len(without) > 5:
            problem(f"{len(without)} {label} clock pins have no propagated clock arrival")

    # figures of each clock
    for clock in CLOCKS:
        tree = trees[clock]
        period = float(design.evalTclString(f"get_property [get_clocks {clock}] period"))
        drive = statistics_of(arrivals[name]["mid"] for name in tree["first_pins"] if "mid" in arrivals.get(name, {}))
        result = {"period": period, "drive": drive["mean"] if drive else None, "buffers": tree["buffers"],
                  "inverters": tree["inverters"], "dummy_loads": tree["dummy_loads"]}
        for kind, _ in SINK_KINDS:
            sinks = [(name, chain) for sink_kind, name, chain in tree["sinks"]
                     if sink_kind == kind and "mid" in arrivals.get(name, {})]
            result[kind] = statistics_of(arrivals[name]["mid"] for name, _ in sinks)
            if not sinks:
                continue
            result[kind]["early_min"] = min(arrivals[name]["early"] for name, _ in sinks)
            result[kind]["late_max"] = max(arrivals[name]["late"] for name, _ in sinks)
            result[kind]["first"] = min(sinks, key=lambda sink: arrivals[sink[0]]["mid"])[0]
            result[kind]["last"] = max(sinks, key=lambda sink: arrivals[sink[0]]["mid"])[0]
            result[kind]["levels"] = [min(len(chain) for _, chain in sinks), max(len(chain) for _, chain in sinks)]
            result[kind]["gated"] = sum(1 for _, chain in sinks if any(stage[3] == "gate" for stage in chain))

            # split each sink's arrival and average the parts
            parts = {"trunk": 0.0, "gate": 0.0, "leaves": 0.0}
            for name, chain in sinks:
                trunk_end, gate_end = split_pins(chain, name)
                if "mid" not in arrivals.get(trunk_end, {}) or "mid" not in arrivals.get(gate_end, {}):
                    raise RuntimeError(f"no arrival at {trunk_end} or {gate_end} on the path to {name}")
                parts["trunk"] += arrivals[trunk_end]["mid"]
                parts["gate"] += arrivals[gate_end]["mid"] - arrivals[trunk_end]["mid"]
                parts["leaves"] += arrivals[name]["mid"] - arrivals[gate_end]["mid"]
            result[kind]["split"] = {part: total / len(sinks) for part, total in parts.items()}
        both = [arrivals[name]["mid"] for kind, name, _ in tree["sinks"]
                if kind in ("flop", "sram") and "mid" in arrivals.get(name, {})]
        result["skew_flops"] = result["flop"]["max"] - result["flop"]["min"] if result["flop"] else None
        result["skew_all"] = max(both) - min(both) if both else None
        figures["clocks"][clock] = result
        if result["flop"]:
            check.say(f"{clock} at {corner}: flop arrival {result['flop']['min']:.1f} / {result['flop']['mean']:.1f} / "
                      f"{result['flop']['max']:.1f} ps, skew {result['skew_flops']:.1f} ps")

    # non-common clock paths of the worst setup and hold paths
    worst = {}
    for side, name in (("max", "setup"), ("min", "hold")):
        check.say(f"reading the worst {name} path with its clock paths")
        worst[name] = worst_path(check, design, side, clocks_of)

    # time the same clock pins again without derates
    check.say("timing the worst paths' clock pins without derates")
    macros = " ".join(f"*/{master}" for master in settings["macro_masters"])
    design.evalTclString("foreach side {-early -late} {\n"
                         "    set_timing_derate $side -cell_delay 1.0\n"
                         "    set_timing_derate $side -net_delay 1.0\n"
                         f"    set_timing_derate $side -cell_delay 1.0 [get_lib_cells {{{macros}}}]\n"
                         "}")
    for name, path in worst.items():
        underated = pin_arrivals(design, path["pins"])
        launch_side = path["side"][1]
        check.expect(underated[path["launch_pin"]][launch_side] != path["derated"][path["launch_pin"]][launch_side],
                     f"arrivals at {path['launch_pin']} change without derates")
        figures[name] = ocv_cost(path, underated)
        check.say(f"worst {name}: slack {figures[name]['slack']:.2f} ps, derates cost "
                  f"{figures[name]['cost']:.2f} ps beyond the common pin {figures[name]['common'] or '(none)'}")
    figures["failures"] = list(check.failures)

    pathlib.Path(args.figures).write_text(json.dumps(figures, indent=1))
    check.say(f"figures written to {args.figures}")


# report of both corners, outside openroad

def run_session(check, args, corner, figures_path):
    command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", "-threads", str(args.threads),
               str(pathlib.Path(__file__).resolve()), args.database, "--spef", args.spef,
               "--session", corner, "--figures", str(figures_path), *checklib.build_arguments()]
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
        return None, seconds
    return json.loads(figures_path.read_text()), seconds


def number(value, digits=1):
    return f"{value:.{digits}f}" if value is not None else "-"


def flops_and_gates(result):
    kinds = [result[kind] for kind in ("flop", "gate") if result[kind]]
    low = min(stats["min"] for stats in kinds)
    high = max(stats["max"] for stats in kinds)
    return {"count": sum(stats["count"] for stats in kinds), "min": low, "max": high, "skew": high - low}


# limits of a designed tree, each judged only when its option is given
def tree_limits(check, args, results):
    limits = []
    structure = next(iter(results.values()))["clocks"]
    if args.max_clock_cells is not None:
        cells = structure["clk"]["buffers"] + structure["clk"]["inverters"]
        passed = check.expect(cells <= args.max_clock_cells,
                              f"clk buffers and inverters {cells}, at most {args.max_clock_cells}")
        limits.append(("clk buffers and inverters", str(cells), f"<= {args.max_clock_cells}", passed))
    if args.no_dummy_loads:
        counts = {clock: structure[clock]["dummy_loads"] for clock in CLOCKS}
        total = sum(counts.values())
        passed = check.expect(total == 0, "dummy loads " + ", ".join(f"{count} on {clock}"
                                                                     for clock, count in counts.items())
                              + ", none allowed")
        limits.append(("dummy loads on clk and pclk", str(total), "0", passed))
    needs_slow = args.max_skew_ps is not None or args.max_ocv_ps is not None
    if needs_slow and "SS" not in results:
        check.fail("no SS figures, so the skew and OCV limits can't be judged")
        return limits
    # The skew limit spans every flop, behind a clock gate or not. A gate's own CLK pin
    # is a gate and leaf stage ahead of its flops by design, so the +gates row is shown
    # but not judged.
    if args.max_skew_ps is not None:
        skew = results["SS"]["clocks"]["clk"]["skew_flops"]
        passed = check.expect(skew <= args.max_skew_ps,
                              f"clk skew at SS over the flops, gated and ungated, {skew:.1f} ps, "
                              f"at most {args.max_skew_ps:.1f} ps")
        limits.append(("clk skew at SS over the flops (ps)", f"{skew:.1f}", f"<= {args.max_skew_ps:.1f}", passed))
    if args.max_ocv_ps is not None:
        cost = results["SS"]["setup"]["cost"]
        passed = check.expect(cost < args.max_ocv_ps, f"OCV cost of the worst setup path at SS {cost:.2f} ps, "
                              f"below {args.max_ocv_ps:.2f} ps")
        limits.append(("OCV cost, worst setup path at SS (ps)", f"{cost:.2f}", f"< {args.max_ocv_ps:.2f}", passed))
    return limits


def report_lines(args, results, seconds, limits):
    lines = [f"Clock trees of {args.database}",
             f"Parasitics {args.spef}, functional constraints with the tree built, propagated clocks, "
             "one corner per session.",
             "Arrivals are those of the rising clock edge, in ps, midway between the early and the late "
             "arrival, as the sign-off mean counts them. Early min and late max are the extremes with the "
             "constraints' derates.", ""]
    for corner, figures in results.items():
        lines += [f"Failed in the {corner} session: {text}" for text in figures.get("failures", [])]
    if lines[-1]:
        lines.append("")

    # arrivals
    lines += ["Arrival at the sinks", "",
              f"{'corner':<7}{'clock':<6}{'sinks':<8}{'count':>6}{'drive':>8}{'min':>8}{'mean':>8}{'max':>8}"
              f"{'skew':>8}{'early_min':>10}{'late_max':>10}{'mean_%':>8}"]
    for corner, figures in results.items():
        for clock in CLOCKS:
            result = figures["clocks"][clock]
            for kind, label in (("flop", "flops"), ("sram", "SRAMs")):
                stats = result[kind]
                if not stats:
                    continue
                skew = result["skew_flops"] if kind == "flop" else None
                share = 100.0 * stats["mean"] / result["period"]
                lines.append(f"{corner:<7}{clock:<6}{label:<8}{stats['count']:>6}{number(result['drive']):>8}"
                             f"{stats['min']:>8.1f}{stats['mean']:>8.1f}{stats['max']:>8.1f}{number(skew):>8}"
                             f"{stats['early_min']:>10.1f}{stats['late_max']:>10.1f}{share:>8.1f}")
            if result["sram"]:
                lines.append(f"{corner:<7}{clock:<6}{'both':<8}{result['flop']['count'] + result['sram']['count']:>6}"
                             f"{'':>8}{'':>8}{'':>8}{'':>8}{number(result['skew_all']):>8}")
            if args.max_skew_ps is not None:
                stats = flops_and_gates(result)
                lines.append(f"{corner:<7}{clock:<6}{'+gates':<8}{stats['count']:>6}{'':>8}{stats['min']:>8.1f}"
                             f"{'':>8}{stats['max']:>8.1f}{stats['skew']:>8.1f}")
    lines += ["", "Skew is max minus min arrival: on the flops row over the flops alone, on the both row over "
              "flops and SRAM clock pins together. Drive is the mean arrival at the inputs on the clock port's "
              "net, which the driving cell of the constraints and the port wire give. Mean_% is the mean "
              "against the clock period.", ""]
    if args.max_skew_ps is not None:
        lines += ["The +gates row spans the flops and the CLK pins of the clock gates together. The skew limit "
                  "is judged on the flops row.", ""]
    for corner, figures in results.items():
        for clock in CLOCKS:
            stats = figures["clocks"][clock]["flop"]
            lines.append(f"{corner} {clock}: earliest flop {stats['first']}, latest {stats['last']}")
    lines.append("")

    # structure
    structure = next(iter(results.values()))["clocks"]
    lines += ["Tree structure", "",
              f"{'clock':<6}{'flops':>7}{'gated':>7}{'gates':>7}{'SRAMs':>7}{'buffers':>9}{'inverters':>11}"
              f"{'dummy_loads':>13}{'flop_levels':>13}{'SRAM_levels':>13}"]
    for clock in CLOCKS:
        result = structure[clock]
        flop_levels = "{}-{}".format(*result["flop"]["levels"])
        sram_levels = "{}-{}".format(*result["sram"]["levels"]) if result["sram"] else "-"
        gates = result["gate"]["count"] if result["gate"] else 0
        srams = result["sram"]["count"] if result["sram"] else 0
        lines.append(f"{clock:<6}{result['flop']['count']:>7}{result['flop']['gated']:>7}{gates:>7}{srams:>7}"
                     f"{result['buffers']:>9}{result['inverters']:>11}{result['dummy_loads']:>13}"
                     f"{flop_levels:>13}{sram_levels:>13}")
    lines += ["", "Levels count the cells from the port to a sink, clock gates and the SRAM clock buffers "
              "included. Buffers and inverters are the tree's stages. Dummy loads are buffers and inverters with "
              "an open output, which the tree builder adds to balance the load of its nets.", ""]

    # split
    lines += ["Where the delay goes (mean over the sinks)", "",
              f"{'corner':<7}{'clock':<6}{'sinks':<7}{'trunk':>8}{'gates':>8}{'leaves':>8}{'arrival':>9}"
              f"{'trunk_%':>9}{'gates_%':>9}{'leaves_%':>10}"]
    for corner, figures in results.items():
        for clock in CLOCKS:
            for kind, label in (("flop", "flops"), ("sram", "SRAMs")):
                stats = figures["clocks"][clock][kind]
                if not stats:
                    continue
                split = stats["split"]
                total = stats["mean"]
                lines.append(f"{corner:<7}{clock:<6}{label:<7}{split['trunk']:>8.1f}{split['gate']:>8.1f}"
                             f"{split['leaves']:>8.1f}{total:>9.1f}{100 * split['trunk'] / total:>9.1f}"
                             f"{100 * split['gate'] / total:>9.1f}{100 * split['leaves'] / total:>10.1f}")
    lines += ["", "The trunk runs from the port to the CLK pin of the first clock gate, the gates from there to "
              "the GCLK pin of the last gate, and the leaves from that pin to the sink. A sink behind no gate "
              "ends its trunk at the input of the buffer that drives its own net, so its leaves are that buffer "
              "and its net.", ""]

    # OCV
    lines += ["Derates on the non-common clock paths of the worst paths (func)", "",
              f"{'corner':<7}{'check':<7}{'slack':>8}{'launch':>9}{'launch_bare':>13}{'capture':>9}"
              f"{'capture_bare':>14}{'ocv_cost':>10}{'crpr':>7}{'common_cost':>13}{'common':>8}"]
    for corner, figures in results.items():
        for check_name in ("setup", "hold"):
            path = figures[check_name]
            lines.append(f"{corner:<7}{check_name:<7}{path['slack']:>8.2f}{path['launch']:>9.2f}"
                         f"{path['launch_bare']:>13.2f}{path['capture']:>9.2f}{path['capture_bare']:>14.2f}"
                         f"{path['cost']:>10.2f}{path['crpr']:>7.2f}{path['common_cost']:>13.2f}"
                         f"{number(path['common_delay']):>8}")
    lines += ["", "Launch and capture are the clock delays beyond the last pin that the two clock paths share, "
              "timed with the 5% derates (setup: launch late, capture early; hold: the other way round; the "
              "reference pin of an output delay on the launch's side). The "
              "_bare columns are the same delays on the same side without derates. Ocv_cost is what the "
              "derates take from the slack beyond the shared pin. The timer derates the whole clock paths and "
              "gives back the late-early spread at the shared pin as the crpr credit. Common_cost is the "
              "derates' share of that credit, and the rest is the early-late spread that remains without "
              "derates. Common is the mean arrival at the shared pin. A path from or to a port shares no pin, "
              "because its outside end is timed from the reference pin of its external delay, and the timer "
              "gives it no credit.", ""]
    for corner, figures in results.items():
        for check_name in ("setup", "hold"):
            path = figures[check_name]
            lines.append(f"{corner} {check_name}: {path['startpoint']} to {path['endpoint']} ({path['group']}), "
                         f"shared pin {path['common'] or 'none'}")
    lines.append("")
    if limits:
        lines += ["Limits", "", f"{'limit':<44}{'figure':>10}{'bound':>10}  verdict"]
        lines += [f"{text:<44}{figure:>10}{bound:>10}  {'ok' if passed else 'FAIL'}"
                  for text, figure, bound, passed in limits]
        lines.append("")
    lines += ["Sessions: " + ", ".join(f"{corner} {seconds[corner]:.0f} s" for corner in results), ""]
    for corner, figures in results.items():
        for check_name in ("setup", "hold"):
            lines += [f"Worst {check_name} path at {corner}", "", figures[check_name]["report"], ""]
    return lines


def main(check):
    parser = argparse.ArgumentParser(description="Insertion delay, skew, levels and OCV cost of the clock trees")
    parser.add_argument("database", nargs="?", default=str(checklib.BUILD / "6_final.odb"))
    parser.add_argument("--spef", default=None, help="parasitics (default: the .spef beside the database)")
    parser.add_argument("--report", default=str(checklib.CHECKS / "clock_trees.txt"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--max-clock-cells", type=int, metavar="N",
                        help="fail above N buffers and inverters on clk")
    parser.add_argument("--no-dummy-loads", action="store_true", help="fail on any dummy load on clk or pclk")
    parser.add_argument("--max-skew-ps", type=float, metavar="X",
                        help="fail above X ps of clk skew at SS over the flops, gated and ungated")
    parser.add_argument("--max-ocv-ps", type=float, metavar="Y",
                        help="fail unless the OCV cost of the worst setup path at SS is below Y ps")
    parser.add_argument("--session", choices=CORNERS, help=argparse.SUPPRESS)
    parser.add_argument("--figures", help=argparse.SUPPRESS)
    checklib.add_build_option(parser)
    args = parser.parse_args()
    args.database = os.path.abspath(args.database)
    args.spef = os.path.abspath(args.spef) if args.spef else str(pathlib.Path(args.database).with_suffix(".spef"))
    if args.session:
        session(check, args)
        return

    checklib.require_file(args.database)
    checklib.require_file(args.spef)
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    results, seconds = {}, {}
    for corner in args.corners:
        figures, seconds[corner] = run_session(check, args, corner, report.with_name(f"{report.stem}_{corner}.json"))
        if figures is not None:
            results[corner] = figures

    # hold every section to be there
    complete = {}
    for corner, figures in results.items():
        clocks = figures.get("clocks", {})
        missing = [f"{clock} flop arrivals" for clock in CLOCKS if not clocks.get(clock, {}).get("flop")]
        if not clocks.get("clk", {}).get("sram"):
            missing.append("clk SRAM arrivals")
        missing += [f"worst {section} path" for section in ("setup", "hold") if section not in figures]
        if check.expect(not missing, f"{corner} figures complete" + (f", no {', '.join(missing)}" if missing else "")):
            complete[corner] = figures
    if not complete:
        check.fail("no corner has complete figures, so no report is written")
        return
    shapes = {str([(clock, figures["clocks"][clock]["flop"]["count"], figures["clocks"][clock]["buffers"])
                   for clock in CLOCKS]) for figures in complete.values()}
    check.expect(len(shapes) == 1, "every session sees the same trees")
    results = complete

    # write the report and the summary
    limits = tree_limits(check, args, results)
    lines = report_lines(args, results, seconds, limits)
    report.write_text("\n".join(lines) + "\n")
    check.say(f"report written to {report}")
    check.say(f"{'corner':<7}{'clock':<6}{'mean':>7}{'min':>7}{'max':>7}{'skew':>7}{'sram':>7}{'levels':>8}"
              f"{'trunk%':>8}{'gate%':>7}{'leaf%':>7}{'ocv_setup':>10}{'ocv_hold':>9}")
    for corner, figures in results.items():
        for clock in CLOCKS:
            result = figures["clocks"][clock]
            flops = result["flop"]
            split = flops["split"]
            sram = number(result["sram"]["mean"]) if result["sram"] else "-"
            levels = "{}-{}".format(*flops["levels"])
            ocv = [f"{figures[name]['cost']:.1f}" if figures[name]["group"] == clock else ""
                   for name in ("setup", "hold")]
            check.say(f"{corner:<7}{clock:<6}{flops['mean']:>7.1f}{flops['min']:>7.1f}{flops['max']:>7.1f}"
                      f"{result['skew_flops']:>7.1f}{sram:>7}{levels:>8}{100 * split['trunk'] / flops['mean']:>8.1f}"
                      f"{100 * split['gate'] / flops['mean']:>7.1f}{100 * split['leaves'] / flops['mean']:>7.1f}"
                      f"{ocv[0]:>10}{ocv[1]:>9}")


if __name__ == "__main__":
    checklib.run("clock_trees", main)
