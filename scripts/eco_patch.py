#!/usr/bin/env python3
"""ECO patch between two synthesized netlists."""

import argparse
import gzip
import pathlib
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def say(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty cells

class Cell:

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.buses = {}

    def is_buffer(self):
        return len(self.inputs) == 1 and list(self.outputs.values()) == [self.inputs[0]]


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as file:
            return file.read()
    return pathlib.Path(path).read_text()


def groups(text, keyword):
    """Yield (argument, body) for every top-level group of this keyword in text."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*([^)]*?)\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise ValueError(f"unbalanced group {keyword} {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1).strip('"'), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            for kind in ("pin", "bus"):
                for pin, pin_body in groups(body, kind):
                    if kind == "pin" and re.search(rf"\bbus\s*\(\s*{re.escape(pin)}\s*\)", body):
                        continue
                    direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                    if direction is None:
                        continue
                    width = 1
                    if kind == "bus":
                        width = bus_width(text, pin_body)
                        cell.buses[pin] = width
                    if direction.group(1) == "input":
                        cell.inputs.append(pin)
                        if re.search(r"\bclock\s*:\s*true", pin_body):
                            cell.clocks.add(pin)
                    elif direction.group(1) == "output":
                        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                        cell.outputs[pin] = function.group(1) if function and not cell.sequential else None
            if cell.buses:
                cell.sequential = True
            cells[name] = cell
    return cells


def bus_width(library, pin_body):
    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", pin_body).group(1)
    found = re.search(rf"\btype\s*\(\s*{bus_type}\s*\)\s*\{{([^}}]*)\}}", library)
    if found is None:
        raise ValueError(f"no width for bus type {bus_type}")
    return int(re.search(r"bit_width\s*:\s*(\d+)", found.group(1)).group(1))


# Boolean functions of Liberty

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()'&|01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        term = product()
        while peek() in ("+", "|", "^"):
            operator = "|" if take() in ("+", "|") else "^"
            term = f"({term} {operator} {product()})"
        return term

    def product():
        factor = unary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            factor = f"({factor} & {unary()})"
        return factor

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        token = take()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"pins['{token}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    source = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda pins: {source}", {"MASK": MASK})


# structural Verilog

class Instance:

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:

    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.read(path, cells)

    def read(self, path, cells):
        text = pathlib.Path(path).read_text()
        for kind, width, name in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):0\]\s+)?(\\\S+|\S+)\s*;", text, re.M):
            name = name.lstrip("\\")
            size = int(width) + 1 if width else 0
            self.widths[name] = size
            bits = [f"{name}[{index}]" for index in range(size)] if size else [name]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\n(.*?)\n\s*\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in cells:
                raise ValueError(f"{path}: no Liberty view of {master}")
            instance = Instance(name.lstrip("\\"), cells[master])
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\),?\s*$", body, re.M):
                bits = self.bits(expression.strip())
                if not bits:
                    continue
                width = instance.master.buses.get(pin, 1)
                if len(bits) != width:
                    raise ValueError(f"{path}: {instance.name}/{pin} has {len(bits)} bits, not {width}")
                for index, bit in enumerate(reversed(bits)):
                    key = (pin, index if pin in instance.master.buses else None)
                    instance.pins[key] = bit
                    if pin in instance.master.outputs:
                        if bit in self.drivers:
                            raise ValueError(f"{path}: {bit} has two drivers")
                        self.drivers[bit] = (instance, key)
                    else:
                        self.loads.setdefault(bit, []).append((instance, key))
            self.instances[instance.name] = instance

    def bits(self, expression):
        if expression.startswith("{"):
            items = [item.strip() for item in expression[1:-1].split(",")]
            return [bit for item in items for bit in self.bits(item)]
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F]+)", expression)
        if constant:
            width, base, digits = constant.groups()
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"const:{(value >> index) & 1}" for index in reversed(range(int(width)))]
        indexed = re.fullmatch(r"\\?(\S+?)\s*\[(\d+)\]", expression)
        if indexed and self.widths.get(indexed.group(1)):
            return [f"{indexed.group(1)}[{indexed.group(2)}]"]
        name = expression.lstrip("\\").strip()
        if name not in self.widths:
            raise ValueError(f"{self.path}: undeclared net {expression}")
        size = self.widths[name]
        return [f"{name}[{index}]" for index in reversed(range(size))] if size else [name]


# signatures

def leaf_value(key):
    return random.Random(repr(key)).getrandbits(PATTERNS)


class Simulator:

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in self.netlist.drivers:
                if current not in self.netlist.inputs:
                    raise ValueError(f"{self.netlist.path}: {current} has no driver")
                self.values[current] = leaf_value(("port", current))
                stack.pop()
                continue
            instance, key = self.netlist.drivers[current]
            if instance.master.sequential:
                self.values[current] = leaf_value(("out", instance.name, key))
                stack.pop()
                continue
            pending = [bit for pin, bit in instance.pins.items()
                       if pin[0] in instance.master.inputs and bit not in self.values]
            if pending:
                stack.extend(pending)
                continue
            pins = {pin[0]: self.values[bit] for pin, bit in instance.pins.items() if pin[0] in instance.master.inputs}
            self.values[current] = self.functions[(instance.master.name, key[0])](pins)
            stack.pop()
        return self.values[bit]


def endpoints(netlist):
    """Data endpoints: sequential inputs other than clocks, and output ports."""
    found = {}
    for instance in netlist.instances.values():
        if not instance.master.sequential:
            continue
        for key, bit in instance.pins.items():
            if key[0] in instance.master.inputs and key[0] not in instance.master.clocks:
                found[("pin", instance.name, key)] = bit
    for bit in netlist.outputs:
        found[("port", bit)] = bit
    return found


def strip_buffers(netlist, bit):
    while bit in netlist.drivers:
        instance, _ = netlist.drivers[bit]
        if not instance.master.is_buffer():
            break
        bit = instance.pins[(instance.master.inputs[0], None)]
    return bit


def clock_of(netlist, simulator, instance):
    """The clock port and, for a gated flop, its gate and the signature of its enable."""
    clock_pins = [key for key in instance.pins if key[0] in instance.master.clocks]
    bit = instance.pins[clock_pins[0]]
    gate = None
    while bit in netlist.drivers:
        driver, _ = netlist.drivers[bit]
        if driver.master.sequential:
            gate = driver
            bit = driver.pins[[key for key in driver.pins if key[0] in driver.master.clocks][0]]
        elif driver.master.is_buffer():
            bit = driver.pins[(driver.master.inputs[0], None)]
        else:
            raise ValueError(f"{netlist.path}: clock of {instance.name} passes through {driver.name}")
    if gate is None:
        return bit, None, None
    enables = [simulator.value(gate.pins[key]) for key in sorted(gate.pins, key=str)
               if key[0] in gate.master.inputs and key[0] not in gate.master.clocks]
    return bit, gate.name, tuple(enables)


# names in the database

def eco_name(name):
    head, _, last = name.rpartition(".")
    last = ("eco" if last.startswith("_") else "eco_") + last
    return f"{head}.{last}" if head else last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist that the routed database was built from")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    say(f"reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    functions = {}
    for cell in cells.values():
        for pin, function in cell.outputs.items():
            if function is not None:
                functions[(cell.name, pin)] = compile_function(function)
    say(f"{len(cells)} cells, {len(functions)} output functions")

    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    say(f"{args.old}: {len(old.instances)} cells; {args.new}: {len(new.instances)} cells")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("eco_patch: FAIL: the two netlists have different ports")
    old_values = Simulator(old, functions)
    new_values = Simulator(new, functions)

    # registers of both netlists
    old_registers = {name for name, instance in old.instances.items() if instance.master.sequential}
    new_registers = {name for name, instance in new.instances.items() if instance.master.sequential}
    gates = {name for name in new_registers if any(key[0] == "GCLK" for key in new.instances[name].pins)}
    gone = sorted(name for name in old_registers - new_registers
                  if not any(key[0] == "GCLK" for key in old.instances[name].pins))
    if gone:
        sys.exit(f"eco_patch: FAIL: {len(gone)} registers of the old netlist are gone, first {gone[0]}")
    added = sorted(name for name in new_registers - old_registers - gates)
    say(f"{len(added)} new registers")

    # compare every data endpoint
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    for key, bit in sorted(new_ends.items(), key=str):
        if key[0] == "pin" and key[1] in gates:
            continue
        if key[0] == "pin" and key[1] in added:
            changed.append((key, bit))
            continue
        if key not in old_ends:
            sys.exit(f"eco_patch: FAIL: endpoint {key} has no counterpart in the old netlist")
        if key[0] == "port":
            bit = strip_buffers(new, bit)
            old_bit = strip_buffers(old, old_ends[key])
        else:
            old_bit = old_ends[key]
        if new_values.value(bit) != old_values.value(old_bit):
            changed.append((key, bit))
    say(f"{len(changed)} endpoints change: " + ", ".join(
        key[1] if key[0] == "port" else f"{key[1]}/{key[2][0]}" for key, _ in changed if key[1] not in added))

    # check the clocks of kept registers, and find the siblings of new ones
    siblings = {}
    for name in sorted(new_registers - gates):
        root, gate, enable = clock_of(new, new_values, new.instances[name])
        if name in old_registers:
            old_root, old_gate, old_enable = clock_of(old, old_values, old.instances[name])
            if (root, enable) != (old_root, old_enable):
                sys.exit(f"eco_patch: FAIL: the clock or gate enable of {name} changes")
            continue
        clock_net = new.instances[name].pins[[key for key in new.instances[name].pins
                                              if key[0] in new.instances[name].master.clocks][0]]
        group = sorted(instance.name for instance, key in new.loads.get(clock_net, [])
                       if instance.name in old_registers and key[0] in instance.master.clocks)
        if not group:
            sys.exit(f"eco_patch: FAIL: {name} shares its clock net with no kept register")
        siblings[name] = (root, gate or "-", group)

    # collect the cones of the changed endpoints
    cone = {}
    stack = []
    for key, bit in changed:
        if key[1] not in added:
            stack.append(bit)
    for name in added:
        instance = new.instances[name]
        stack.extend(bit for key, bit in instance.pins.items()
                     if key[0] in instance.master.inputs and key[0] not in instance.master.clocks)
    while stack:
        bit = stack.pop()
        if bit.startswith("const:") or bit not in new.drivers:
            continue
        instance, _ = new.drivers[bit]
        if instance.master.sequential or instance.name in cone:
            continue
        cone[instance.name] = instance
        stack.extend(bit for key, bit in instance.pins.items() if key[0] in instance.master.inputs)

    def reference(bit):
        if bit.startswith("const:"):
            raise ValueError(f"constant {bit} in a cone; the netlist should hold tie cells")
        if bit in new.inputs and bit not in new.drivers:
            return f"port:{bit}"
        instance, key = new.drivers[bit]
        if instance.name in cone or instance.name in added:
            return f"net:{eco_name(bit)}"
        if instance.master.sequential:
            pin = key[0] if key[1] is None else f"{key[0]}[{key[1]}]"
            return f"pin:{instance.name}/{pin}"
        raise ValueError(f"{bit} is driven by {instance.name}, which is outside the cone")

    # write the patch
    lines = ["# Generated by scripts/eco_patch.py from the two synthesized netlists. Do not edit.",
             f"# old\t{args.old}", f"# new\t{args.new}"]
    for name in sorted(cone):
        instance = cone[name]
        pins = [f"{key[0]}={reference(bit) if key[0] in instance.master.inputs else 'net:' + eco_name(bit)}"
                for key, bit in sorted(instance.pins.items(), key=str)]
        lines.append("\t".join(["cell", eco_name(name), instance.master.name] + pins))
    for name in added:
        instance = new.instances[name]
        root, gate, group = siblings[name]
        pins = []
        for key, bit in sorted(instance.pins.items(), key=str):
            if key[0] in instance.master.clocks:
                continue
            pins.append(f"{key[0]}={reference(bit) if key[0] in instance.master.inputs else 'net:' + eco_name(bit)}")
        lines.append("\t".join(["register", name, instance.master.name] + pins))
        lines.append("\t".join(["clock", name, root, gate, ",".join(group)]))
    for key, bit in changed:
        if key[1] in added:
            continue
        target = f"port:{key[1]}" if key[0] == "port" else f"pin:{key[1]}/{key[2][0]}"
        lines.append("\t".join(["drive", target, reference(bit)]))
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    drives = sum(1 for key, _ in changed if key[1] not in added)
    say(f"{len(cone)} cells and {len(added)} registers to add, {drives} endpoints to drive anew")
    say(f"patch written to {args.out}")


if __name__ == "__main__":
    main()
