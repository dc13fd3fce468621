#!/usr/bin/env python3
"""Power of the whole sign-off run's workload split by clock domain, with the macros apart.

Each register and clock cell takes the clock port that its clock pin traces back to, through
buffers and clock gates. Each other cell takes the domain of the registers whose data input cone
it lies in (the first one found walking back from the registers); cells that reach no register
(port buffers of outputs, tie cells) are counted as such. The SRAM macros are a row of their own.

Run inside openroad: openroad -python scripts/power_by_domain.py 6_final.odb power/instances.tsv
"""

import collections
import csv
import sys

from openroad import Design, Tech

CLOCKS = ("clk_core", "clk_line", "clk_ring")

database, table = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


def fail(message):
    print(f"power_by_domain: FAIL {message}")
    sys.exit(1)


def is_register(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


clock_of_net = {}


def trace_clock(net):
    trail = []
    found = None
    while net is not None and found is None:
        name = net.getName()
        if name in clock_of_net:
            found = clock_of_net[name]
            break
        trail.append(name)
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getName() in CLOCKS]
        if ports:
            found = ports[0]
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        pins = [iterm for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = pins[0].getNet() if pins else None
    for name in trail:
        clock_of_net[name] = found
    return found


domain = {}
registers = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        domain[inst.getName()] = "macros"
    elif is_register(inst) or master.getName().startswith("ICG"):
        pin = inst.findITerm("CLK")
        net = pin.getNet() if pin is not None else None
        domain[inst.getName()] = trace_clock(net) if net is not None else None
        if is_register(inst):
            registers.append(inst)

# clock buffers: their output net is a clock net of a known clock
for inst in block.getInsts():
    if inst.getName() in domain or not inst.getMaster().getName().startswith("BUF"):
        continue
    output = inst.findITerm("Y")
    if output is not None and output.getNet() is not None and output.getNet().getName() in clock_of_net:
        domain[inst.getName()] = clock_of_net[output.getNet().getName()]

# data cones, walked back from every register's inputs
for register in registers:
    clock = domain.get(register.getName())
    pending = [iterm.getNet() for iterm in register.getITerms()
               if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK" and iterm.getNet() is not None]
    while pending:
        net = pending.pop()
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if inst.getName() in domain or is_register(inst) or inst.getMaster().isBlock():
            continue
        domain[inst.getName()] = clock
        pending += [iterm.getNet() for iterm in inst.getITerms()
                    if iterm.isInputSignal() and iterm.getNet() is not None]

with open(table) as handle:
    rows = list(csv.reader(handle, delimiter="\t"))
if len(rows) < 2:
    fail(f"{table} holds no instance rows")
header = [name.lower() for name in rows[0]]
name_column = next((index for index, name in enumerate(header) if "inst" in name or name == "name"), None)
power_column = next((index for index, name in enumerate(header) if "total" in name), None)
if name_column is None or power_column is None:
    fail(f"no instance or total power column in {table}: {rows[0]}")

by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
totals = collections.Counter()
unmatched = 0
for row in rows[1:]:
    name = row[name_column].replace("\\", "")
    try:
        power = float(row[power_column])
    except ValueError:
        fail(f"unparsed power '{row[power_column]}' for {name}")
    inst = by_name.get(name)
    if inst is None:
        unmatched += 1
        totals["not in the database"] += power
        continue
    totals[domain.get(inst.getName()) or "reaches no register"] += power

total = sum(totals.values())
unit = header[power_column]
print(f"power_by_domain: {len(rows) - 1} instances, {unmatched} not found in the database, column '{rows[0][power_column]}'")
for key in list(CLOCKS) + ["macros", "reaches no register", "not in the database"]:
    if key in totals:
        print(f"  {key:22s} {totals[key]:12.4g} ({100 * totals[key] / total:5.1f}%)")
print(f"  {'total':22s} {total:12.4g} ({unit})")
