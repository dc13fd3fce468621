#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a netlist in Icarus and checks them at scan_out.

usage: scan_shift_sim.py NETLIST CHAINS [--out FOLDER] [--timeout SECONDS]
CHAINS is the chain description that flow/scan_stitch.py writes beside the placed database.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells  # noqa: E402

CHAINS = 16
PERIOD_NS = 10

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("--out", default="build/scan_sim")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--top", default="ajaccio_bg")
args = parser.parse_args()


def stop(message):
    print(f"scan_shift_sim: FAIL, {message}")
    sys.exit(1)


# chain description
chains = {}
with open(args.chains) as handle:
    for line in handle:
        if line.startswith("chain "):
            number, domain, length = line.split()[1:4]
            current = chains.setdefault(int(number), (domain, int(length), []))[2]
        elif line.strip():
            current.append(line.strip())
missing = sorted(set(range(CHAINS)) - set(chains))
if missing or len(chains) != CHAINS:
    stop(f"chains {missing} are missing from {args.chains}")
for number, (domain, length, flops) in sorted(chains.items()):
    if length != len(flops) or not flops:
        stop(f"chain {number} lists {len(flops)} flops for a length of {length}")

# top-level ports, and every scan flop of the netlist in the description
with open(args.netlist) as handle:
    netlist = handle.read()
top = re.search(rf"^module {args.top}\b.*?^endmodule", netlist, re.S | re.M)
if top is None:
    stop(f"no module {args.top} in {args.netlist}")
ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;", top.group(0), re.M)
names = {name for _, _, name in ports}
for needed in ("scan_en", "scan_mode", "scan_in", "scan_out", "clk_core", "clk_line", "clk_ring"):
    if needed not in names:
        stop(f"{args.top} has no port {needed}")
scan_flops = set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", netlist, re.M))
listed = {flop for _, _, flops in chains.values() for flop in flops}
if scan_flops != listed:
    stop(f"{len(scan_flops - listed)} scan flops of the netlist are in no chain and "
         f"{len(listed - scan_flops)} listed flops are not in the netlist")

# patterns: alternating bits for a whole chain length, then a single one at a
# time that differs from chain to chain, then zeros until it has left every chain
longest = max(length for _, length, _ in chains.values())
walk_start = longest + 2
cycles = walk_start + CHAINS + longest + 4
stimulus = [[0] * CHAINS for _ in range(cycles)]
for number in range(CHAINS):
    for cycle in range(walk_start):
        stimulus[cycle][number] = (cycle + number) & 1
    stimulus[walk_start + number][number] = 1

# every flop inverts, so scan_out shows the input of length cycles ago, inverted when the length is odd
expected = [[0] * CHAINS for _ in range(cycles)]
care = [[0] * CHAINS for _ in range(cycles)]
for number, (_, length, _) in chains.items():
    for cycle in range(length, cycles):
        expected[cycle][number] = stimulus[cycle - length][number] ^ (length & 1)
        care[cycle][number] = 1

os.makedirs(args.out, exist_ok=True)
for name, table in (("stimulus", stimulus), ("expected", expected), ("care", care)):
    with open(os.path.join(args.out, f"{name}.mem"), "w") as handle:
        for row in table:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

# after the last edge flop k of a chain holds input cycles - 1 - k, inverted k + 1 times
flop_checks = []
for number, (_, length, flops) in sorted(chains.items()):
    for position, flop in enumerate(flops):
        value = stimulus[cycles - 1 - position][number] ^ ((position + 1) & 1)
        flop_checks.append(f"    check_flop(dut.\\{flop} .QN, 1'b{value}, {number}, {position});\n")

connections = []
for direction, _, name in ports:
    if direction == "output":
        connections.append(f".{name}({'scan_out' if name == 'scan_out' else ''})")
    elif name.startswith("clk_"):
        connections.append(f".{name}(clock)")
    elif name == "scan_in":
        connections.append(f".{name}(scan_in)")
    elif name in ("scan_en", "scan_mode") or name.startswith("rst_"):
        connections.append(f".{name}(1'b1)")
    else:
        connections.append(f".{name}('0)")
bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = 0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];
  reg [{CHAINS - 1}:0] expected [0:{cycles - 1}];
  reg [{CHAINS - 1}:0] care [0:{cycles - 1}];
  integer cycle, chain, errors, compared, flop_errors;

  {args.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  task check_flop(input value, input wanted, input integer number, input integer position);
    if (value !== wanted) begin
      if (flop_errors < 20)
        $display("MISMATCH chain %0d flop %0d holds %b, expected %b", number, position, value, wanted);
      flop_errors = flop_errors + 1;
    end
  endtask

  initial begin
    $readmemb("{args.out}/stimulus.mem", stimulus);
    $readmemb("{args.out}/expected.mem", expected);
    $readmemb("{args.out}/care.mem", care);
    errors = 0;
    compared = 0;
    flop_errors = 0;

    // inputs change mid-cycle, scan_out is sampled just before the rising edge
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{PERIOD_NS / 2 - 1};
      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin
        if (care[cycle][chain]) begin
          compared = compared + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (errors < 40)
              $display("MISMATCH chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[cycle][chain]);
            errors = errors + 1;
          end
        end
      end
      #1 clock = 1'b1;
      #{PERIOD_NS / 2} clock = 1'b0;
    end

    #1;
{''.join(flop_checks)}
    $display("compared %0d scan_out bits over %0d cycles, %0d mismatches; %0d flops checked, %0d wrong",
             compared, {cycles}, errors, {len(flop_checks)}, flop_errors);
    if (errors == 0 && flop_errors == 0 && compared > 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end
endmodule
"""
bench_path = os.path.join(args.out, "scan_shift_tb.v")
with open(bench_path, "w") as handle:
    handle.write(bench)

cells = sim_cells.prepare(args.out)
models = sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".v"))
binary = os.path.join(args.out, "scan_shift.vvp")
log = os.path.join(args.out, "scan_shift.log")
print(f"scan_shift_sim: {len(chains)} chains, longest {longest}, {cycles} shift cycles")
for number, (domain, length, _) in sorted(chains.items()):
    print(f"chain {number:2d} {domain:8s} {length:5d} flops")
try:
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench_path, cells,
                                  *models, args.netlist], capture_output=True, text=True, timeout=args.timeout)
    if compile_run.returncode != 0:
        print(compile_run.stdout + compile_run.stderr[-4000:])
        stop("iverilog could not compile the bench")
    with open(log, "w") as handle:
        run = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    stop(f"time-out after {args.timeout} s")
with open(log) as handle:
    text = handle.read()
print("".join(line + "\n" for line in text.splitlines() if line.startswith(("MISMATCH", "compared", "SCAN"))), end="")
if run.returncode != 0 or "SCAN SHIFT PASS" not in text:
    stop(f"see {log}")
print("scan_shift_sim: pass")
