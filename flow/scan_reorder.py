import collections
import math
import sys

import odb
from openroad import Design, Tech

source, target, chain_source, chain_target = sys.argv[1:5]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def stop(message):
    sys.exit(f"scan_reorder: {message}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def serpentine(points):
    # points are (key, x, y); bands about as tall as the points are far apart
    xs = [point[1] for point in points]
    ys = [point[2] for point in points]
    area = max(max(xs) - min(xs), 1) * max(max(ys) - min(ys), 1)
    row = block.getRows()[0].getSite().getHeight()
    band = max(row, round(math.sqrt(3 * area / len(points)) / row) * row)
    bands = collections.defaultdict(list)
    for point in points:
        bands[int((point[2] - min(ys)) // band)].append(point)
    order = []
    for index, group in sorted(bands.items()):
        group.sort(key=lambda point: point[1], reverse=index % 2 == 0)
        order.extend(point[0] for point in group)
    return order


# chains as the stitch left them
chains = []
with open(chain_source) as handle:
    for line in handle:
        if line.startswith("chain "):
            _, number, domain, length = line.split()
            chains.append((int(number), domain, int(length), []))
        elif line.strip():
            chains[-1][3].append(line.strip())

# within each chain, registers on one clock leaf follow each other, the leaves in a serpentine
# over their centres; the first and last register keep their places, so the scan ports and
# the rule on the chain's last flop are untouched
by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
moved = 0
for number, domain, length, names in chains:
    insts = []
    for name in names:
        inst = by_name.get(name)
        if inst is None:
            stop(f"chain {number}: no instance {name}")
        insts.append(inst)
    if len(insts) != length:
        stop(f"chain {number}: {len(insts)} registers, the description says {length}")
    middle = insts[1:-1]
    leaves = collections.defaultdict(list)
    for inst in middle:
        net = inst.findITerm("CLK").getNet()
        leaves[net.getName() if net else ""].append(inst)
    groups = []
    for leaf, members in leaves.items():
        x = sum(centre(inst)[0] for inst in members) / len(members)
        y = sum(centre(inst)[1] for inst in members) / len(members)
        inner = serpentine([(inst, *centre(inst)) for inst in members]) if len(members) > 1 else members
        groups.append((inner, x, y))
    order = [insts[0]] + [inst for inner in serpentine(groups) for inst in inner] + [insts[-1]]
    for previous, inst in zip(order, order[1:]):
        link = previous.findITerm("QN").getNet()
        if link is None:
            stop(f"chain {number}: {previous.getName()} has no QN net")
        pin = inst.findITerm("SI")
        if pin.getNet() is None or pin.getNet().getName() != link.getName():
            pin.disconnect()
            pin.connect(link)
            moved += 1
    names[:] = [inst.getName().replace("\\", "") for inst in order]

with open(chain_target, "w") as handle:
    for number, domain, length, names in chains:
        handle.write(f"chain {number} {domain} {length}\n")
        for name in names:
            handle.write(f"  {name}\n")

# buffers that served only old links are left without a load
removed = 0
while True:
    idle = [inst for inst in block.getInsts()
            if inst.getMaster().getName().startswith("BUF")
            and inst.findITerm("Y").getNet() is not None
            and not any(iterm.isInputSignal() for iterm in inst.findITerm("Y").getNet().getITerms())
            and not inst.findITerm("Y").getNet().getBTerms()]
    if not idle:
        break
    for inst in idle:
        net = inst.findITerm("Y").getNet()
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        removed += 1
print(f"scan_reorder: {len(chains)} chains, {moved} scan inputs moved, {removed} idle buffers removed")
design.writeDb(target)
