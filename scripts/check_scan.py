#!/usr/bin/env python3
"""Scan chain rules on a stitched database.

Run inside openroad: openroad -python scripts/check_scan.py 3_place.odb constraints/ajaccio_bg_shift.sdc
"""

import collections
import re
import sys

import odb
from openroad import Design, Tech

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def chain_plan(path):
    with open(path) as handle:
        text = handle.read()
    plan = {}
    for match in re.finditer(r"^set (\w+)_chains \{([\d ]*)\}", text, re.M):
        for number in match.group(2).split():
            plan[int(number)] = f"clk_{match.group(1)}"
    return plan


def source_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net, cache):
    """The clock input port behind a pin, through buffers and clock gates, else None."""
    seen = []
    while net is not None and net.getName() not in cache:
        seen.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            cache[net.getName()] = ports[0]
            break
        source = source_of(net)
        master = source.getInst().getMaster().getName() if source else ""
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"^(BUF|HB)", master) else None
        net = source.getInst().findITerm(pin).getNet() if pin else None
    found = cache.get(net.getName()) if net is not None else None
    for name in seen:
        cache[name] = found
    return found


def foreign_data(flop, domain, clocks, cone_cache):
    """True when a register or macro of another clock reaches the flop's D through logic."""
    start = flop.findITerm("D").getNet()
    if start is None:
        return False
    todo = [start]
    seen = set()
    while todo:
        net = todo.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getName() in cone_cache:
            if cone_cache[net.getName()] - {domain}:
                return True
            continue
        source = source_of(net)
        if source is None:
            continue
        inst = source.getInst()
        master = inst.getMaster().getName()
        if inst.isBlock() or SEQUENTIAL.match(master):
            pins = ("rclk",) if inst.findITerm("rclk") else ("clk", "CLK")
            launch = {clock_port(inst.findITerm(pin).getNet(), clocks)
                      for pin in pins if inst.findITerm(pin) and inst.findITerm(pin).getNet()}
            cone_cache[net.getName()] = launch
            if launch - {domain}:
                return True
            continue
        todo.extend(iterm.getNet() for iterm in inst.getITerms()
                    if iterm.isInputSignal() and iterm.getNet() is not None)
    return False


def next_links(net):
    """Scan inputs and scan outputs fed by a net through buffers, with the inversions on the way."""
    found = []
    todo = [(net, 0)]
    while todo:
        net, inversions = todo.pop()
        found.extend((bterm, inversions) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out"))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append((iterm, inversions))
            elif PASS_THROUGH.match(master):
                output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    todo.append((output.getNet(), inversions + master.startswith("INV")))
    return found


def check(block, plan, fail):
    """Traces every chain; returns {number: (domain, flops, inversions)}."""
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    ports_in, ports_out = (sorted(int(match.group(1)) for match in
                                  (re.fullmatch(rf"scan_{side}\[(\d+)\]", bterm.getName()) for bterm in block.getBTerms())
                                  if match) for side in ("in", "out"))
    if ports_in != list(range(16)) or ports_out != list(range(16)):
        fail(f"scan ports in {ports_in}, out {ports_out}, not 16 each")
    if sorted(plan) != list(range(16)):
        fail(f"the shift constraints assign chains {sorted(plan)}, not 0 to 15")

    clocks = {}
    cone_cache = {}
    chained = collections.Counter()
    chains = {}
    for number in ports_in:
        port = block.findBTerm(f"scan_in[{number}]")
        flops = []
        inversions = 0
        links = next_links(port.getNet()) if port.getNet() is not None else []
        end = None
        while True:
            if len(links) != 1:
                where = flops[-1].getName() if flops else port.getName()
                fail(f"chain {number}: {where} feeds {len(links)} scan inputs or ports, not one")
                break
            link, inverted = links[0]
            inversions += inverted
            if isinstance(link, odb.dbBTerm):
                end = link.getName()
                break
            flop = link.getInst()
            if chained[flop.getName()]:
                fail(f"chain {number}: {flop.getName()} is reached a second time")
                break
            chained[flop.getName()] += 1
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
            links = next_links(net) if net is not None else []
        if end != f"scan_out[{number}]":
            fail(f"chain {number} ends at {end or 'no port'}, not scan_out[{number}]")

        # one clock, the one the shift constraints give
        domains = collections.Counter(clock_port(flop.findITerm("CLK").getNet(), clocks) for flop in flops)
        if len(domains) != 1:
            fail(f"chain {number} mixes clocks {dict(domains)}")
        domain = next(iter(domains), None)
        if domain != plan.get(number):
            fail(f"chain {number} is on {domain}, the shift constraints give {plan.get(number)}")
        if flops and foreign_data(flops[-1], domain, clocks, cone_cache):
            fail(f"chain {number} ends on {flops[-1].getName()}, which captures another clock's data")
        chains[number] = (domain, flops, inversions)

    unchained = sorted(set(scan_flops) - set(chained))
    if unchained:
        fail(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    for domain in sorted(set(plan.values())):
        lengths = [len(chains[number][1]) for number in chains if chains[number][0] == domain]
        if lengths and max(lengths) - min(lengths) > 1:
            fail(f"{domain} chain lengths {min(lengths)} to {max(lengths)}, not balanced")
    return chains


if __name__ == "__main__":
    faults = []

    def fail(message):
        faults.append(message)
        print(f"FAIL {message}")

    tech, design, block = load(sys.argv[1])
    chains = check(block, chain_plan(sys.argv[2]), fail)
    print(f"scan {sys.argv[1]}")
    for number, (domain, flops, inversions) in sorted(chains.items()):
        print(f"chain {number:2d} {domain or '-':8s} {len(flops):5d} flops, {inversions} inversions besides QN")
    if faults:
        print(f"check_scan: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_scan: pass")
