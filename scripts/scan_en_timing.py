#!/usr/bin/env python3
# Scan enable timing

import argparse
import json
import os
import pathlib
import subprocess
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import checklib

CORNERS = {"SS": "lib_slow", "FF": "lib_fast"}
CLOCKS = ("clk", "pclk")
KINDS = {"SDF": "flops", "ICG": "clock gates"}
SESSION_TIMEOUT_S = 1800

# The other shift-mode ports have 4 ns of the 10 ns period outside the block, and no minimum.
INPUT_MAX_PS = 4000.0
INPUT_MIN_PS = 0.0

ENDPOINTS = r"""
proc scan_en_endpoints {side} {
    set rows {}
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        set end [get_property [lindex $points end] arrival]
        lappend rows [join [list [get_full_name [get_property $path endpoint]] \
            [get_name [get_property $path endpoint_clock]] [get_property $path slack] \
            [expr {$end - $start}]] "\t"]
    }
    return [join $rows "\n"]
}
"""


def pin_name(name):
    return name.replace("\\", "")


def read_rows(text, side):
    rows = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"unreadable {side} endpoint line {line!r}")
        pin, clock, slack, delay = fields
        rows[pin_name(pin)] = {"clock": clock, "slack": float(slack), "delay": float(delay)}
    return rows


def tcl_checked(design, command, what):
    messages = checklib.tcl_quiet(design, command)
    if "[ERROR" in messages:
        raise RuntimeError(f"{what}:\n{messages}")
    return messages.count("[WARNING")


# one corner in its own openroad session
def session(args):
    corner = args.session

    def say(text):
        print(f"scan_en_timing: {corner}: {text}", flush=True)

    settings = checklib.flow_settings([CORNERS[corner], "macro_libs"])
    say(f"reading {args.database}")
    design, block = checklib.open_database(args.database)

    # list every scan flop and clock gate SE pin
    expected = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        kind = next((kind for prefix, kind in KINDS.items() if master.startswith(prefix)), None)
        if kind is None:
            continue
        if inst.findITerm("SE") is None:
            raise RuntimeError(f"{inst.getName()} ({master}) has no SE pin")
        expected[pin_name(inst.getName()) + "/SE"] = kind
    say(f"{len(expected)} SE pins in the database")

    # load the corner and the layout's parasitics
    say(f"reading the {corner} libraries")
    for lib in settings[CORNERS[corner]] + settings["macro_libs"]:
        tcl_checked(design, f"read_liberty {{{lib}}}", f"reading {lib}")
    say(f"reading {args.spef}")
    warnings = tcl_checked(design, f"read_spef {{{args.spef}}}", f"reading {args.spef}")
    say(f"parasitics read with {warnings} warnings")

    # read the shift constraints on the built tree
    say(f"reading {args.sdc}")
    design.evalTclString("set ::clock_tree_built 1")
    tcl_checked(design, f"read_sdc {{{args.sdc}}}", f"reading {args.sdc}")
    periods = {clock: float(design.evalTclString(f"get_property [get_clocks {clock}] period")) for clock in CLOCKS}

    # budget scan_en on each clock
    # The reference registers are taken while scan_en is still held at 1, as the constraints
    # take them for the other shift ports. Freed, scan_en opens the clock gates to OpenSTA,
    # and the gated registers would then move each clock's mean arrival.
    say("budgeting scan_en on clk and pclk")
    references = {}
    for clock in CLOCKS:
        references[clock] = pin_name(design.evalTclString(
            f"set reference({clock}) [at_mean_arrival {clock}]\n"
            f"return [get_full_name [lindex $reference({clock}) end]]"))
    design.evalTclString("unset_case_analysis [get_ports scan_en]")
    for clock in CLOCKS:
        design.evalTclString(
            f"set_input_delay {{*}}$reference({clock}) -max {INPUT_MAX_PS} -add_delay [get_ports scan_en]\n"
            f"set_input_delay {{*}}$reference({clock}) -min {INPUT_MIN_PS} -add_delay [get_ports scan_en]")
    design.evalTclString("set_propagated_clock [all_clocks]")

    # The budget on each clock times that clock's pins only, so launches on the other clock are cut.
    design.evalTclString("set_false_path -from [get_clocks clk] -to [get_clocks pclk]\n"
                         "set_false_path -from [get_clocks pclk] -to [get_clocks clk]")

    # time every endpoint of scan_en
    design.evalTclString(ENDPOINTS)
    say("timing setup from scan_en")
    setup = read_rows(design.evalTclString("scan_en_endpoints max"), "setup")
    say(f"{len(setup)} setup endpoints")
    say("timing hold from scan_en")
    hold = read_rows(design.evalTclString("scan_en_endpoints min"), "hold")
    say(f"{len(hold)} hold endpoints")

    # report the worst path of each clock in full
    paths = {}
    for side, rows, check in (("max", setup, "setup"), ("min", hold, "hold")):
        for clock in CLOCKS:
            pins = [pin for pin, row in rows.items() if row["clock"] == clock]
            if not pins:
                continue
            worst = min(pins, key=lambda pin: rows[pin]["slack"])
            paths[f"{clock} {check}"] = checklib.tcl_quiet(
                design, f"report_checks -from [get_ports scan_en] -to [get_pins {{{worst}}}] "
                f"-path_delay {side} -format full_clock_expanded -fields {{fanout cap slew}} -digits 1")

    result = {"corner": corner, "periods": periods, "references": references, "expected": expected,
              "setup": setup, "hold": hold, "paths": paths, "spef_warnings": warnings}
    pathlib.Path(args.result).write_text(json.dumps(result))
    say(f"figures written to {args.result}")


def run_session(check, args, corner, result):
    command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", "-threads", str(args.threads),
               str(pathlib.Path(__file__).resolve()), args.database, "--spef", args.spef, "--sdc", args.sdc,
               "--session", corner, "--result", str(result), *checklib.build_arguments()]
    check.say(f"{corner}: starting an openroad session")
    result.unlink(missing_ok=True)
    try:
        code = subprocess.run(command, env=dict(os.environ, PYTHONUNBUFFERED="1"),
                              timeout=SESSION_TIMEOUT_S).returncode
    except FileNotFoundError:
        raise RuntimeError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"the {corner} session ran past {SESSION_TIMEOUT_S} s")
    if code != 0 or not result.is_file():
        raise RuntimeError(f"the {corner} session stopped with exit code {code}")
    return json.loads(result.read_text())


def summarize(result):
    rows = []
    for clock in CLOCKS:
        for kind in KINDS.values():
            pins = [pin for pin, found in result["expected"].items()
                    if found == kind and result["setup"].get(pin, {}).get("clock") == clock]
            held = [pin for pin, found in result["expected"].items()
                    if found == kind and result["hold"].get(pin, {}).get("clock") == clock]
            if not pins and not held:
                continue
            rows.append({
                "clock": clock, "kind": kind, "count": len(pins),
                "max_ps": max((result["setup"][pin]["delay"] for pin in pins), default=None),
                "min_ps": min((result["hold"][pin]["delay"] for pin in held), default=None),
                "setup_ps": min((result["setup"][pin]["slack"] for pin in pins), default=None),
                "hold_ps": min((result["hold"][pin]["slack"] for pin in held), default=None)})
    return rows


def figure(value, width=9):
    return f"{value:{width}.1f}" if value is not None else f"{'none':>{width}}"


def arguments():
    parser = argparse.ArgumentParser(description="scan_en from its port to every SE pin, in shift mode at SS and FF")
    parser.add_argument("database", nargs="?", default=str(checklib.BUILD / "6_final.odb"))
    parser.add_argument("--spef", help="the layout's parasitics (default: the database's name with .spef)")
    parser.add_argument("--sdc", help="the shift-mode constraints (default: the flow's)")
    parser.add_argument("--report", default=str(checklib.CHECKS / "scan_en.txt"))
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--session", choices=sorted(CORNERS), help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    checklib.add_build_option(parser)
    args = parser.parse_args()
    if args.spef is None:
        args.spef = str(pathlib.Path(args.database).with_suffix(".spef"))
    if args.sdc is None:
        args.sdc = checklib.mode_sdc(checklib.flow_settings(["mode_sdcs"]), "shift")
    return args


def main(check):
    args = arguments()

    # check the inputs
    for path, what in ((args.database, "database"), (args.spef, "parasitics"), (args.sdc, "constraints")):
        if not check.expect(pathlib.Path(path).is_file(), f"{what} {path} exists"):
            return
    corners = args.corners.split(",")
    unknown = [corner for corner in corners if corner not in CORNERS]
    if unknown:
        raise ValueError(f"unknown corner {', '.join(unknown)}")

    # time each corner in its own session
    work = checklib.CHECKS / "scan_en"
    work.mkdir(parents=True, exist_ok=True)
    results = [run_session(check, args, corner, work / f"{corner}.json") for corner in corners]

    # write the report
    periods = ", ".join(f"{clock} {period:.0f} ps" for clock, period in results[0]["periods"].items())
    header = [f"scan_en timing of {args.database} in shift mode ({periods})",
              f"Parasitics {args.spef}, constraints {args.sdc}, clocks propagated, one corner a session.",
              f"scan_en is free and has an input delay of {INPUT_MAX_PS:.0f} ps max and {INPUT_MIN_PS:.0f} ps min "
              "on each clock, counted from the clock's mean arrival at the registers.",
              "Arrivals are the delays from the port to the SE pins, with the driving cell and without the input delay.",
              "Slacks are in ps, and paths between clk and pclk are left out.", ""]
    table = [f"{'corner':<7}{'clock':<6}{'endpoints':<13}{'count':>6}{'max_ps':>9}{'min_ps':>9}"
             f"{'setup':>9}{'hold':>9}"]
    summaries = {}
    for result in results:
        summaries[result["corner"]] = summarize(result)
        for row in summaries[result["corner"]]:
            table.append(f"{result['corner']:<7}{row['clock']:<6}{row['kind']:<13}{row['count']:6d}"
                         f"{figure(row['max_ps'])}{figure(row['min_ps'])}{figure(row['setup_ps'])}"
                         f"{figure(row['hold_ps'])}")

    # derive the window that the SoC must keep
    table += ["", "Window at the scan_en pin, after the last shift edge at the clock's mean register arrival:",
              f"{'corner':<7}{'clock':<6}{'earliest_ps':>12}{'latest_ps':>11}"]
    window = {}
    for corner, rows in summaries.items():
        for clock in CLOCKS:
            setups = [row["setup_ps"] for row in rows if row["clock"] == clock and row["setup_ps"] is not None]
            holds = [row["hold_ps"] for row in rows if row["clock"] == clock and row["hold_ps"] is not None]
            if not setups or not holds:
                continue
            earliest = INPUT_MIN_PS - min(holds)
            latest = INPUT_MAX_PS + min(setups)
            window[(corner, clock)] = (earliest, latest)
            table.append(f"{corner:<7}{clock:<6}{earliest:12.1f}{latest:11.1f}")

    lines = header + table
    for result in results:
        lines += ["", f"{result['corner']} references: "
                  + ", ".join(f"{clock} {pin}" for clock, pin in result["references"].items())]
        for name, text in result["paths"].items():
            lines += ["", f"{result['corner']} worst {name} path:", text.rstrip()]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for line in table:
        check.say(line)
    check.say(f"report written to {report}")

    # judge each corner
    for result in results:
        corner = result["corner"]
        expected = result["expected"]
        kinds = {kind: sum(1 for found in expected.values() if found == kind) for kind in KINDS.values()}
        for side in ("setup", "hold"):
            timed = result[side]
            missing = sorted(pin for pin in expected if pin not in timed)
            extra = sorted(pin for pin in timed if pin not in expected)
            check.expect(not missing, f"{corner}: every SE pin of {kinds['flops']} scan flops and "
                         f"{kinds['clock gates']} clock gates is a {side} endpoint of scan_en"
                         + (f", {len(missing)} not timed (first {missing[0]})" if missing else ""))
            check.expect(not extra, f"{corner}: scan_en has no {side} endpoint but the SE pins"
                         + (f", {len(extra)} others (first {extra[0]})" if extra else ""))
        for clock in CLOCKS:
            rows = [row for row in summaries[corner] if row["clock"] == clock]
            if not check.expect(any(row["count"] for row in rows), f"{corner}: scan_en reaches {clock} pins"):
                continue
            for side, key in (("setup", "setup_ps"), ("hold", "hold_ps")):
                slacks = [row[key] for row in rows if row[key] is not None]
                worst = min(slacks) if slacks else None
                check.expect(worst is not None and worst >= 0.0,
                             f"{corner}: {clock} {side} slack from scan_en {figure(worst, 0).strip()} ps")

    # state the window for the SoC
    for clock in CLOCKS:
        values = [value for (corner, name), value in window.items() if name == clock]
        if values:
            check.say(f"scan_en window on {clock}: {max(value[0] for value in values):.1f} to "
                      f"{min(value[1] for value in values):.1f} ps after the last shift edge")


if __name__ == "__main__":
    if "--session" in sys.argv:
        checklib.reenter_openroad(SESSION_TIMEOUT_S)
        os.chdir(checklib.ROOT)
        try:
            session(arguments())
        except Exception:
            traceback.print_exc()
            sys.exit(1)
        sys.exit(0)
    checklib.run("scan_en_timing", main)
