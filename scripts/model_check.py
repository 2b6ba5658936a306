#!/usr/bin/env python3
# Timing models against flat timing

import argparse
import collections
import concurrent.futures
import fnmatch
import os
import pathlib
import re
import subprocess

import checklib

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
GROUPS = {
    "cost": "cost_*",
    "dsp": "dsp_*",
    "apb": "apb_*",
    "reset": "rst_n presetn",
    "scan": "scan_in* scan_out* scan_en",
}
ROWS = [f"{group}/{direction}" for group in GROUPS for direction in ("in", "out")]
ARCS = {"setup": "setup check", "hold": "hold check", "late": "late clock-to-output arc",
        "early": "early clock-to-output arc"}
TOP = "mokolo_sgm_top"

# commands of a written mode SDC that the top takes as they are
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell",
        "set_load", "set_case_analysis", "set_timing_derate"}
INTERNAL = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
BUDGET = re.compile(r"^(set_(?:input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*?)"
                    r" -reference_pin \[get_pins \{([^}]*)\}\](.*)$")

# Rounding in ps. The written SDC, the reference arrivals and the margins carry 0.001 ps,
# and the Liberty tables 0.00001 ps.
ROUNDING_PS = 0.01

# The top derates the model's output arcs late, so their interpolation error grows with them.
LATE_DERATE = 1.05

# write_timing_model's checks and output arcs, beyond what the port drivers explain, were
# seen up to 0.75 ps off flat timing on this layout, most on the pclk ports at SS. The
# cause is not known, so this term is measured, not derived.
WRITER_PS = 1.0


def statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


def references(text):
    found = {}
    for statement in statements(text):
        match = BUDGET.match(statement)
        if match:
            found.setdefault(match.group(3), set()).add(match.group(5))
    return found


# Turn the flat budgets into budgets that the top can name. A budget against a register's
# clock pin becomes a budget against the clock, moved by that register's arrival in the
# flat session: the late one for -max and the early one for -min, as flat timing uses
# them. An input leaves later by it and an output is sampled later by it. The derates stay,
# so that they apply to the model's delay arcs and to the port drivers as in flat timing,
# except those on the SRAM lib cells, which the top doesn't hold. The crossing bounds name
# registers inside the block, so they go too.
def top_constraints(text, arrivals):
    lines = []
    for statement in statements(text):
        command = statement.split()[0]
        if command == "current_design":
            continue
        if command == "set_timing_derate" and "get_lib_cells" in statement:
            continue
        if command in INTERNAL:
            if "get_ports" in statement:
                raise ValueError(f"exception on a port, which the top can't translate: {statement[:100]}")
            continue
        if command in ("set_input_delay", "set_output_delay"):
            match = BUDGET.match(statement)
            if match is None:
                raise ValueError(f"unparsed budget: {statement[:100]}")
            name, value, clock, middle, _, rest = match.groups()
            if clock not in arrivals:
                raise ValueError(f"no reference arrival of {clock} from the flat session")
            sides = [side for side in ("-max", "-min") if side in middle.split()]
            if len(sides) != 1:
                raise ValueError(f"budget without exactly one of -max and -min: {statement[:100]}")
            late, early = arrivals[clock]
            arrival = late if sides[0] == "-max" else early
            shifted = float(value) + (arrival if name == "set_input_delay" else -arrival)
            lines.append(f"{name} {shifted:.3f} -clock [get_clocks {{{clock}}}]{middle}{rest}")
            continue
        if command not in KEPT or "get_pins" in statement or "get_cells" in statement:
            raise ValueError(f"unparsed constraint: {statement[:100]}")
        lines.append(statement)
    return "\n".join(lines) + "\n"


# ports of the abstract, as buses
def lef_ports(path):
    ports = collections.OrderedDict()
    pin = None
    use = {}
    direction = {}
    for line in checklib.require_file(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "DIRECTION":
            direction[pin] = words[1].lower()
        elif pin and words[0] == "USE":
            use[pin] = words[1]
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
    for name, way in direction.items():
        if use.get(name) in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [way, []])
        if entry[0] != way:
            raise ValueError(f"{base} mixes directions in {path}")
        if index is not None:
            entry[1].append(index)
    if not ports:
        raise ValueError(f"{path} has no signal pins")
    return ports


def write_top(path, ports, block):
    lines = [f"module {TOP} ({', '.join(ports)});"]
    for name, (way, indices) in ports.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {way} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {block} u_block (\n    {connections});")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def run_session(check, side, mode, corner, environment, threads):
    name = f"{mode}_{corner}_{side}"
    out = WORK / f"{name}.tsv"
    out.unlink(missing_ok=True)
    settings = dict(os.environ, DESIGN=checklib.DESIGN, CHECK_SIDE=side, CHECK_MODE=mode,
                    CHECK_CORNER=corner, CHECK_OUT=str(out), CHECK_THREADS=str(threads),
                    CHECK_GROUPS=" ".join(f"{group} {{{patterns}}}" for group, patterns in GROUPS.items()),
                    **environment)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), "scripts/model_check.tcl"]
    log = WORK / f"{name}.log"
    check.say(f"{mode} {corner}: {side} session (log {log})")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=settings, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=1800)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{name} session ran past 1800 s")
    if result.returncode != 0 or not out.is_file():
        tail = log.read_text(errors="replace").splitlines()[-10:]
        raise RuntimeError(f"{name} session failed ({result.returncode}):\n" + "\n".join(tail))
    return read_session(out)


def read_session(path):
    found = {"slack": {}, "reference": {}, "port": {}, "arc": {}}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) == 5:
            _, group, check, value, where = fields
            found[kind][group, check] = (None if value == "none" else float(value), where)
        elif kind == "reference" and len(fields) == 4:
            found[kind][fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "port" and len(fields) == 5:
            found[kind][fields[1], fields[2], fields[3]] = float(fields[4])
        elif kind == "arc" and len(fields) == 4 and fields[2] in ARCS and fields[3] in ("0", "1"):
            found[kind][fields[1], fields[2]] = fields[3] == "1"
        else:
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
    missing = [(row, check) for row in ROWS for check in ("setup", "hold") if (row, check) not in found["slack"]]
    if missing:
        raise ValueError(f"{path} has no slack for {missing}")
    if not found["arc"]:
        raise ValueError(f"{path} names no port arcs")
    return found


# Liberty tables of the output arcs, {pin: [(pin capacitance, index, values), ...]}
def output_tables(path):
    text = checklib.require_file(path).read_text()
    tables = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, flags=re.S):
        body = pin.group(2)
        if "direction : output;" not in body:
            continue
        capacitance = float(re.search(r"capacitance : ([0-9.]+);", body).group(1))
        for table in re.finditer(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', body):
            index = [float(value) for value in table.group(1).split(",")]
            values = [float(value) for value in table.group(2).split(",")]
            if len(index) != len(values) or len(index) < 3:
                raise ValueError(f"{path}: unreadable table of {pin.group(1)}")
            tables.setdefault(pin.group(1), []).append((capacitance, index, values))
    if not tables:
        raise ValueError(f"{path} has no output delay tables")
    return tables


# Linear interpolation between two load points misses a curved table by at most
# (x - x0)(x1 - x)/2 times the curvature, taken from the second differences next to it.
def interpolation_error(index, values, load):
    for place in range(len(index) - 1):
        if index[place] <= load <= index[place + 1]:
            break
    else:
        raise ValueError(f"load {load} fF lies outside the table {index}")
    curvature = 0.0
    for first in (place - 1, place):
        if 0 <= first and first + 2 < len(index):
            x0, x1, x2 = index[first:first + 3]
            y0, y1, y2 = values[first:first + 3]
            second = 2 * ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / (x2 - x0)
            curvature = max(curvature, abs(second))
    return (load - index[place]) * (index[place + 1] - load) / 2 * curvature


def compare(check, mode, corner, arguments):
    flat_sdc = checklib.require_file(pathlib.Path(arguments.views) / f"{checklib.DESIGN}_{mode}.sdc")
    liberty = checklib.require_file(pathlib.Path(arguments.views) / f"{checklib.DESIGN}_{mode}_{corner}.lib")
    early = checklib.require_file(pathlib.Path(arguments.views) / f"{checklib.DESIGN}_{mode}_{corner}_early.lib")
    text = flat_sdc.read_text()
    used = references(text)
    if any(len(pins) != 1 for pins in used.values()):
        raise ValueError(f"{flat_sdc}: a clock's budgets name more than one reference register")
    reference_list = " ".join(f"{clock} {{{next(iter(pins))}}}" for clock, pins in used.items())
    loads = [float(value) for value in re.findall(r"set_load -pin_load ([0-9.]+)", text)]
    if not loads:
        raise ValueError(f"{flat_sdc} loads no output")

    flat = run_session(check, "flat", mode, corner, {
        "CHECK_DATABASE": str(arguments.database), "CHECK_SPEF": str(arguments.spef),
        "CHECK_SDC": str(flat_sdc), "CHECK_REFERENCES": reference_list}, arguments.threads)
    if set(flat["reference"]) != set(used):
        raise ValueError(f"{mode} {corner}: the flat session gave no reference arrival of every clock")

    top_sdc = WORK / f"{mode}_{corner}_top.sdc"
    top_sdc.write_text(top_constraints(text, flat["reference"]))
    model = run_session(check, "model", mode, corner, {
        "CHECK_LEF": str(arguments.lef), "CHECK_LIBERTY": str(liberty), "CHECK_EARLY": str(early),
        "CHECK_TOP": str(WORK / f"{TOP}.v"),
        "CHECK_TOP_NAME": TOP, "CHECK_SDC": str(top_sdc)}, arguments.threads)
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\w+)\}\]", text, flags=re.M))
    if not clocks:
        raise ValueError(f"{flat_sdc} creates no clock on a port")
    held = {name for names in re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]*)\}\]", text, flags=re.M)
            for name in names.split()}
    return flat, model, output_tables(liberty), max(loads), clocks, held


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns.split())


# Largest change, between flat timing and the top, of the arrival at the pins that any of
# the named ports drives.
def driver_change(flat, model, ports):
    changes = []
    for key, time in flat["port"].items():
        if key[0] in ports:
            if key not in model["port"]:
                raise ValueError(f"no {key[1]} {key[2]} arrival at {key[0]} in the top")
            changes.append(abs(model["port"][key] - time))
    return max(changes, default=0.0)


# What the model can't hold, in ps, for one row of ports:
# - each port driver sees one lumped pin capacitance of the model at the top, where flat
#   timing has the port's wires and its pins' early and late capacitances, which moves the
#   clock's arrival and, for inputs, the data's. The wire from port to first pin is inside
#   the model but counted here as well;
# - the output arcs are interpolated in their load tables, and the top derates them late;
# - write_timing_model leaves a residual of its own;
# - values are rounded.
# A port that the top holds by case analysis has no arrival there. Flat timing releases
# scan_en in shift mode for the clock gates alone, so it is left out.
def bound(flat, model, tables, load, clocks, held, patterns, direction):
    limit = ROUNDING_PS + WRITER_PS + driver_change(flat, model, clocks)
    if direction == "in":
        inputs = {key[0] for key in flat["port"] if matches(key[0], patterns)} - held
        return limit + driver_change(flat, model, inputs)
    interpolation = max((interpolation_error(index, values, load + capacitance)
                         for pin, arcs in tables.items() if matches(pin, patterns)
                         for capacitance, index, values in arcs), default=0.0)
    return limit + LATE_DERATE * interpolation


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Every port with a check or a clock-to-output arc in flat timing must have it in the
# model, since the SoC leaves a port without one untimed. The group slacks can't show a
# missing port, because the worst port of the group may still be there.
def compare_arcs(check, mode, corner, flat, model):
    timed = {key for key, present in flat["arc"].items() if present}
    unnamed = sorted({port for port, _ in timed} - {port for port, _ in model["arc"]}, key=port_order)
    if unnamed:
        raise ValueError(f"{mode} {corner}: the top has no port {', '.join(unnamed)}")
    missing = [key for key in timed if not model["arc"][key]]
    for port, kind in sorted(missing, key=lambda key: (port_order(key[0]), list(ARCS).index(key[1]))):
        check.fail(f"{mode} {corner} {port}: {ARCS[kind]} in flat timing, none in the model")
    counts = []
    for kind in ARCS:
        flat_count = sum(present for (_, each), present in flat["arc"].items() if each == kind)
        model_count = sum(present for (_, each), present in model["arc"].items() if each == kind)
        counts.append(f"{kind} {flat_count}/{model_count}")
    check.say(f"{mode} {corner}: ports with arcs, flat/model: {', '.join(counts)}")
    if not missing:
        check.expect(True, f"{mode} {corner}: every port arc of flat timing is in the model")


def main():
    parser = argparse.ArgumentParser(description="Hold the timing models to flat timing of the routed block.")
    parser.add_argument("--views", default=str(checklib.BUILD / "views"))
    parser.add_argument("--database", default=str(checklib.BUILD / "6_final.odb"))
    parser.add_argument("--spef", default=str(checklib.BUILD / "6_final.spef"))
    parser.add_argument("--report", default=str(checklib.CHECKS / "model_check.txt"))
    parser.add_argument("--jobs", type=int, default=len(MODES) * len(CORNERS),
                        help="mode and corner pairs timed at once")
    parser.add_argument("--threads", type=int, default=4, help="threads of each openroad session")
    checklib.add_build_option(parser)
    arguments = parser.parse_args()

    def body(check):
        global WORK
        checklib.require_tool("openroad")
        arguments.database = checklib.require_file(arguments.database)
        arguments.spef = checklib.require_file(arguments.spef)
        arguments.lef = checklib.require_file(pathlib.Path(arguments.views) / f"{checklib.DESIGN}.lef")
        WORK = pathlib.Path(arguments.report).parent / "model_check"
        WORK.mkdir(parents=True, exist_ok=True)

        # write the top around the block
        ports = lef_ports(arguments.lef)
        write_top(WORK / f"{TOP}.v", ports, checklib.DESIGN)
        check.say(f"top {TOP} written with {len(ports)} ports")

        # time every mode and corner, flat and through the model
        pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = {pair: pool.submit(compare, check, *pair, arguments) for pair in pairs}
            results = {pair: job.result() for pair, job in jobs.items()}

        # compare each group
        lines = [f"{'mode':6} {'corner':6} {'group':9} "
                 f"{'setup flat':>10} {'model':>8} {'diff':>7}   "
                 f"{'hold flat':>10} {'model':>8} {'diff':>7}   {'bound':>6}"]
        for mode, corner in pairs:
            flat, model, tables, load, clocks, held = results[mode, corner]
            for row in ROWS:
                group, direction = row.split("/")
                limit = bound(flat, model, tables, load, clocks, held, GROUPS[group], direction)
                cells = []
                for kind in ("setup", "hold"):
                    timed = flat["slack"][row, kind][0]
                    modelled = model["slack"][row, kind][0]
                    if timed is None and modelled is None:
                        cells.append(f"{'-':>10} {'-':>8} {'-':>7}")
                        continue
                    if timed is None or modelled is None:
                        where = "the model" if timed is None else "flat timing"
                        check.fail(f"{mode} {corner} {row} {kind}: a path in {where} only")
                        cells.append(f"{timed!s:>10} {modelled!s:>8} {'':>7}")
                        continue
                    cells.append(f"{timed:10.2f} {modelled:8.2f} {modelled - timed:+7.2f}")
                    check.expect(abs(modelled - timed) <= limit,
                                 f"{mode} {corner} {row} {kind}: model {modelled:.2f} ps is within "
                                 f"{limit:.2f} ps of flat {timed:.2f} ps")
                lines.append(f"{mode:6} {corner:6} {row:9} {cells[0]}   {cells[1]}   {limit:6.2f}")

        # hold each port's arcs to flat timing
        for mode, corner in pairs:
            flat, model = results[mode, corner][:2]
            compare_arcs(check, mode, corner, flat, model)

        # write the table
        text = "\n".join(lines) + "\n"
        print(text, flush=True)
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text(text)
        check.say(f"table written to {arguments.report}")

    checklib.run("model_check", body)


if __name__ == "__main__":
    main()
