#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import checklib

CHAINS = 16
EXTRA_CYCLES = 64
TIMEOUT_S = 1200

TESTBENCH = r"""
`timescale 1ps/1ps

module scan_tb;
  localparam int CYCLES = @CYCLES@;

@DECLARATIONS@

  mokolo_sgm dut (
@CONNECTIONS@
  );

  // both clocks at the 10 ns shift period, in phase
  initial clk = 1'b0;
  always #5000 clk = ~clk;
  always @(clk) pclk = clk;

  integer cycle;
  integer seed = 7;

  initial begin
@IDLE@
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;

    // drive a random bit into every chain before each edge and log both ends after it
    @(negedge clk);
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      scan_in = $random(seed);
      @(posedge clk);
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT_DONE");
    $finish;
  end
endmodule
"""


def testbench(netlist, cycles):
    declarations, connections, idle = [], [], []
    for name in netlist.port_order:
        direction = netlist.ports[name]
        span = netlist.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in ("clk", "pclk", "scan_en", "rst_n", "presetn"):
            idle.append(f"    {name} = '0;")
    text = TESTBENCH.replace("@CYCLES@", str(cycles))
    text = text.replace("@DECLARATIONS@", "\n".join(declarations))
    text = text.replace("@CONNECTIONS@", ",\n".join(connections))
    return text.replace("@IDLE@", "\n".join(idle))


def write_netlist(check, database, target, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{checklib.require_file(database)}}}\n"
                      f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {{{target}}}\n")
    checklib.run_logged(check, ["openroad", "-exit", "-no_init", "-no_splash", script],
                        work / "write_netlist.log", 600)


def read_chains(path):
    chains = collections.defaultdict(list)
    lines = checklib.require_file(path).read_text().splitlines()

    # skip the title line of the hand-off view
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise ValueError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or int(fields[1]) != len(chains[int(fields[0])]):
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        # OpenDB keeps brackets in names escaped, and the Verilog writer does not
        chains[int(fields[0])].append(fields[3].replace("\\", ""))
    return chains


def trace_chain(connectivity, index):
    netlist = connectivity.netlist
    bit = ("scan_in", index)
    flops, inverters = [], 0
    while True:
        pending, found = [(bit, 0)], []
        seen = set()
        while pending:
            bit, steps = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load, pin in connectivity.loads.get(bit, []):
                if load == "port":
                    if pin[0] == "scan_out":
                        found.append((pin, steps))
                    continue
                if load == "assign":
                    pending.append((pin, steps))
                    continue
                cell = netlist.instances[load][0]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append((load, steps))
                elif re.match(r"(BUF|INV|HB)", cell):
                    for output in connectivity.outputs(load):
                        pending.append((output, steps + cell.startswith("INV")))
        if len(found) != 1:
            raise ValueError(f"chain {index} forks or stops after {len(flops)} flops")
        target, steps = found[0]
        inverters += steps
        if isinstance(target, tuple):
            return flops, inverters, target
        flops.append(target)
        bit = next(bit for bit in netlist.instances[target][1]["QN"])


def main(check):
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("database", nargs="?", default=str(checklib.BUILD / "3_place.odb"))
    parser.add_argument("--chains", default=str(checklib.BUILD / "scan_chains.tsv"))
    checklib.add_build_option(parser)
    args = parser.parse_args()

    for tool in ("openroad", "iverilog", "vvp"):
        checklib.require_tool(tool)
    work = checklib.CHECKS / "scan"
    work.mkdir(parents=True, exist_ok=True)

    # write the stitched netlist
    netlist_file = work / "scan_netlist.v"
    write_netlist(check, args.database, netlist_file, work)
    settings = checklib.flow_settings(["cell_lefs", "macro_lefs"])
    directions, _ = checklib.lef_pins(settings["cell_lefs"] + settings["macro_lefs"])
    netlist = checklib.Netlist(netlist_file)
    connectivity = checklib.Connectivity(netlist, directions)
    check.say(f"{len(netlist.instances)} instances in {netlist_file}")

    # expected length and polarity of each chain
    # Each SDFH flop gives QN, so a chain inverts once per flop and once per inverter.
    listed = read_chains(args.chains)
    expected = {}
    for index in range(CHAINS):
        flops, inverters, end = trace_chain(connectivity, index)
        same = flops == listed.get(index)
        check.expect(same and end == ("scan_out", index),
                     f"chain {index}: {len(flops)} flops from scan_in[{index}] to {end[0]}[{end[1]}]"
                     + ("" if same else ", unlike the chain file"))
        expected[index] = (len(flops), (len(flops) + inverters) % 2)
    check.expect(sorted(listed) == list(range(CHAINS)), f"the chain file lists chains 0 to {CHAINS - 1}")
    if check.failures:
        return
    cycles = max(length for length, _ in expected.values()) + EXTRA_CYCLES

    # simulate the shift
    cells = {cell for cell, _ in netlist.instances.values() if re.search(r"_ASAP7_75t_(R|L|SL)$", cell)}
    macros = {cell for cell, _ in netlist.instances.values()} - cells
    checklib.write_cell_shells(work / "cells.v", cells)
    checklib.write_fakeram_models(work / "fakeram.v")
    checklib.write_sim_netlist(netlist_file, work / "netlist.v", cells, macros)
    (work / "scan_tb.sv").write_text(testbench(netlist, cycles))
    sources = [work / "scan_tb.sv", work / "netlist.v", work / "cells.v", work / "fakeram.v"] + checklib.kit_models()
    checklib.run_logged(check, ["iverilog", "-g2012", "-o", work / "scan.vvp", *sources],
                        work / "compile.log", TIMEOUT_S)
    check.say(f"shifting {cycles} cycles")
    checklib.run_logged(check, ["vvp", "-n", work / "scan.vvp"], work / "sim.log", TIMEOUT_S)

    # compare every scan output with its input, a chain length later
    inputs, outputs = {}, {}
    done = False
    for line in (work / "sim.log").read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["SHIFT"]:
            cycle = int(words[1])
            inputs[cycle] = words[2][::-1]
            outputs[cycle] = words[3][::-1]
        elif words[:1] == ["SHIFT_DONE"]:
            done = True
    if not check.expect(done and len(inputs) == cycles, f"the simulation logged all {cycles} cycles"):
        return
    for index in range(CHAINS):
        length, inverted = expected[index]
        wrong = []
        for cycle in range(length, cycles + 1):
            sent = inputs[cycle - length + 1][index]
            wanted = str(int(sent) ^ inverted)
            if outputs[cycle][index] != wanted:
                wrong.append(cycle)
        compared = cycles - length + 1
        check.expect(not wrong, f"scan_out[{index}] returns {compared} bits after {length} cycles"
                     + (", inverted" if inverted else "")
                     + (f" ({len(wrong)} differ, first at cycle {wrong[0]})" if wrong else ""))


if __name__ == "__main__":
    checklib.run("scan_shift", main)
