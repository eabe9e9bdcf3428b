#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift patterns through every chain of a netlist
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import random
import re
import shlex
import subprocess
import sys

VTS = ["R", "L", "SL"]
KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]


def fail(message):
    print("scan_shift: FAIL %s" % message)
    sys.exit(1)


# ============================================================================
# Cell models
# ============================================================================

# The kit's sequential models update in the active region, so a flop behind a
# deeper clock buffer chain would see its neighbour's new value. These update
# by nonblocking assignment and so shift exactly one stage a cycle.
SEQUENTIAL = {
    "DFFHQN": ("output logic QN, input logic D, CLK",
               "always_ff @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("output logic Q, input logic D, CLK",
              "always_ff @(posedge CLK) Q <= D;"),
    "DFFLQN": ("output logic QN, input logic D, CLK",
               "always_ff @(negedge CLK) QN <= ~D;"),
    "DFFLQ": ("output logic Q, input logic D, CLK",
              "always_ff @(negedge CLK) Q <= D;"),
    "SDFH": ("output logic QN, input logic D, SE, SI, CLK",
             "always_ff @(posedge CLK) QN <= SE ? ~SI : ~D;"),
    "SDFL": ("output logic QN, input logic D, SE, SI, CLK",
             "always_ff @(negedge CLK) QN <= SE ? ~SI : ~D;"),
    "DLL": ("output logic Q, input logic D, CLK",
            "always_latch if (!CLK) Q <= D;"),
    "DHL": ("output logic Q, input logic D, CLK",
            "always_latch if (CLK) Q <= D;"),
    "ICG": ("output logic GCLK, input logic ENA, SE, CLK",
            "logic open;\n  always_latch if (!CLK) open <= ENA | SE;\n  assign GCLK = CLK & open;"),
}

DRIVES = {
    "DFFHQN": ["x1", "x2", "x3"], "DFFHQ": ["x4"], "DFFLQN": ["x1", "x2", "x3"], "DFFLQ": ["x4"],
    "SDFH": ["x1", "x2", "x3", "x4"], "SDFL": ["x1", "x2", "x3", "x4"],
    "DLL": ["x1", "x2", "x3"], "DHL": ["x1", "x2", "x3"],
    "ICG": ["x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"],
}


PHYSICAL = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def write_models(folder, kit):
    files = []
    for group in KIT_GROUPS:
        found = glob.glob(os.path.join(kit, "asap7sc7p5t_%s_RVT_TT_*.v" % group))
        if len(found) != 1:
            fail("no single %s model in %s" % (group, kit))
        with open(found[0]) as source:
            text = source.read()
        for vt in VTS:
            path = os.path.join(folder, "cells_%s_%s.v" % (group, vt))
            with open(path, "w") as out:
                out.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + vt))
            files.append(path)

    path = os.path.join(folder, "cells_sequential.sv")
    with open(path, "w") as out:
        for vt in VTS:
            for family, (ports, body) in SEQUENTIAL.items():
                for drive in DRIVES[family]:
                    out.write("module %s%s_ASAP7_75t_%s (%s);\n  %s\nendmodule\n\n" % (
                        family, drive, vt, ports, body))
            for name in PHYSICAL:
                out.write("module %s_ASAP7_75t_%s;\nendmodule\n\n" % (name, vt))
    files.append(path)
    return files


# ============================================================================
# Testbench
# ============================================================================

def read_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        fail("%s has no module %s" % (netlist, top))
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
            match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    if not ports:
        fail("found no ports of %s" % top)
    return ports


def write_bench(path, top, ports, chains, clocks, resets, seed):
    count = len(chains)
    lengths = [chain["length"] for chain in chains]
    cycles = max(lengths) + 64
    generator = random.Random(seed)
    words = []
    for chain in range(count):
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        words.append("%d'b%s" % (cycles, "".join(str(bit) for bit in reversed(bits))))

    connections = []
    declarations = []
    for direction, width, name in ports:
        if name in clocks:
            connections.append(".%s(clock)" % name)
        elif name == "scan_en":
            connections.append(".%s(1'b1)" % name)
        elif name == "scan_in":
            connections.append(".%s(scan_in)" % name)
        elif name == "scan_out":
            connections.append(".%s(scan_out)" % name)
        elif direction == "input":
            connections.append(".%s(%s)" % (name, "'1" if name in resets else "'0"))
        else:
            declarations.append("  wire %s %s;" % (width, name))
            connections.append(".%s(%s)" % (name, name))

    text = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = %(count)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit INVERT [CHAINS] = '{%(invert)s};
  localparam logic [CYCLES-1:0] PATTERN [CHAINS] = '{
    %(words)s};

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
%(declarations)s

  %(top)s dut (
    %(connections)s
  );

  int errors  = 0;
  int checked = 0;
  logic expected;

  // One bit a cycle into each chain, set while the clock is low and checked
  // just before the next rising edge. By then a chain of L flops shows the
  // bit that entered L - 1 cycles before, whether its flops take the rising
  // or the falling edge, as long as no falling-edge flop follows a rising one.
  task automatic check_cycle(input int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      if (cycle >= LENGTH[c] - 1) begin
        expected = PATTERN[c][cycle - LENGTH[c] + 1] ^ INVERT[c];
        checked++;
        if (scan_out[c] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("scan_out[%%0d] after cycle %%0d is %%b, expected %%b", c, cycle, scan_out[c], expected);
        end
      end
    end
  endtask

  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      #2.5;
      if (t > 0)
        check_cycle(t - 1);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = PATTERN[c][t];
      end
      #2.5 clock = 1'b1;
      #5   clock = 1'b0;
    end
    #2.5;
    check_cycle(CYCLES - 1);
    if (errors != 0 || checked == 0)
      $error("SCAN SHIFT FAIL %%0d of %%0d bits wrong", errors, checked);
    else
      $display("SCAN SHIFT PASS %%0d bits through %%0d chains", checked, CHAINS);
    $finish;
  end

endmodule
""" % {
        "count": count, "cycles": cycles,
        "lengths": ", ".join(str(length) for length in lengths),
        "invert": ", ".join("1'b%d" % chain["parity"] for chain in chains),
        "words": ",\n    ".join(words),
        "declarations": "\n".join(declarations),
        "top": top,
        "connections": ",\n    ".join(connections),
    }
    with open(path, "w") as out:
        out.write(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of check_scan.py")
    parser.add_argument("--top", default="sueca_tsu")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", default=os.environ.get("SCAN_SIM", ""),
                        help="simulator command; the file list and top are appended")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--clocks", default="core_clk,apb_pclk")
    parser.add_argument("--resets", default="core_rst_n,apb_presetn")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if not args.sim:
        fail("no simulator command (--sim or SCAN_SIM)")
    for path in [args.netlist, args.chains] + args.models:
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    with open(args.chains) as source:
        chains = json.load(source)["chains"]
    if not chains or any(chain["length"] < 1 for chain in chains):
        fail("the chain report has an empty chain")

    os.makedirs(args.out, exist_ok=True)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    files = write_models(args.out, kit)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, args.top, read_ports(args.netlist, args.top), chains,
                set(args.clocks.split(",")), set(args.resets.split(",")), args.seed)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        for path in files + [os.path.abspath(p) for p in args.models] + [os.path.abspath(args.netlist), bench]:
            out.write(path + "\n")

    command = shlex.split(args.sim) + ["-f", file_list, "--top", "scan_shift_tb"]
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    passed = [line for line in text.splitlines() if "SCAN SHIFT PASS" in line]
    if result.returncode != 0 or not passed or "SCAN SHIFT FAIL" in text:
        print("\n".join(text.splitlines()[-15:]))
        fail("the simulation ended with %d; see %s" % (result.returncode, log_path))
    print("scan_shift: PASS %s" % passed[-1].split("SCAN SHIFT PASS", 1)[1].strip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
