#!/usr/bin/env python3
"""Four-state reset simulation of a netlist in Icarus: no control output may be unknown after reset.

usage: reset_sim.py NETLIST [--out FOLDER] [--timeout SECONDS]
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells  # noqa: E402

# clocks in ps, with the reset held for four periods of the slowest clock and
# released off every edge
CLOCKS = {"clk_core": (909, ["alloc_ready", "alloc_credit"]),
          "clk_line": (6430, ["port0_data", "port1_data", "port2_data", "port3_data"]),
          "clk_ring": (10000, ["ring_out_valid", "ring_out_data"])}
RELEASE_PS = 40300
SETTLE_CYCLES = 4
RUN_PS = RELEASE_PS + 64 * 10000

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", default="build/reset_sim")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--top", default="ajaccio_bg")
args = parser.parse_args()


def stop(message):
    print(f"reset_sim: FAIL, {message}")
    sys.exit(1)


with open(args.netlist) as handle:
    netlist = handle.read()
top = re.search(rf"^module {args.top}\b.*?^endmodule", netlist, re.S | re.M)
if top is None:
    stop(f"no module {args.top} in {args.netlist}")
ports = {name: (direction, width) for direction, width, name in
         re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", top.group(0), re.M)}
checked = [name for _, names in CLOCKS.values() for name in names]
for name in list(CLOCKS) + checked + ["rst_core_n", "rst_line_n", "rst_ring_n", "scan_en", "scan_mode"]:
    if name not in ports:
        stop(f"{args.top} has no port {name}")

# every input held at a known value, resets low until the release
declarations = []
connections = []
for name, (direction, width) in ports.items():
    if direction == "output":
        declarations.append(f"  wire {width} {name};\n")
        connections.append(f".{name}({name})")
    elif name in CLOCKS or name.startswith("rst_"):
        connections.append(f".{name}({name})")
    else:
        connections.append(f".{name}('0)")

monitors = []
for clock, (period, names) in CLOCKS.items():
    high = period // 2
    group = "{" + ", ".join(names) + "}"
    monitors.append(f"""
  reg {clock} = 1'b0;
  integer {clock}_cycles = 0, {clock}_checks = 0, {clock}_unknown = 0;
  always begin
    #{high / 1000:.3f} {clock} = 1'b1;
    #{(period - high) / 1000:.3f} {clock} = 1'b0;
  end
  always @(posedge {clock}) if (released) begin
    {clock}_cycles = {clock}_cycles + 1;
    if ({clock}_cycles > {SETTLE_CYCLES}) begin
      {clock}_checks = {clock}_checks + 1;
      if (^{group} === 1'bx) begin
        if ({clock}_unknown < 10)
          $display("UNKNOWN %0d {clock} cycles after release: {' '.join(f'{name}=%h' for name in names)}", {clock}_cycles, {', '.join(names)});
        {clock}_unknown = {clock}_unknown + 1;
      end
    end
  end
""")

summary = " + ".join(f"{clock}_unknown" for clock in CLOCKS)
bench = f"""`timescale 1ns/1ps
module reset_tb;
  reg rst_core_n = 1'b0, rst_line_n = 1'b0, rst_ring_n = 1'b0;
  reg released = 1'b0;
{''.join(declarations)}{''.join(monitors)}
  {args.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    #{RELEASE_PS / 1000:.3f};
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;
    #{(RUN_PS - RELEASE_PS) / 1000:.3f};
{''.join(f'    $display("{clock}: %0d cycles after release, %0d checked, %0d with an unknown output", {clock}_cycles, {clock}_checks, {clock}_unknown);{chr(10)}' for clock in CLOCKS)}    if ({summary} == 0 && {' && '.join(f'{clock}_checks > 0' for clock in CLOCKS)})
      $display("RESET SIM PASS");
    else
      $display("RESET SIM FAIL");
    $finish;
  end
endmodule
"""
os.makedirs(args.out, exist_ok=True)
bench_path = os.path.join(args.out, "reset_tb.v")
with open(bench_path, "w") as handle:
    handle.write(bench)

cells = sim_cells.prepare(args.out)
models = sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".v"))
binary = os.path.join(args.out, "reset.vvp")
log = os.path.join(args.out, "reset.log")
print(f"reset_sim: resets low for {RELEASE_PS / 1000:.1f} ns, outputs checked from cycle {SETTLE_CYCLES + 1} "
      f"of their clock after release until {(RUN_PS - RELEASE_PS) / 1000:.0f} ns after it")
returncode, text = sim_cells.simulate("reset_tb", [bench_path, cells, *models, args.netlist], binary, log,
                                      args.timeout, stop)
print("".join(line + "\n" for line in text.splitlines() if line.startswith(("UNKNOWN", "clk_", "RESET"))), end="")
if returncode != 0 or "RESET SIM PASS" not in text:
    stop(f"see {log}")
print("reset_sim: pass")
