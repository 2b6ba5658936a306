# Common check routines

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGN = "mokolo_sgm"


# build, sources and work folders
# --build is read here, ahead of each script's own parser, because the scripts take their
# defaults from these folders. A build named after the design with a suffix (the ECO's
# build/mokolo_sgm_1_1) gets checks with the same suffix (build/checks_1_1).
def build_folders(argv):
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--build")
    chosen, _ = parser.parse_known_args(argv)
    if chosen.build is None:
        return None, pathlib.Path("build") / DESIGN, pathlib.Path(""), pathlib.Path("build") / "checks"
    build = pathlib.Path(chosen.build)
    sources = build / "src" if (ROOT / build / "src").is_dir() else pathlib.Path("")
    if build.name.startswith(DESIGN):
        checks = build.parent / ("checks" + build.name[len(DESIGN):])
    else:
        checks = build.parent / f"checks_{build.name}"
    return chosen.build, build, sources, checks


BUILD_OPTION, BUILD, SOURCES, CHECKS = build_folders(sys.argv[1:])


def add_build_option(parser):
    parser.add_argument("--build", metavar="DIR",
                        help=f"build folder to check (default: build/{DESIGN}); the constraints come from "
                             "DIR/src where it exists, and work files go to a checks folder beside DIR")


# the option again, for a session that a script starts
def build_arguments():
    return [] if BUILD_OPTION is None else ["--build", BUILD_OPTION]


# constraints of one mode, from the build's own sources where it has them
def mode_sdc(settings, mode):
    modes = settings["mode_sdcs"]
    return str(SOURCES / dict(zip(modes[0::2], modes[1::2]))[mode])


class Check:

    def __init__(self, name):
        self.name = name
        self.failures = []
        self.started = time.monotonic()

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def expect(self, passed, text):
        self.say(("ok: " if passed else "FAIL: ") + text)
        if not passed:
            self.failures.append(text)
        return passed

    def fail(self, text):
        return self.expect(False, text)

    def finish(self):
        seconds = time.monotonic() - self.started
        if self.failures:
            print(f"{self.name}: FAIL ({len(self.failures)} failed, {seconds:.0f} s)", flush=True)
            sys.exit(1)
        print(f"{self.name}: PASS ({seconds:.0f} s)", flush=True)
        sys.exit(0)


def run(name, body):
    os.chdir(ROOT)
    check = Check(name)
    if BUILD_OPTION is not None:
        constraints = "the checkout's constraints" if SOURCES == pathlib.Path("") \
            else f"constraints from {SOURCES / 'constraints'}"
        check.say(f"build {BUILD}, {constraints}, work files in {CHECKS}")
    try:
        body(check)
    except SystemExit:
        raise
    except BaseException as error:
        traceback.print_exc()
        check.fail(f"stopped by {type(error).__name__}: {error}")
    check.finish()


def require_tool(tool):
    path = shutil.which(tool)
    if path is None:
        raise RuntimeError(f"{tool} is not on PATH")
    return path


def require_file(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"missing {path}")
    return path


# flow settings

def flow_settings(names):
    if "FLOW_HOME" not in os.environ:
        raise RuntimeError("FLOW_HOME is not set, so the kit can't be found")
    # A build with sources of its own reads its own settings, as its flow did.
    setup = SOURCES / "flow" / DESIGN / "setup.tcl"
    if not (ROOT / setup).is_file():
        setup = pathlib.Path("flow") / DESIGN / "setup.tcl"
    lines = [f"cd {{{ROOT}}}", f"source {{{setup}}}"]
    for name in names:
        lines.append(f'puts "{name}\\t[join ${name} \\x1f]"')
    result = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True,
                            text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"reading setup.tcl failed: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1f") if value else []
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"setup.tcl has no {', '.join(missing)}")
    return settings


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise ValueError(f"unreadable layer range {text!r}")
    return int(match.group(1)), int(match.group(2))


# OpenROAD

# run the calling script again inside openroad's Python, which has OpenDB
def reenter_openroad(timeout=1800):
    try:
        import odb  # noqa
        return
    except ImportError:
        pass
    name = pathlib.Path(sys.argv[0]).stem
    script = str(pathlib.Path(sys.argv[0]).resolve())
    command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", script, *sys.argv[1:]]
    try:
        code = subprocess.run(command, env=dict(os.environ, PYTHONUNBUFFERED="1"), timeout=timeout).returncode
        reason = f"openroad stopped with exit code {code}"
    except FileNotFoundError:
        code, reason = None, "openroad is not on PATH"
    except subprocess.TimeoutExpired:
        code, reason = None, f"openroad ran past {timeout} s"

    # A crash of openroad itself leaves no verdict, so give one here.
    if code not in (0, 1):
        print(f"{name}: FAIL ({reason})", flush=True)
        code = 1
    sys.exit(code)


_sessions = []


def open_database(path):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    # keep both alive, or the database goes with them
    _sessions.append((tech, design))
    design.evalTclString(f"read_db {{{require_file(path)}}}")
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    return design, block


# evaluate Tcl and give back what it printed
def tcl_quiet(design, command):
    return design.evalTclString(
        f"sta::with_output_to_variable captured {{{command}}}; return $captured")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# LEF pin directions

def lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in require_file(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, blocks


# structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s]")


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate-level module: its ports, wires and instances, with nets split to bits.

    A bit is (name, index) for a bit of a vector and (name, None) for a scalar, so an
    escaped scalar such as \\a[3] never meets bit 3 of a vector a.
    """

    def __init__(self, path):
        text = require_file(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.assigns = []
        self.module = None
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"netlist: expected {token!r}, found {found!r} near token {self.position}")

    def parse(self):
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                if self.module is not None:
                    raise ValueError("netlist holds more than one module; a flat netlist is expected")
                self.module = unescape(self.next())
                self.skip_header()
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                self.assignment()
            elif token == "endmodule":
                continue
            else:
                self.instance(token)

    def skip_header(self):
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                token = self.next()
                if token != ",":
                    self.port_order.append(unescape(token))
            self.next()
        self.expect(";")

    def declaration(self, kind):
        span = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            span = (msb, lsb)
        while True:
            name = unescape(self.next())
            if span is not None:
                self.ranges[name] = span
            if kind != "wire":
                self.ports[name] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise ValueError(f"netlist: bad declaration of {name}")

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise ValueError("netlist: bad concatenation")
        if "'" in token:
            width, _, value = token.partition("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base in "sS":
                base, digits = digits[0].lower(), digits[1:]
            bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
            if bits_per_digit is None:
                number = format(int(digits), "b")
            else:
                number = "".join(format(int(digit, 16), f"0{bits_per_digit}b")
                                 if digit not in "xXzZ" else digit.lower() * bits_per_digit
                                 for digit in digits)
            count = int(width) if width else len(number)
            number = number.rjust(count, "0")[-count:]
            return [("1'b" + digit, None) for digit in number]
        name = unescape(token)
        if self.position < len(self.tokens) and self.peek() == "[":
            self.next()
            first = int(self.next())
            if self.peek() == ":":
                self.next()
                last = int(self.next())
                self.expect("]")
                step = -1 if first >= last else 1
                return [(name, index) for index in range(first, last + step, step)]
            self.expect("]")
            return [(name, first)]
        return self.bits_of(name)

    def assignment(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            raise ValueError("netlist: assignment of unequal widths")
        self.assigns.extend(zip(source, target))

    def instance(self, cell):
        cell = unescape(cell)
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.next()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = unescape(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.next()
        self.expect(";")
        if name in self.instances:
            raise ValueError(f"netlist: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            if self.ports.get(name) == direction:
                bits.extend(self.bits_of(name))
        return bits


def is_constant(bit):
    return bit[0].startswith("1'b")


class Connectivity:

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        unknown = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise ValueError(f"{cell} has no pin {pin} in its LEF")
                for bit in bits:
                    if is_constant(bit):
                        continue
                    if direction == "OUTPUT":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        if unknown:
            raise ValueError(f"cells missing from the LEF files: {', '.join(sorted(unknown))}")
        for source, target in netlist.assigns:
            self.driver[target] = ("assign", source)
            if not is_constant(source):
                self.loads.setdefault(source, []).append(("assign", target))
        for bit in netlist.port_bits("input"):
            self.driver[bit] = ("port", bit)
        for bit in netlist.port_bits("output"):
            self.loads.setdefault(bit, []).append(("port", bit))

    def outputs(self, name):
        cell, pins = self.netlist.instances[name]
        return [bit for pin, bits in pins.items() for bit in bits
                if self.driver.get(bit) == (name, pin)]


# Icarus cell library

STDCELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                 "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def kit_models():
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    return [require_file(kit / name) for name in STDCELL_FILES]


def write_cell_shells(path, cells):
    """Write a shell for every cell used, around the kit's RVT model of the same function.

    The kit ships RVT models only, so every flavour maps onto them. The netlist copy
    names each cell sim_<cell>. A flop's output gets 1 ps of delay, because zero-delay
    flops race the gated clocks: a clock through an ICG reaches its flops a delta later
    than an ungated one, and its flops would capture the new value of an ungated neighbour.
    """
    ports = {}
    for model in kit_models():
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", model.read_text(), flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^\s*endmodule",
                                 text, flags=re.M | re.S):
            name, port_list, body = match.group(1), match.group(3) or "", match.group(4)
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, flags=re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            names = [port.strip() for port in port_list.split(",") if port.strip()]
            ports[name] = [(port, directions[port]) for port in names]
    lines = ["`timescale 1ps/1ps", ""]
    for cell in sorted(cells):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in ports:
            raise ValueError(f"no kit model for {cell}")
        port_names = [port for port, _ in ports[base]]
        lines.append(f"module sim_{cell} ({', '.join(port_names)});")
        for port, direction in ports[base]:
            lines.append(f"  {direction} {port};")
        delayed = SEQUENTIAL.match(cell) is not None
        connections = []
        for port, direction in ports[base]:
            if delayed and direction == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #1 {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def write_sim_netlist(source, target, cells, macros):
    pattern = re.compile(r"^(\s*)(\S+)(\s+\S+\s*\()", flags=re.M)
    used = set()

    def rename(match):
        cell = match.group(2)
        if cell in cells:
            used.add(cell)
            return f"{match.group(1)}sim_{cell}{match.group(3)}"
        return match.group(0)

    text = pattern.sub(rename, require_file(source).read_text())
    pathlib.Path(target).write_text(text)
    return used


def write_fakeram_models(path):
    """Write behavioural SRAM models that replace a word on a write.

    The kit's fakeram model ORs new data into the word, so it is not used. An enable,
    write or address that is unknown while enabled makes the read word, or the whole
    memory on a write, unknown. Without the enable, the read word holds.
    """
    blocks = []
    for bits in (256, 32):
        blocks.append(f"""
module fakeram7_256x{bits} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [{bits - 1}:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [{bits - 1}:0] wd_in;
  input clk;
  input ce_in;
  reg [{bits - 1}:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'bx || ce_in === 1'bz) begin
      rd_out <= #1 {{{bits}{{1'bx}}}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) memory[word] <= {{{bits}{{1'bx}}}};
      end
    end else if (ce_in) begin
      if (^addr_in === 1'bx) begin
        rd_out <= #1 {{{bits}{{1'bx}}}};
        if (we_in !== 1'b0) begin
          for (word = 0; word < 256; word = word + 1) memory[word] <= {{{bits}{{1'bx}}}};
        end
      end else begin
        if (we_in === 1'b1) begin
          memory[addr_in] <= wd_in;
        end else if (we_in !== 1'b0) begin
          memory[addr_in] <= {{{bits}{{1'bx}}}};
        end
        rd_out <= #1 memory[addr_in];
      end
    end
  end
endmodule
""")
    pathlib.Path(path).write_text("`timescale 1ps/1ps\n" + "".join(blocks))


def run_logged(check, command, log, timeout):
    check.say(f"running {' '.join(str(part) for part in command[:3])} ... (log {log})")
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(part) for part in command], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{command[0]} ran past {timeout} s")
    check.say(f"{command[0]} finished in {time.monotonic() - started:.0f} s")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        raise RuntimeError(f"{command[0]} exited with {result.returncode}:\n" + "\n".join(tail))
