import collections
import json
import math
import re
import sys

import odb
from openroad import Design, Tech

source, cells_pattern, map_path, chains_in, target, chains_out = sys.argv[1:7]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
mapping = json.load(open(map_path))


def db_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def parse_module(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s+(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells.append((master, name.lstrip("\\"), {pin: net.strip().lstrip("\\") for pin, net in pins.items()}))
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"eco_apply: {path} has an assign")
    return cells


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


scan_enable = block.findBTerm("scan_en").getNet()
leaf_flops = []
for inst in block.getInsts():
    clock = inst.findITerm("CLK")
    if clock is not None and clock.getNet() is not None and \
            re.fullmatch(r"clknet_leaf_\d+_clk_core_regs", clock.getNet().getName()) and \
            inst.getMaster().getName().startswith("SDFH"):
        leaf_flops.append((location(inst), clock.getNet(), inst.findITerm("SE").getNet()))

chains = []
with open(chains_in) as handle:
    for line in handle:
        if line.startswith("chain"):
            chains.append([line.rstrip("\n"), []])
        elif line.strip():
            chains[-1][1].append(line.strip())

counts = collections.Counter()
leaf_added = collections.Counter()
moved_pins = 0


# A net driven from outside the lane's slice (PROFILE_SEL and the profile SRAM's write) reaches
# the four lanes through one buffer beside its driver, so that the driver of release 1.0 takes a
# single added load instead of four long wires; in the first trial the SRAM's write enable took
# 92 fF and 1.4 ns of slew at SS.
taps = {}
tap_master = db.findMaster("BUFx6f_ASAP7_75t_SL")


def tap(net, lane):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    slice_prefix = lane.split("/")[0] + "/"
    if len(drivers) != 1 or drivers[0].getInst().getName().startswith(slice_prefix):
        return net
    if net.getName() not in taps:
        buffer = odb.dbInst_create(block, tap_master, f"eco_tap_{len(taps)}")
        out = odb.dbNet_create(block, f"eco_tap_net_{len(taps)}")
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(out)
        x, y = location(drivers[0].getInst())
        buffer.setLocation(int(x), int(y))
        buffer.setPlacementStatus("PLACED")
        taps[net.getName()] = out
        counts["cells"] += 1
    return taps[net.getName()]

for module, entry in sorted(mapping.items()):
    lane = entry["lane"]
    port_nets = entry["nets"]
    cells = parse_module(cells_pattern.replace("LANE", module[-1]))

    # ports: existing nets, or new nets for the frozen drivers of pop and late and the lane's
    # loads of head_ok
    nets = {}
    for port, net_name in port_nets.items():
        if net_name.startswith("eco:"):
            old = block.findNet(net_name[4:])
            new = odb.dbNet_create(block, f"{lane}eco_{port}")
            if port.startswith("frozen_"):
                drivers = [iterm for iterm in old.getITerms() if iterm.isOutputSignal()]
                if len(drivers) != 1:
                    sys.exit(f"eco_apply: {old.getName()} has {len(drivers)} drivers")
                drivers[0].disconnect()
                drivers[0].connect(new)
                moved_pins += 1
            else:
                loads = [iterm for iterm in old.getITerms()
                         if iterm.isInputSignal() and iterm.getInst().getName().startswith(lane)]
                if not loads:
                    sys.exit(f"eco_apply: {old.getName()} has no load in {lane}")
                for iterm in loads:
                    iterm.disconnect()
                    iterm.connect(new)
                    moved_pins += 1
            nets[port] = new
        else:
            net = block.findNet(net_name)
            if net is None:
                sys.exit(f"eco_apply: no net {net_name}")
            nets[port] = tap(net, lane) if port != "clk" else net

    # cells and their nets; registers become scan flops under their names in the patched design
    anchors = collections.defaultdict(list)
    created = []
    for index, (master_name, name, pins) in enumerate(cells):
        flop = master_name.startswith("DFFHQN")
        if flop:
            master_name = master_name.replace("DFFHQNx1", "SDFHx1")
            inst_name = db_name(lane + name.replace("u_test.", ""))
        else:
            inst_name = f"{lane}eco_{index}"
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"eco_apply: no master {master_name}")
        inst = odb.dbInst_create(block, master, inst_name)
        if inst is None:
            sys.exit(f"eco_apply: cannot create {inst_name}")
        for pin, net_name in pins.items():
            if net_name in ("clk",) and flop:
                continue
            net = nets.get(net_name)
            if net is None:
                net = odb.dbNet_create(block, f"{lane}eco_net_{len(nets)}")
                nets[net_name] = net
            inst.findITerm(pin).connect(net)
        created.append((inst, flop))
        counts["flops" if flop else "cells"] += 1

    # first places: the mean of the existing cells of the port's slice on each cell's nets, then of
    # its neighbours. Cells outside the slice are left out, since a register that takes
    # PROFILE_SEL or the SRAM's write from the middle of the block would otherwise land on a macro.
    position = {}
    slice_prefix = lane.split("/")[0] + "/"
    for inst, flop in created:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            for other in net.getITerms():
                if other.getInst().getPlacementStatus() in ("PLACED", "LOCKED", "FIRM") and \
                        other.getInst().getName().startswith(slice_prefix):
                    points.append(location(other.getInst()))
        if points:
            position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    anchored = set(position)
    centre = (sum(p[0] for p in position.values()) / len(position), sum(p[1] for p in position.values()) / len(position))
    for _ in range(20):
        for inst, flop in created:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial():
                    continue
                for other in net.getITerms():
                    if other.getInst().getName() in position and other.getInst() != inst:
                        points.append(position[other.getInst().getName()])
            if inst.getName() not in anchored:
                position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                    if points else centre
    for inst, flop in created:
        x, y = position[inst.getName()]
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")

    # each register to a nearby leaf of the register tree, at most two added to a leaf, and to
    # that leaf's scan enable
    for inst, flop in created:
        if not flop:
            continue
        here = position[inst.getName()]
        ranked = sorted(leaf_flops, key=lambda item: math.dist(item[0], here))
        seen = []
        for point, clock, enable in ranked:
            if clock.getName() in seen:
                continue
            seen.append(clock.getName())
            if leaf_added[clock.getName()] < 2:
                break
        inst.findITerm("CLK").connect(clock)
        inst.findITerm("SE").connect(enable if enable is not None else scan_enable)
        leaf_added[clock.getName()] += 1

    # scan: the lane's new registers in a row, spliced in behind the nearest register of a chain
    # ordered by clock leaf, so that most links of the row join registers of one leaf; a link
    # between leaves missed hold at FF by 12 ps in the first trial
    leaf_x = collections.defaultdict(list)
    for inst, flop in created:
        if flop:
            leaf_x[inst.findITerm("CLK").getNet().getName()].append(position[inst.getName()][0])
    flops = sorted((inst for inst, flop in created if flop),
                   key=lambda inst: (sum(leaf_x[inst.findITerm("CLK").getNet().getName()]) /
                                     len(leaf_x[inst.findITerm("CLK").getNet().getName()]),
                                     inst.findITerm("CLK").getNet().getName(), position[inst.getName()]))
    chained = {name: (index, offset) for index, (_, names) in enumerate(chains) for offset, name in enumerate(names)}
    ranked = sorted((inst for inst in block.getInsts() if inst.getName().replace("\\", "") in chained and
                     inst.getName().startswith(lane)), key=lambda inst: math.dist(location(inst), centre))
    if not ranked:
        sys.exit(f"eco_apply: no chained register in {lane}")
    before = ranked[0]
    chain_index, offset = chained[before.getName().replace("\\", "")]
    names = chains[chain_index][1]
    after_name = names[offset + 1] if offset + 1 < len(names) else None
    out_net = before.findITerm("QN").getNet()
    after_si = None
    if after_name is not None:
        after = block.findInst(db_name(after_name))
        after_si = after.findITerm("SI")
        if after_si.getNet() != out_net:
            sys.exit(f"eco_apply: {after_name} does not follow {before.getName()} in its chain")
    else:
        sys.exit(f"eco_apply: {before.getName()} ends its chain")
    previous = out_net
    for inst in flops:
        inst.findITerm("SI").connect(previous)
        qn = inst.findITerm("QN")
        if qn.getNet() is None:
            qn.connect(odb.dbNet_create(block, f"{lane}eco_scan_{inst.getId()}"))
        previous = qn.getNet()
    after_si.disconnect()
    after_si.connect(previous)
    names[offset + 1:offset + 1] = [inst.getName().replace("\\", "") for inst in flops]
    print(f"eco_apply: {lane}: {len(created)} cells, {len(flops)} registers behind {before.getName()} in chain {chain_index}")

with open(chains_out, "w") as handle:
    for header, names in chains:
        head = header.split()
        head[-1] = str(len(names))
        handle.write(" ".join(head) + "\n")
        for name in names:
            handle.write(f"  {name}\n")
print(f"eco_apply: {counts['cells']} cells and {counts['flops']} registers added, {moved_pins} pins moved, "
      f"{len(leaf_added)} clock leaves take new registers (at most {max(leaf_added.values())})")
design.writeDb(target)
