import collections
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    sys.exit("scan_swap: scan_en drives no net")

# every plain rising-edge flop becomes its scan twin of the same drive and vt;
# SI stays open for the stitch after global placement
swapped = collections.Counter()
kept = collections.Counter()
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)", name)
    if not match:
        if re.match(r"DFF|SDF", name):
            kept[name] += 1
        continue
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        sys.exit(f"scan_swap: no scan twin for {name}")

    # the masters differ in their pins, so the flop is rebuilt under its own name
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    inst_name = inst.getName()
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, inst_name)
    scan_flop.setOrient(orient)
    scan_flop.setLocation(*location)
    scan_flop.setPlacementStatus(status)
    for pin in ("D", "CLK", "QN"):
        if nets.get(pin) is not None:
            scan_flop.findITerm(pin).connect(nets[pin])
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped[twin.getName()] += 1

if not swapped:
    sys.exit("scan_swap: no flop to swap")
for name, count in sorted(swapped.items()):
    print(f"scan_swap: {count:6d} {name}")
for name, count in sorted(kept.items()):
    print(f"scan_swap: {count:6d} {name} kept, no scan twin")
design.writeDb(target)
