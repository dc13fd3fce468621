#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a netlist in Icarus and checks them at scan_out.

usage: scan_shift_sim.py NETLIST CHAINS [--out FOLDER] [--timeout SECONDS]
CHAINS is the chain description that flow/scan_stitch.py writes beside the placed database.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells  # noqa: E402

CHAINS = 16
PERIOD_NS = 10
SNAPSHOTS = 11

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

# patterns: a burst of alternating bits, a single one at a time that differs
# from chain to chain, and a fill that differs by chain and position, so that
# the last snapshots of every chain tell each flop from its neighbours
longest = max(length for _, length, _ in chains.values())
burst = 32
walk_start = burst + 4
fill_start = walk_start + CHAINS + 4
cycles = longest + fill_start + SNAPSHOTS
stimulus = [[0] * CHAINS for _ in range(cycles)]
for number in range(CHAINS):
    for cycle in range(burst):
        stimulus[cycle][number] = (cycle + number) & 1
    stimulus[walk_start + number][number] = 1

    # x^11 + x^9 + 1, whose 11-bit windows never repeat within a chain
    state = number + 1
    for cycle in range(fill_start, cycles):
        bit = ((state >> 10) ^ (state >> 8)) & 1
        state = ((state << 1) | bit) & 0x7FF
        stimulus[cycle][number] = bit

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

# after edge e flop k of a chain holds the input of cycle e - k, inverted k + 1 times
states = []
loads = []
for number, (_, length, flops) in sorted(chains.items()):
    with open(os.path.join(args.out, f"chain{number}.mem"), "w") as handle:
        for edge in range(cycles - SNAPSHOTS, cycles):
            bits = [stimulus[edge - position][number] ^ ((position + 1) & 1) for position in range(length)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    pins = ", ".join(f"dut.\\{flop} .QN" for flop in reversed(flops))
    states.append(f"  wire [{length - 1}:0] state_{number} = {{{pins}}};\n"
                  f"  reg [{length - 1}:0] snapshot_{number} [0:{SNAPSHOTS - 1}];\n")
    loads.append(f'    $readmemb("{args.out}/chain{number}.mem", snapshot_{number});\n')
checks = "".join(f"""        if (state_{number} !== snapshot_{number}[snapshot])
          for (position = 0; position < {length}; position = position + 1)
            if (state_{number}[position] !== snapshot_{number}[snapshot][position]) begin
              if (flop_errors < 20)
                $display("MISMATCH chain {number} flop %0d holds %b after edge %0d, expected %b",
                         position, state_{number}[position], cycle, snapshot_{number}[snapshot][position]);
              flop_errors = flop_errors + 1;
            end
""" for number, (_, length, _) in sorted(chains.items()))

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
  integer cycle, chain, errors, compared, flop_errors, snapshot, position;
{''.join(states)}
  {args.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    $readmemb("{args.out}/stimulus.mem", stimulus);
    $readmemb("{args.out}/expected.mem", expected);
    $readmemb("{args.out}/care.mem", care);
{''.join(loads)}    errors = 0;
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

      // every flop's state after each of the last edges
      snapshot = cycle - {cycles - SNAPSHOTS};
      if (snapshot >= 0) begin
{checks}      end
    end

    $display("compared %0d scan_out bits over %0d cycles, %0d mismatches; %0d flops compared after each of the last %0d edges, %0d mismatches",
             compared, {cycles}, errors, {sum(length for _, length, _ in chains.values())}, {SNAPSHOTS}, flop_errors);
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
returncode, text = sim_cells.simulate("scan_shift_tb", [bench_path, cells, *models, args.netlist], binary, log,
                                      args.timeout, stop)
print("".join(line + "\n" for line in text.splitlines() if line.startswith(("MISMATCH", "compared", "SCAN"))), end="")
if returncode != 0 or "SCAN SHIFT PASS" not in text:
    stop(f"see {log}")
print("scan_shift_sim: pass")
