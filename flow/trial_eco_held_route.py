# Trial, not a stage of the flow: the route of the nets that the ECO touched, with every other
# net's wires held as they are (runs/eco_late_head_drop.rst, sections Held route and Run eco_f).
# Run eco_f's database routed this way ended with no router marker, but the sign-off's LVS found
# 10 shorts in its GDS, most between nets of the scan enable tree and added nets or cells, so the
# stage still routes with flow/eco_late_head_drop_route.tcl. The likely cause, not yet shown, is
# that a held net's cells' pins are off it during the route (below), so that the router does not
# see those pins as another net's.
#
# Run eco_d routed the touched nets with the block's other wires in place, and the detailed
# router's repair iterations then rerouted 3,549 nets that the stage had not unwired, in the worker
# boxes of its markers. Here each other routed net is held instead: its wire is detached from it
# and kept in the block, and the net becomes a special net whose shapes are the same rectangles
# and vias, which the router reads as fixed. After the route each held net gets its own wire back,
# unchanged, and the special shapes go.
#
# Run as (one round at a time, each in a session of its own, from the project's root):
#   ECO_FLOW_BUILD=<flow folder with 7_4_access.odb> FLOW_BUILD=build/flow TECH_BUILD=build/tech \
#   FLOW_THREADS=14 openroad -no_init -threads 14 -exit -python flow/trial_eco_held_route.py ROUND
# then flow/eco_late_head_drop_route.tcl's checks; a try of a repair round that stops with
# DRT-1231 takes that pin into <flow folder>/7_4_route_keep.txt and runs again.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
eco_build = os.environ["ECO_FLOW_BUILD"]
unwire_path = os.environ.get("ECO_UNWIRE", "eco/late_head_drop/unwire.txt")
# the router's iterations with the other nets held; the markers left go to the repair pass
# (flow/eco_late_head_drop_route.tcl)
HELD_ITERATIONS = int(os.environ.get("ECO_ROUTE_END_ITER", "20"))
END_ITER = f"-droute_end_iter {HELD_ITERATIONS}" if int(sys.argv[1]) == 1 else ""
# Round 1 routes the touched nets with every other net held, for HELD_ITERATIONS of the router;
# rounds 2 and 3 repair the markers left with only the nets near them free (below). A repair pass with
# no net held stopped in the trial with DRT-1231 on an SE pin of a kept net, as the route among
# the block's other wires did (runs/eco_late_head_drop.rst). Each round reads and writes
# 7_4_route_held.odb and writes its markers to reports/7_4_route_held<round>_drc.rpt.
# (The stage's flow/eco_late_head_drop_route.tcl of run eco_f read 7_4_route_held.odb and the last
# round's report, checked markers, antennas and unrouted nets, and wrote 7_4_route.odb.)
ROUND = int(sys.argv[1])
SOURCE = "7_4_access.odb" if ROUND == 1 else "7_4_route_held.odb"
tcl("source flow/settings.tcl")
tcl("source flow/report.tcl")
tcl("set_thread_count $thread_count")
tcl(f"read_db {eco_build}/{SOURCE}")
tcl("source flow/load.tcl")
block = design.getBlock()
db_tech = block.getTech()
tcl("set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer")

ADDED = re.compile(r"^(u_slice\d/u_lane/(eco_\d+|copy_counts|early_|select_(q|prior)\$)|eco_(tap|hold)_\d+$)")

nets = {}
if ROUND == 1:
    # every net on an added cell, which takes in the moved pins of pop, late and head_ok, the
    # clock leaves, scan enables and resets that gained loads; then the nets that the unwire list
    # names, each with the reason that it gives
    for inst in block.getInsts():
        if not ADDED.match(inst.getName()):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                nets[net.getName()] = net
    touched = len(nets)
    patterns = [line.strip() for line in open(unwire_path) if line.strip() and not line.startswith("#")]
    counts = dict.fromkeys(patterns, 0)
    for net in block.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        for pattern in patterns:
            if name == pattern or re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name):
                nets[name] = net
                counts[pattern] += 1
    for pattern, count in counts.items():
        if not count:
            sys.exit(f"eco_route: no net matches {pattern}")
    print(f"eco_route: round 1: {touched} nets touched by the ECO, {len(nets)} nets to route", flush=True)
    tcl("set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25")
    # The global route leaves the nets with wires alone, so it gives guides to the added nets
    # only, and the touched nets of the block keep theirs (runs/eco_late_head_drop.rst).
    tcl(f"global_route -congestion_iterations 30 -congestion_report_file {eco_build}/reports/7_4_route_congestion.rpt -verbose")
else:
    # A repair round mends the last round's markers as a detailed route of a routed block does, but with every
    # net held that has no shape within FREE_UM of a marker: the nets near the markers stay
    # regular nets with their wires, and the router rips up and routes again those of each
    # marker. A round that instead routed again only the nets that the markers name, the rest
    # held, did not converge in the trial (125 markers after round 2, 240 after round 3).
    FREE_UM = 3.0
    free_boxes = []
    with open(f"{eco_build}/reports/7_4_route_held{ROUND - 1}_drc.rpt") as handle:
        text = handle.read()
        for x1, y1, x2, y2 in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
            free_boxes.append(tuple(round(float(v) * 1000) for v in (x1, y1, x2, y2)))
    named = set(re.findall(r"\bnet:(\S+)", text))
    if not free_boxes:
        sys.exit(f"eco_route: round {ROUND - 1} left no marker")
    margin = round(FREE_UM * 1000)
    grid = {}
    for index, (x1, y1, x2, y2) in enumerate(free_boxes):
        for gx in range((x1 - margin) // 10000, (x2 + margin) // 10000 + 1):
            for gy in range((y1 - margin) // 10000, (y2 + margin) // 10000 + 1):
                grid.setdefault((gx, gy), []).append(index)
    print(f"eco_route: round {ROUND}: {len(free_boxes)} markers of round {ROUND - 1} to repair", flush=True)
    # The scan enable tree stays held unless a marker names its net, and so does each net whose
    # pin stopped an earlier try of a repair round with DRT-1231 (the pins go into
    # 7_4_route_keep.txt and the round runs again): in run eco_f an SE pin of the tree stopped round 2.
    keep = set()
    keep_path = f"{eco_build}/7_4_route_keep.txt"
    if os.path.exists(keep_path):
        for pin in open(keep_path).read().split():
            inst = block.findInst(pin[:pin.rindex("/")])
            iterm = inst.findITerm(pin[pin.rindex("/") + 1:]) if inst is not None else None
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"eco_route: {keep_path} names {pin}, which is no connected pin")
            keep.add(iterm.getNet().getName())
    print(f"eco_route: round {ROUND}: {len(keep)} nets held for DRT-1231 on an earlier try", flush=True)
for net in nets.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())


def wire_signature(wire):
    """The shapes of a wire as a sorted tuple, to show that a held wire comes back unchanged."""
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


# The wire path iterator gives a wire's segments and vias but not its patches (DEF's RECT), which
# a held net needs too, or the router patches it for minimum area and stops (DRT-0053). The
# patches come from the block's DEF, each at the point that it follows, on that point's layer.
def_path = f"{eco_build}/7_4_held.def"
tcl(f"write_def {def_path}")
PATCH = re.compile(r"(M\d+) (?:TAPER )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
with open(def_path) as handle:
    inside = False
    name = None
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
            found = PATCH.findall(text)
            if len(found) != text.count("RECT"):
                sys.exit(f"eco_route: a patch of {name} not read: {text}")
            for layer, x, y, dx1, dy1, dx2, dy2 in found:
                x, y = int(x), int(y)
                patches.setdefault(name, []).append((layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
os.remove(def_path)
print(f"eco_route: {sum(len(items) for items in patches.values())} patches on {len(patches)} nets", flush=True)

# hold every other routed signal net: its shapes as special wiring, its own wire detached
started = time.time()
held = []
boxes = 0
free = 0


def near_marker(signature):
    for item in signature:
        if item[0] == "via":
            x1 = x2 = item[2]
            y1 = y2 = item[3]
        else:
            _, x1, y1, x2, y2 = item
        for gx in range(x1 // 10000, x2 // 10000 + 1):
            for gy in range(y1 // 10000, y2 // 10000 + 1):
                for index in grid.get((gx, gy), ()):
                    bx1, by1, bx2, by2 = free_boxes[index]
                    if x1 <= bx2 + margin and x2 >= bx1 - margin and y1 <= by2 + margin and y2 >= by1 - margin:
                        return True
    return False


for net in block.getNets():
    if net.isSpecial() or net.getName() in nets or net.getWire() is None:
        continue
    wire = net.getWire()
    signature = wire_signature(wire)
    if ROUND > 1 and net.getName() not in keep and near_marker(signature) and \
            (net.getName() in named or not net.getName().startswith("scan_en_tree_net_")):
        free += 1
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in signature + tuple(patches.get(net.getName(), ())):
        if item[0] == "via":
            via = db_tech.findVia(item[1]) or block.findVia(item[1])
            if via is None:
                sys.exit(f"eco_route: via {item[1]} of {net.getName()} not found")
            odb.dbSBox_create(swire, via, item[2], item[3], "NONE")
        else:
            layer = db_tech.findLayer(item[0])
            odb.dbSBox_create(swire, layer, item[1], item[2], item[3], item[4], "STRIPE")
        boxes += 1
    # its cells' pins leave it for the route, since a worker that finds a pin of a cell on a
    # special net stops (DRT-0053); the pins stay where they are and block as before. Its ports
    # stay on it, since the router reads each port's net.
    wire.detach()
    iterms = list(net.getITerms())
    for iterm in iterms:
        iterm.disconnect()
    net.setSpecial()
    # A held net with a port loses its route guides for the route and gets them back after it,
    # since the router checks a port against its net's guides and stops (DRT-0222).
    guides = []
    if net.getBTerms():
        for guide in net.getGuides():
            guides.append((guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                           guide.isConnectedToTerm(), guide.isJumper()))
        net.clearGuides()
    held.append((net, wire, signature, iterms, guides))
print(f"eco_route: {len(held)} routed nets held, {boxes} shapes, {free} left free near the markers, "
      f"in {time.time() - started:.0f} s", flush=True)

started = time.time()
if os.path.exists(f"{eco_build}/reports/7_4_route_held{ROUND}_drc.rpt"):
    os.remove(f"{eco_build}/reports/7_4_route_held{ROUND}_drc.rpt")
try:
    tcl(f"detailed_route -no_pin_access -output_drc {eco_build}/reports/7_4_route_held{ROUND}_drc.rpt -verbose 1 {END_ITER}")
except Exception as error:  # the router's error comes back as the Tcl error's text
    message = str(error)
    found = re.search(r"Pin (\S+) does not have access point", message)
    if found:
        print(f"eco_route: DRT-1231 on {found.group(1)}; add its net to {unwire_path}")
    sys.exit(f"eco_route: the detailed router stopped: {message}")
print(f"eco_route: detailed route took {time.time() - started:.0f} s", flush=True)
if not os.path.exists(f"{eco_build}/reports/7_4_route_held{ROUND}_drc.rpt"):
    sys.exit("eco_route: the detailed router wrote no marker report, so it did not finish")

# the held nets get their wires back
changed = 0
for net, wire, signature, iterms, guides in held:
    net.destroySWires()
    net.clearSpecial()
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)
    for iterm in iterms:
        iterm.connect(net)
    if {iterm.getId() for iterm in net.getITerms()} != {iterm.getId() for iterm in iterms}:
        changed += 1
    if net.getWire() is not None:
        changed += 1
        odb.dbWire_destroy(net.getWire())
    wire.attach(net)
    if wire_signature(net.getWire()) != signature:
        changed += 1
if changed:
    sys.exit(f"eco_route: {changed} held nets came back with other wires")
print(f"eco_route: {len(held)} held nets back with their own wires, unchanged")

with open(f"{eco_build}/reports/7_4_route_held{ROUND}_drc.rpt") as handle:
    markers = len(re.findall(r"^\s*violation type:", handle.read(), re.M))
unrouted = sum(1 for net in block.getNets()
               if not net.isSpecial() and net.getITermCount() + net.getBTermCount() > 1 and net.getWire() is None)
print(f"eco_route: round {ROUND}: {markers} router markers left with the other nets held, "
      f"{unrouted} signal nets with two or more pins and no wire")
design.writeDb(f"{eco_build}/7_4_route_held.odb")
