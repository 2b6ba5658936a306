#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import checklib

CONTROL = {"cost_ready": "clk", "dsp_valid": "clk", "apb_pready": "pclk", "apb_pslverr": "pclk"}
WIDTH = 3
HEIGHT = 2
TIMEOUT_S = 900

# PENALTY with P1 10, P2 120 (the reset values) and CONF_MIN 16
PENALTY = 0x0010780A

TESTBENCH = r"""
`timescale 1ps/1ps

module xprop_tb;
  localparam int WIDTH = @WIDTH@;
  localparam int HEIGHT = @HEIGHT@;
  localparam int BEATS = WIDTH * HEIGHT * 2 * 8;

@DECLARATIONS@

  mokolo_sgm dut (
@CONNECTIONS@
  );

  // clocks, the core's at 940 ps so that both halves are whole picoseconds
  initial clk = 1'b0;
  always #470 clk = ~clk;
  initial pclk = 1'b0;
  always #2000 pclk = ~pclk;

  // count the cycles after each reset and flag unknown control outputs
  integer core_cycles = 0;
  integer apb_cycles = 0;
  integer unknown = 0;
  integer results = 0;
  bit core_out = 1'b0;
  bit apb_out = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) core_out <= 1'b1;
    if (core_out) core_cycles <= core_cycles + 1;
    if (core_out && dsp_valid === 1'b1 && dsp_ready === 1'b1) results <= results + 1;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b1) apb_out <= 1'b1;
    if (apb_out) apb_cycles <= apb_cycles + 1;
  end

  always @(negedge clk) begin
    if (core_out && ^{cost_ready, dsp_valid} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 20) $display("XPROP unknown at %0t ps, core cycle %0d: cost_ready=%b dsp_valid=%b",
                                  $time, core_cycles, cost_ready, dsp_valid);
    end
  end

  always @(negedge pclk) begin
    if (apb_out && ^{apb_pready, apb_pslverr} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 20) $display("XPROP unknown at %0t ps, APB cycle %0d: apb_pready=%b apb_pslverr=%b",
                                  $time, apb_cycles, apb_pready, apb_pslverr);
    end
  end

@DATA_MONITOR@
  // APB access, zero wait states expected
  task automatic apb_access(input bit write, input [7:0] address, input [31:0] data, output [31:0] read_data);
    integer wait_cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && wait_cycles < 16) begin
      wait_cycles = wait_cycles + 1;
      @(posedge pclk);
    end
    read_data = apb_prdata;
@READ_CHECK@
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // wait for a STATUS bit
  task automatic wait_status(input integer bit_index, output bit seen);
    logic [31:0] status;
    integer tries;
    seen = 1'b0;
    for (tries = 0; tries < 64 && !seen; tries = tries + 1) begin
      apb_access(1'b0, 8'h10, 32'h0, status);
      seen = status[bit_index] === 1'b1;
    end
  endtask

  integer beat;
  integer stream_end;
  integer seed = 1;
  bit configured;
  bit running;
  logic [31:0] ignored;

  initial begin
@IDLE@
    rst_n = 1'b0;
    presetn = 1'b0;

    // hold both resets for eight APB cycles, then release each on its own clock
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge clk);

    // configure and start a small frame
    apb_access(1'b1, 8'h04, WIDTH, ignored);
    apb_access(1'b1, 8'h08, HEIGHT, ignored);
@PENALTY_WRITE@
    apb_access(1'b1, 8'h00, 32'h1, ignored);
    wait_status(1, configured);
    apb_access(1'b1, 8'h00, 32'h2, ignored);
    wait_status(2, running);
    $display("XPROP configured=%0d running=%0d", configured, running);
@REGISTER_READS@

    // stream the frame with random costs and random output stalls
    beat = 0;
    stream_end = core_cycles + 4000;
    while (running && beat < BEATS && core_cycles < stream_end) begin
      @(negedge clk);
      cost_valid = 1'b1;
      cost_data = {$random(seed), $random(seed)};
      cost_stripe = (beat / 8) % 2;
      cost_row_end = (beat % 8 == 7) && ((beat / 16) % WIDTH == WIDTH - 1);
      dsp_ready = $random(seed) % 4 != 0;
      @(posedge clk);
      if (cost_ready === 1'b1) beat = beat + 1;
    end
    @(negedge clk);
    cost_valid = 1'b0;
    dsp_ready = 1'b1;
    repeat (400) @(posedge clk);
@DATA_SUMMARY@
    $display("XPROP_SUMMARY core_cycles=%0d apb_cycles=%0d unknown=%0d beats=%0d results=%0d configured=%0d running=%0d",
             core_cycles, apb_cycles, unknown, beat, results, configured, running);
    $finish;
  end
endmodule
"""

# result words and APB read words, checked with --data-outputs
DATA_PARTS = {
    "DATA_MONITOR": r"""  // flag unknown result words while dsp_valid is high
  integer data_unknown = 0;
  integer flagged = 0;
  logic [31:0] penalty;
  logic [31:0] identity;

  always @(negedge clk) begin
    if (core_out && dsp_valid === 1'b1 && ^dsp_data === 1'bx) begin
      data_unknown = data_unknown + 1;
      if (data_unknown <= 20) $display("XPROP unknown result at %0t ps, core cycle %0d: dsp_data=%b",
                                       $time, core_cycles, dsp_data);
    end
  end

  always @(posedge clk) begin
    if (core_out && dsp_valid === 1'b1 && dsp_ready === 1'b1 && dsp_data[7] === 1'b1) flagged <= flagged + 1;
  end

""",
    "READ_CHECK": r"""    if (!write && ^read_data === 1'bx) begin
      data_unknown = data_unknown + 1;
      if (data_unknown <= 20) $display("XPROP unknown read data at %0t ps, address %h: apb_prdata=%b",
                                       $time, address, read_data);
    end
""",
    "PENALTY_WRITE": r"""    apb_access(1'b1, 8'h0C, 32'h@PENALTY@, ignored);
""",
    "REGISTER_READS": r"""    apb_access(1'b0, 8'h0C, 32'h0, penalty);
    apb_access(1'b0, 8'h14, 32'h0, identity);
    $display("XPROP read PENALTY=%h ID=%h", penalty, identity);
""",
    "DATA_SUMMARY": r"""    $display("XPROP_DATA unknown=%0d flagged=%0d", data_unknown, flagged);
""",
}


def testbench(netlist, data_outputs):
    declarations, connections, idle = [], [], []
    for name in netlist.port_order:
        direction = netlist.ports[name]
        span = netlist.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in ("clk", "pclk", "rst_n", "presetn"):
            value = "1'b1" if name == "dsp_ready" else "'0"
            idle.append(f"    {name} = {value};")
    text = TESTBENCH
    for name, part in DATA_PARTS.items():
        text = text.replace(f"@{name}@\n", part if data_outputs else "")
    text = text.replace("@PENALTY@", f"{PENALTY:08x}")
    text = text.replace("@WIDTH@", str(WIDTH)).replace("@HEIGHT@", str(HEIGHT))
    text = text.replace("@DECLARATIONS@", "\n".join(declarations))
    text = text.replace("@CONNECTIONS@", ",\n".join(connections))
    return text.replace("@IDLE@", "\n".join(idle))


def main(check):
    parser = argparse.ArgumentParser(description="Four-state simulation of the netlist through reset")
    parser.add_argument("netlist", nargs="?", default=str(checklib.BUILD / "1_synth.v"))
    parser.add_argument("--data-outputs", action="store_true",
                        help="also require known dsp_data while dsp_valid is high and known APB read data")
    checklib.add_build_option(parser)
    args = parser.parse_args()

    checklib.require_tool("iverilog")
    checklib.require_tool("vvp")
    work = checklib.CHECKS / "xprop"
    work.mkdir(parents=True, exist_ok=True)

    check.say(f"reading {args.netlist}")
    netlist = checklib.Netlist(args.netlist)
    missing = [port for port in CONTROL if netlist.ports.get(port) != "output"]
    if not check.expect(not missing, f"the netlist has the control outputs {', '.join(CONTROL)}"):
        return
    cells = {cell for cell, _ in netlist.instances.values() if re.search(r"_ASAP7_75t_(R|L|SL)$", cell)}
    macros = {cell for cell, _ in netlist.instances.values()} - cells
    unknown_macros = macros - {"fakeram7_256x256", "fakeram7_256x32"}
    if unknown_macros:
        raise ValueError(f"no model for {', '.join(sorted(unknown_macros))}")

    # write the simulation sources
    checklib.write_cell_shells(work / "cells.v", cells)
    checklib.write_fakeram_models(work / "fakeram.v")
    checklib.write_sim_netlist(args.netlist, work / "netlist.v", cells, macros)
    (work / "xprop_tb.sv").write_text(testbench(netlist, args.data_outputs))
    check.say(f"{len(netlist.instances)} instances of {len(cells)} cell types, sources in {work}")

    # compile and run
    sources = [work / "xprop_tb.sv", work / "netlist.v", work / "cells.v", work / "fakeram.v"] + checklib.kit_models()
    checklib.run_logged(check, ["iverilog", "-g2012", "-o", work / "xprop.vvp", *sources],
                        work / "compile.log", TIMEOUT_S)
    checklib.run_logged(check, ["vvp", "-n", work / "xprop.vvp"], work / "sim.log", TIMEOUT_S)

    # judge the log
    log = (work / "sim.log").read_text(errors="replace").splitlines()
    for line in log:
        if line.startswith("XPROP"):
            check.say(line)
    summary = next((line for line in log if line.startswith("XPROP_SUMMARY")), None)
    if not check.expect(summary is not None, "the simulation reached its end"):
        return
    figures = dict(field.split("=") for field in summary.split()[1:])
    beats = WIDTH * HEIGHT * 2 * 8
    check.expect(figures["configured"] == "1" and figures["running"] == "1",
                 "the core took the configuration and START over APB")
    check.expect(int(figures["beats"]) == beats and int(figures["results"]) == beats // 8,
                 f"{figures['beats']} of {beats} beats went in and {figures['results']} of {beats // 8} results came out")
    check.expect(figures["unknown"] == "0",
                 f"no control output is X or Z after reset ({figures['unknown']} samples were, "
                 f"over {figures['core_cycles']} core and {figures['apb_cycles']} APB cycles)")

    # result and read data
    if args.data_outputs:
        data = next((line for line in log if line.startswith("XPROP_DATA")), None)
        if not check.expect(data is not None, "the simulation counted unknown data"):
            return
        counts = dict(field.split("=") for field in data.split()[1:])
        check.expect(counts["unknown"] == "0",
                     f"no result word while dsp_valid is high and no APB read word is X or Z "
                     f"({counts['unknown']} samples were)")


if __name__ == "__main__":
    checklib.run("xprop_sim", main)
