import collections
import json
import math
import re
import sys

import odb
from openroad import Design, Tech

source, cells_pattern, map_path, chains_in, leaves_path, target, chains_out = sys.argv[1:8]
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


taps = {}
tap_root = db.findMaster("BUFx12f_ASAP7_75t_SL")
tap_leaf = db.findMaster("BUFx4f_ASAP7_75t_SL")
if tap_root is None or tap_leaf is None:
    sys.exit("eco_apply: no tap buffer master")


def new_tap(master, net, x, y):
    index = counts["taps"]
    buffer = odb.dbInst_create(block, master, f"eco_tap_{index}")
    out = odb.dbNet_create(block, f"eco_tap_net_{index}")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(out)
    buffer.setLocation(int(x), int(y))
    buffer.setPlacementStatus("PLACED")
    counts["taps"] += 1
    counts["cells"] += 1
    return out


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0].getInst() if len(drivers) == 1 else None


lane_cells = {}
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
            nets[port] = net

    # cells and their nets; registers become scan flops under their names in the patched design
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

    # Where the frozen driver of pop reads late (or that of late reads pop), as in one lane of
    # release 1.0, it reads the frozen net instead, so that the path does not cross the added gate
    # twice. The ECO makes pop = F(late | drop) | drop, which equals F(late) | drop for any F: both
    # are F(late) without a drop and 1 with one.
    for output, other in (("pop", "late"), ("late", "pop")):
        driver = driver_of(nets[f"frozen_{output}"])
        for iterm in driver.getITerms():
            if iterm.isInputSignal() and iterm.getNet() == nets[other]:
                iterm.disconnect()
                iterm.connect(nets[f"frozen_{other}"])
                moved_pins += 1
                print(f"eco_apply: {driver.getName()}, the frozen driver of {lane}{output}, reads the frozen {other}")

    # First places: each cell at the weighted mean of the other pins on its nets (a clique model,
    # each net weighted by one over its pins less one), where the existing cells of the port's
    # slice stay fixed and the added cells move, until the places settle. Cells outside the slice
    # are left out, since a register that takes PROFILE_SEL or the SRAM's write from the middle of
    # the block would otherwise land on a macro.
    slice_prefix = lane.split("/")[0] + "/"
    names = {inst.getName() for inst, _ in created}
    position = {}
    links = {}
    for inst, flop in created:
        fixed = []
        moving = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net == nets.get("clk"):
                continue
            others = [other for other in net.getITerms() if other.getInst() != inst]
            if not others:
                continue
            weight = 1.0 / len(others)
            for other in others:
                other_name = other.getInst().getName()
                if other_name in names:
                    moving.append((other_name, weight))
                elif other.getInst().getPlacementStatus() in ("PLACED", "LOCKED", "FIRM") and \
                        other_name.startswith(slice_prefix):
                    fixed.append((location(other.getInst()), weight))
        links[inst.getName()] = (fixed, moving)
        if fixed:
            total = sum(weight for _, weight in fixed)
            position[inst.getName()] = (sum(p[0] * w for p, w in fixed) / total, sum(p[1] * w for p, w in fixed) / total)
    if not position:
        sys.exit(f"eco_apply: no added cell of {lane} reaches a cell of its slice")
    centre = (sum(p[0] for p in position.values()) / len(position), sum(p[1] for p in position.values()) / len(position))
    for name in names:
        position.setdefault(name, centre)
    for _ in range(60):
        moved = {}
        for name in names:
            fixed, moving = links[name]
            points = [(p, w) for p, w in fixed] + [(position[other], w) for other, w in moving]
            total = sum(w for _, w in points)
            moved[name] = (sum(p[0] * w for p, w in points) / total, sum(p[1] * w for p, w in points) / total) \
                if points else centre
        position = moved
    for inst, flop in created:
        x, y = position[inst.getName()]
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
    lane_cells[lane] = (created, position, nets)


# Taps. A net of release 1.0 driven from outside the lane's slice (PROFILE_SEL and the profile
# SRAM's write) reaches the lanes through a buffer beside its driver and one at the middle of each
# lane's loads, so that the driver takes one added load and each long wire one buffer; in the first
# trial the SRAM's write enable took 92 fF and 1.4 ns of slew at SS, and in the second one shared
# buffer still left 417 ps at the lanes. A net driven inside the slice with more than four added
# loads reaches them through one buffer beside its driver; in the second trial a position bit
# took 17 added loads and 342 ps of slew. So does a net whose driver is a cell of the smallest drive
# (x1 or xp) with an added load more than WEAK_REACH_UM from it: in run eco_k's placement lane 3's
# room, from an INVx1 in the staging FIFO, took three added loads up to 70 um away, 22 fF, and
# 349 ps of slew, on the frozen path into the lane's ctx_words (-79 ps at placement).
WEAK_REACH_UM = 30.0
WEAK_DRIVER = re.compile(r"(x1|xp\d+)_ASAP7_75t_(R|L|SL)$")
added_names = set()
for created, _, _ in lane_cells.values():
    added_names.update(inst.getName() for inst, _ in created)
roots = {}
tapped = collections.Counter()
for lane, (created, position, nets) in sorted(lane_cells.items()):
    slice_prefix = lane.split("/")[0] + "/"
    for port, net in sorted(nets.items()):
        if port == "clk" or net.getName().startswith(lane + "eco_"):
            continue
        driver = driver_of(net)
        if driver is None or driver.getName() in added_names:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and
                 iterm.getInst().getName() in added_names and iterm.getInst().getName().startswith(lane)]
        if not loads:
            continue
        outside = not driver.getName().startswith(slice_prefix)
        far = max(math.dist(location(driver), position[iterm.getInst().getName()]) for iterm in loads) / 1000
        weak = WEAK_DRIVER.search(driver.getMaster().getName()) is not None and far > WEAK_REACH_UM
        if not outside and len(loads) <= 4 and not weak:
            continue
        tapped["weak"] += weak and len(loads) <= 4 and not outside
        x, y = location(driver)
        if outside:
            if net.getName() not in roots:
                roots[net.getName()] = new_tap(tap_root, net, x, y)
            points = [position[iterm.getInst().getName()] for iterm in loads]
            out = new_tap(tap_leaf, roots[net.getName()], sum(p[0] for p in points) / len(points),
                          sum(p[1] for p in points) / len(points))
            tapped["lane"] += 1
        else:
            out = new_tap(tap_leaf, net, x, y)
            tapped["local"] += 1
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(out)
print(f"eco_apply: {len(roots)} nets from outside the slices through a root tap and {tapped['lane']} lane taps, "
      f"{tapped['local']} nets of the slices through a local tap ({tapped['weak']} of them for a weak driver's far loads)")


# Scan and clock. The added registers are spread over the chains of their clock so that the chains
# stay balanced (check_scan allows one register of difference). A register goes right behind a
# chained register of release 1.0 within LOCAL_UM of it, on that register's leaf of the core's
# register tree and its scan enable, so that the link into it stays inside one leaf; of those, a
# leaf no later at FF than the registers that feed it is taken, the earliest first, since in the
# second trial a leaf 19 ps later than its launching leaf (with OCV, 54 ps) missed hold by 12.7 ps. At most LEAF_MAX added registers go to a
# leaf. The chains in the middle of the block pass no lane, so the registers left over go there in
# one row a chain, behind the chained register nearest to their lane, with a buffer beside each end
# of the two long links; the row runs from the latest leaf to the earliest, so that each link inside
# it launches no earlier than it captures.
# A leaf whose registers capture with less than HOLD_GUARD_PS of hold at FF, or launch paths with
# less than SETUP_GUARD_PS of setup at SS, takes no added register, since the added load makes the
# leaf later (3.3 ps on a leaf with two added registers in run eco_d, which turned 4.4 ps of setup
# into a miss).
# A register's leaf is then the one, of those allowed, whose nearest register of release 1.0 lies
# closest to the register's place, with a leaf later than the register's feeding clock counted as
# LATE_UM_PER_PS further: in run eco_f, which took the earliest leaf within LOCAL_UM, an added
# register lay 27 um from its leaf's nearest register at the median (71 um at most), leaf nets
# grew by up to 10 fF, and clknet_leaf_320_clk_core_regs came 6.2 ps later at front_valid of lane
# 1, which had 6.6 ps of hold in release 1.0 and missed by 1.0 ps. The place stage mends the
# added registers' own hold with buffers in front of their inputs. A leaf also needs
# REACH_PS_PER_UM more hold for each um from its nearest register to the added one.
LOCAL_UM = 40.0
HOLD_GUARD_PS = 5.0
SETUP_GUARD_PS = 8.0
LATE_UM_PER_PS = 1.0
REACH_PS_PER_UM = 0.15
# A leaf takes up to LEAF_MAX added registers, each asking REGISTER_PS more of its hold: in run eco_f
# the leaves near the lanes ran out at two each, and the last registers of a lane went to leaves
# up to 100 um away.
LEAF_MAX = 4
REGISTER_PS = 1.0
# A leaf takes at most FAR_MAX registers more than SHARE_UM from its nearest register: in run
# eco_g four registers of lane 3's copy of P, 40 um from clknet_leaf_164_clk_core_regs's nearest
# register, took that leaf's slew at copy_counts[13] to 62.4 ps at TT against 60 ps.
SHARE_UM = 15.0
FAR_MAX = 2
leaf_far = collections.Counter()
leaf_arrival = {}
leaf_hold = {}
guarded = set()
with open(leaves_path) as handle:
    for line in handle:
        name, arrival, _, hold, setup = line.split()
        leaf_arrival[name] = float(arrival)
        leaf_hold[name] = float(hold)
        if float(hold) < HOLD_GUARD_PS or float(setup) < SETUP_GUARD_PS:
            guarded.add(name)
tree_leaves = {name for name in leaf_arrival if re.fullmatch(r"clknet_leaf_\d+_clk_core_regs", name)}
eligible = tree_leaves - guarded
if not eligible:
    sys.exit(f"eco_apply: {leaves_path} names no leaf of the core's register tree with the margins")
print(f"eco_apply: {len(eligible)} of {len(tree_leaves)} leaves of the core's register tree may take a register "
      f"({len(tree_leaves & guarded)} kept off with hold under {HOLD_GUARD_PS:.0f} ps or setup under "
      f"{SETUP_GUARD_PS:.0f} ps)")

domains = {}
for index, (header, members) in enumerate(chains):
    domains.setdefault(header.split()[2], []).append(index)
core = domains["clk_core"]
flop_total = sum(len(chains[index][1]) for index in core) + counts["flops"]
base, extra = divmod(flop_total, len(core))
ranked_chains = sorted(core, key=lambda index: -len(chains[index][1]))
quota = {index: base + (1 if rank < extra else 0) - len(chains[index][1]) for rank, index in enumerate(ranked_chains)}
if min(quota.values()) < 0:
    sys.exit("eco_apply: the chains cannot be balanced")

instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
chain_of = {}
linked = []
for index in core:
    members = chains[index][1]
    for offset, name in enumerate(members[:-1]):
        inst = instances.get(name)
        after = instances.get(members[offset + 1])
        if inst is None or after is None:
            sys.exit(f"eco_apply: chain {index} names {name}, which the database lacks")
        chain_of[name] = index
        qn = inst.findITerm("QN").getNet()
        if qn is not None and after.findITerm("SI").getNet() == qn:
            linked.append((location(inst), index, name, inst))
local = [item for item in linked if item[3].findITerm("CLK").getNet() is not None and
         item[3].findITerm("CLK").getNet().getName() in eligible]
leaf_points = collections.defaultdict(list)
for inst in block.getInsts():
    clock = inst.findITerm("CLK") if inst.getMaster().getName().startswith("SDFH") else None
    if clock is not None and clock.getNet() is not None and clock.getNet().getName() in eligible:
        leaf_points[clock.getNet().getName()].append(location(inst))
leaf_nets = {name: block.findNet(name) for name in leaf_points}
leaf_enable = {}
for inst in block.getInsts():
    clock = inst.findITerm("CLK") if inst.getMaster().getName().startswith("SDFH") else None
    if clock is not None and clock.getNet() is not None and clock.getNet().getName() in leaf_points:
        enable = inst.findITerm("SE").getNet()
        if enable is not None:
            leaf_enable.setdefault(clock.getNet().getName(), enable)

# the earliest clock at FF among the registers of release 1.0 that reach a register's D through
# added cells and up to three cells of release 1.0; a leaf no later than that keeps those paths'
# hold, which in the third trial's placement missed by up to 17 ps from the lane's front arrival
# into early_position
def fan_in_arrival(flop):
    found = []
    pending = [(flop.findITerm("D").getNet(), 0)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        driver = driver_of(net)
        if driver is None:
            continue
        clock = driver.findITerm("CLK")
        if clock is not None:
            if driver.getName() not in added_names and clock.getNet() is not None and \
                    clock.getNet().getName() in leaf_arrival:
                found.append(leaf_arrival[clock.getNet().getName()])
            continue
        frozen = driver.getName() not in added_names
        if frozen and depth >= 3:
            continue
        for iterm in driver.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and not iterm.getNet().isSpecial():
                pending.append((iterm.getNet(), depth + (1 if frozen else 0)))
    return min(found) if found else math.inf


# A register's clock arrival on a leaf: the leaf's mean at FF plus the wire from the leaf's buffer,
# about 0.0055 ps per square um (in the third trial a register 51.5 um from its leaf's buffer took
# 14.7 ps on that wire, missed hold by 14.5 ps, and lengthened the leaf for its other registers).
leaf_buffer = {}
for name in leaf_points:
    driver = driver_of(leaf_nets[name])
    if driver is None:
        sys.exit(f"eco_apply: leaf {name} has no driver")
    leaf_buffer[name] = location(driver)


def arrival_at(leaf, here):
    return leaf_arrival[leaf] + 0.0055 * (math.dist(leaf_buffer[leaf], here) / 1000) ** 2


def reach_um(leaf, here):
    return min(math.dist(point, here) for point in leaf_points[leaf]) / 1000


def leaf_allowed(leaf, here):
    reach = reach_um(leaf, here)
    if reach > SHARE_UM and leaf_far[leaf] >= FAR_MAX:
        return False
    return leaf_added[leaf] < LEAF_MAX and leaf_hold[leaf] >= HOLD_GUARD_PS + REACH_PS_PER_UM * reach + \
        REGISTER_PS * (leaf_added[leaf] + 1)


def leaf_take(leaf, here):
    leaf_added[leaf] += 1
    leaf_far[leaf] += reach_um(leaf, here) > SHARE_UM


def leaf_key(leaf, target, here, distance):
    arrival = arrival_at(leaf, here)
    return (reach_um(leaf, here) + LATE_UM_PER_PS * max(0.0, arrival - target), distance)


behind = collections.defaultdict(list)
left = collections.defaultdict(list)
targets = {}
# the registers with the earliest feeding clock choose first
order = []
for lane, (created, position, nets) in sorted(lane_cells.items()):
    for inst, flop in created:
        if flop:
            targets[inst.getName()] = fan_in_arrival(inst)
            order.append((targets[inst.getName()], lane, inst.getName(), inst, position))
order.sort(key=lambda entry: entry[:3])
reaches = []
for hold_target, lane, _, inst, position in order:
    here = position[inst.getName()]
    near = [item for item in local if math.dist(item[0], here) <= LOCAL_UM * 1000 and quota[item[1]] > 0 and
            leaf_allowed(item[3].findITerm("CLK").getNet().getName(), here)]
    if not near:
        left[lane].append(inst)
        continue
    point, index, name, register = min(near, key=lambda item: leaf_key(
        item[3].findITerm("CLK").getNet().getName(), hold_target, here, math.dist(item[0], here)))
    clock = register.findITerm("CLK").getNet()
    quota[index] -= 1
    reaches.append(reach_um(clock.getName(), here))
    leaf_take(clock.getName(), here)
    inst.findITerm("CLK").connect(clock)
    enable = register.findITerm("SE").getNet()
    inst.findITerm("SE").connect(enable if enable is not None else scan_enable)
    behind[name].append(inst)
local_count = sum(len(flops) for flops in behind.values())

# the rows of the registers left over, a chain with room at a time, from the lane nearest to it
rows = 0
# a long link has a buffer beside each end, slow ones, for hold
link_driver = db.findMaster("BUFx4f_ASAP7_75t_R")
link_load = db.findMaster("BUFx2_ASAP7_75t_R")
def reach(lane, index):
    centre_x = sum(location(inst)[0] for inst in left[lane]) / len(left[lane])
    centre_y = sum(location(inst)[1] for inst in left[lane]) / len(left[lane])
    return min(((math.dist(item[0], (centre_x, centre_y)), item) for item in linked if item[1] == index),
               key=lambda pair: pair[0])


while any(left.values()) and any(quota[index] > 0 for index in core):
    # the chain with room that loses most if its nearest lane with registers left serves another
    # chain first, and that lane
    lanes = [lane for lane in left if left[lane]]
    options = {index: sorted(((reach(lane, index), lane) for lane in lanes), key=lambda pair: pair[0][0])
               for index in core if quota[index] > 0}
    index = max(options, key=lambda index: (options[index][1][0][0] - options[index][0][0][0])
                if len(options[index]) > 1 else math.inf)
    (distance, item), lane = options[index][0]
    take = min(quota[index], len(left[lane]))
    row = left[lane][:take]
    left[lane] = left[lane][take:]
    quota[index] -= take
    for inst in row:
        here = location(inst)
        reach_leaf = {name: reach_um(name, here) for name in leaf_points if leaf_allowed(name, here)}
        if not reach_leaf:
            sys.exit(f"eco_apply: no leaf may take {inst.getName()}")
        leaves = sorted(reach_leaf, key=reach_leaf.get)[:8]
        clock = leaf_nets[min(leaves, key=lambda name: leaf_key(name, targets[inst.getName()], here, reach_leaf[name]))]
        reaches.append(reach_um(clock.getName(), here))
        leaf_take(clock.getName(), here)
        inst.findITerm("CLK").connect(clock)
        inst.findITerm("SE").connect(leaf_enable.get(clock.getName(), scan_enable))
    row.sort(key=lambda inst: -arrival_at(inst.findITerm("CLK").getNet().getName(), location(inst)))
    members = chains[index][1]
    after = instances[members[members.index(item[2]) + 1]]
    behind[item[2]].extend([(link_driver, item[3]), (link_load, row[0])] + row +
                           [(link_driver, row[-1]), (link_load, after)])
    rows += 1
    print(f"eco_apply: a row of {take} registers of {lane} into chain {index}, {distance / 1000:.0f} um from the lane")
if any(left.values()):
    sys.exit(f"eco_apply: {sum(len(flops) for flops in left.values())} added registers find no chain with room")

for name, flops in behind.items():
    register = instances[name]
    out_net = register.findITerm("QN").getNet()
    index = chain_of[name]
    members = chains[index][1]
    offset = members.index(name)
    after = instances[members[offset + 1]]
    after_si = after.findITerm("SI")
    previous = out_net
    for inst in flops:
        if isinstance(inst, tuple):
            x, y = location(inst[1])
            previous = new_tap(inst[0], previous, x, y)
            continue
        inst.findITerm("SI").connect(previous)
        qn = inst.findITerm("QN")
        if qn.getNet() is None:
            qn.connect(odb.dbNet_create(block, f"{inst.getName().split('/')[0]}/u_lane/eco_scan_{inst.getId()}"))
        previous = qn.getNet()
    after_si.disconnect()
    after_si.connect(previous)
    members[offset + 1:offset + 1] = [inst.getName().replace("\\", "") for inst in flops if not isinstance(inst, tuple)]
reaches.sort()
print(f"eco_apply: an added register lies {reaches[len(reaches) // 2]:.1f} um from its leaf's nearest other register "
      f"at the median, {reaches[-1]:.1f} um at most")
print(f"eco_apply: {local_count} added registers each behind a chained register within {LOCAL_UM:.0f} um, "
      f"{counts['flops'] - local_count} in {rows} rows with buffered links")

lengths = [len(chains[index][1]) for index in core]
print(f"eco_apply: {counts['flops']} added registers behind {len(behind)} chained registers in "
      f"{sum(1 for index in core if any(n in behind for n in chains[index][1]))} chains; "
      f"clk_core chains {min(lengths)} to {max(lengths)} long")
for lane, (created, _, _) in sorted(lane_cells.items()):
    print(f"eco_apply: {lane}: {len(created)} cells, {sum(1 for _, flop in created if flop)} registers")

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
