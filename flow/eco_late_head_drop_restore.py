# Release 1.0's wires given back to the nets that the route's repair rounds changed without need
# (runs/eco_late_head_drop.rst, section Run eco_m).
#
# A repair round frees the nets near its markers, and the router routes those again even where
# their old wires would stand: run eco_m's second round had 2,444 nets free and changed 441 of
# them, which took the nets with other wires than release 1.0's from 2,805 after round 1 to 3,246
# against the goal of 3,000. So every net of release 1.0 that round 1 held and a repair round
# changed gets release 1.0's wire back, copied opcode by opcode, and the router's DRC check of the
# whole block then runs in a session of its own (flow/eco_late_head_drop_check.tcl). A net that a
# marker names which the routed database's own check lacks takes the route's wire again, and the
# check runs again, until no such marker names a restored net. Markers already in release 1.0's
# check do not count, as in the route; a new marker that names no restored net is printed. Reads <flow folder>/7_4_route.odb and release 1.0's 6_final.odb, writes
# 7_4_restore.odb and reports/7_4_restore.rpt.
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

eco_build = os.environ["ECO_FLOW_BUILD"]
release10_path = os.path.join(os.environ["FLOW_BUILD"], "6_final.odb")
ADDED = re.compile(r"^(u_slice\d/u_lane/(eco_\d+|copy_counts|early_|select_(q|prior)\$)|eco_(tap|hold)_\d+$)")
ROUNDS = 8


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def signature(wire):
    """A wire's segments and vias as a sorted tuple, as the route compares held wires."""
    if wire is None:
        return None
    shapes = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append(("via", via.getName(), shape.point.getX(), shape.point.getY()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return tuple(sorted(shapes))


def pins(net):
    return sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()) + \
        sorted(bterm.getName() for bterm in net.getBTerms())


def has_rule(source):
    """Whether a wire has a non-default rule, which the copy leaves out (such nets keep the route's)."""
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return False
        if opcode == odb.dbWireDecoder.RULE:
            return True


def read_patches(path):
    """Each net's patches (DEF's RECT after a point) in the order of its wire, from a DEF file: the
    wire decoder of the Python API gives no patch's box."""
    patches = {}
    inside = False
    name = None
    found = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
            if "RECT" in text:
                items = found.findall(text)
                if len(items) != text.count("RECT"):
                    sys.exit(f"eco_restore: a patch of {name} not read: {text}")
                patches.setdefault(name, []).extend(tuple(int(v) for v in item) for item in items)
    return patches


def copy_wire(source, net, block, patches):
    """Writes the wire `source` (of another block with the same technology, whose patches are
    `patches`) as `net`'s wire."""
    patches = list(patches)
    tech = block.getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    decoder = odb.dbWireDecoder()
    encoder = odb.dbWireEncoder()
    decoder.begin(source)
    encoder.begin(wire)
    junctions = {}
    D = odb.dbWireDecoder
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            break
        if opcode == D.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == D.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == D.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], tech.findLayer(decoder.getLayer().getName()),
                                 decoder.getWireType())
        elif opcode == D.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == D.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == D.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                raise RuntimeError(f"via {decoder.getVia().getName()} not in the block")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == D.RECT:
            if not patches:
                raise RuntimeError(f"{net.getName()}: more patches in the wire than in its DEF")
            encoder.addRect(*patches.pop(0))
        elif opcode == D.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == D.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == D.RULE:
            raise RuntimeError(f"{net.getName()}: a wire with a non-default rule is not copied")
        else:
            raise RuntimeError(f"{net.getName()}: wire opcode {opcode} not copied")
    encoder.end()
    if patches:
        raise RuntimeError(f"{net.getName()}: {len(patches)} patches of its DEF not in the wire")


def read_markers(path):
    found = []
    text = open(path).read()
    for item in text.split("violation type:")[1:]:
        rule = item.split("\n")[0].strip()
        sources = tuple(sorted(re.search(r"srcs:(.*)", item).group(1).split()))
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)(?: on Layer (\S+))?", item)
        if box is None:
            sys.exit(f"eco_restore: a marker of {path} not read: {item[:200]}")
        found.append((rule, box.group(5), tuple(round(float(v) * 1000) for v in box.groups()[:4]), sources))
    if text.count("violation type:") != len(found):
        sys.exit(f"eco_restore: {path} not read in full")
    return found


def check(path, out, log):
    """The router's DRC check of a database, in a session of its own; the markers that release
    1.0's check lacks, as (rule, layer, box) and the nets that they name."""
    env = dict(os.environ, CHECK_DB=path, CHECK_OUT=out)
    threads = os.environ.get("FLOW_THREADS", "4")
    result = subprocess.run(["openroad", "-no_init", "-threads", threads, "-exit", "-log", log,
                             "flow/eco_late_head_drop_check.tcl"], env=env, stdout=subprocess.DEVNULL)
    if result.returncode:
        sys.exit(f"eco_restore: the check of {path} failed ({log})")
    return [marker for marker in read_markers(out) if marker[:3] not in baseline]


baseline = {marker[:3] for marker in read_markers(f"{eco_build}/reports/7_4_route_baseline.rpt")}
routed_path = f"{eco_build}/7_4_route.odb"
tech = Tech()
design = Design(tech)
design.readDb(routed_path)
block = design.getBlock()
work = f"{eco_build}/restore"
os.makedirs(work, exist_ok=True)
design.evalTclString(f"write_def {work}/7_4_route.def")
routed_patches = read_patches(f"{work}/7_4_route.def")
routed = load(routed_path)
release10 = load(release10_path)
release10_patches = read_patches(release10_path.replace(".odb", ".def"))

# the nets that round 1 routed: on an added cell, listed, or met by a moved cell
round1 = set()
for inst in block.getInsts():
    if ADDED.match(inst.getName()):
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                round1.add(iterm.getNet().getName())
held1 = set(open(f"{eco_build}/reports/7_4_route_held1_names.txt").read().split())
candidates = []
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in round1 or name not in held1:
        continue
    old = release10.findNet(name)
    if old is None or old.getWire() is None or net.getWire() is None:
        continue
    if pins(old) != pins(net) or has_rule(old.getWire()) or has_rule(net.getWire()):
        continue
    if signature(net.getWire()) != signature(old.getWire()):
        candidates.append(name)
print(f"eco_restore: {len(candidates)} nets that round 1 held have other wires than in release 1.0", flush=True)

# the routed database's own markers, which the restored wires must not add to
before = check(routed_path, f"{work}/check_route.rpt", f"{work}/check_route.log")
before_keys = {marker[:3] for marker in before}
print(f"eco_restore: the routed database has {len(before)} markers that release 1.0's lacks", flush=True)

restored = set()
for name in candidates:
    copy_wire(release10.findNet(name).getWire(), block.findNet(name), block, release10_patches.get(name, ()))
    if signature(block.findNet(name).getWire()) != signature(release10.findNet(name).getWire()):
        sys.exit(f"eco_restore: {name} did not take release 1.0's wire unchanged")
    restored.add(name)
for attempt in range(1, ROUNDS + 1):
    path = f"{work}/restore{attempt}.odb"
    design.writeDb(path)
    markers = check(path, f"{work}/check{attempt}.rpt", f"{work}/check{attempt}.log")
    new = [marker for marker in markers if marker[:3] not in before_keys]
    named = {source[4:] for marker in new for source in marker[3] if source.startswith("net:")}
    back = sorted(name for name in restored if name in named or name.replace("\\", "") in
                  {item.replace("\\", "") for item in named})
    print(f"eco_restore: try {attempt}: {len(restored)} nets with release 1.0's wires, {len(new)} new markers, "
          f"{len(back)} of those nets named by them", flush=True)
    if not back:
        # a restored wire can add only markers that name its net; others are the check's own, which
        # come and go with the block around them (flow/eco_late_head_drop_route.py)
        for rule, layer, coords, sources in new:
            print(f"eco_restore:   not a restored net's: {rule} on {layer} at {coords[0] / 1000:.3f} "
                  f"{coords[1] / 1000:.3f}: {' '.join(sources)}")
        break
    for name in back:
        copy_wire(routed.findNet(name).getWire(), block.findNet(name), block, routed_patches.get(name, ()))
        if signature(block.findNet(name).getWire()) != signature(routed.findNet(name).getWire()):
            sys.exit(f"eco_restore: {name} did not take the route's wire back unchanged")
        restored.discard(name)
else:
    sys.exit(f"eco_restore: new markers after {ROUNDS} tries")

with open(f"{eco_build}/reports/7_4_restore.rpt", "w") as handle:
    handle.write("# nets given release 1.0's wires back by flow/eco_late_head_drop_restore.py\n")
    handle.write("".join(f"{name}\n" for name in sorted(restored)))
print(f"eco_restore: {len(restored)} of {len(candidates)} nets have release 1.0's wires again, "
      f"{len(candidates) - len(restored)} keep the route's")
design.writeDb(f"{eco_build}/7_4_restore.odb")
