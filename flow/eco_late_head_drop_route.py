# The ECO stage's route: the nets that the ECO touched, with every other net's wires held as they
# are, in rounds (runs/eco_late_head_drop.rst, sections Held route, Run eco_f and Run eco_g).
#
# Run eco_d routed the touched nets with the block's other wires in place, and the detailed
# router's repair iterations then rerouted 3,549 nets that the stage had not unwired, the clock
# trunks among them, in the worker boxes of its markers. Here each other routed net is held
# instead: its wire is detached from it and kept in the block, and the net becomes a special net
# whose shapes are the same rectangles and vias, which the router reads as fixed. After the route
# each held net gets its own wire back, unchanged, and the special shapes go.
#
# The router does not report a conflict between two fixed things: in run eco_f a held scan enable
# net over an added register's pin, or two held nets, ended with no router marker and failed the
# sign-off's routing and LVS. So after each round the router's own DRC check of the whole block
# runs on the database that the round wrote, every net back, in a session of its own
# (flow/eco_late_head_drop_check.tcl; in run eco_g it ran in the round's session, after the route,
# found none of the five shorts that the sign-off's LVS then found, and so appears to have read
# the router's own copy of the held block). Of its markers, those that release 1.0's database also
# has, with the same rule, layer and box (reports/7_4_route_baseline.rpt), are not the ECO's; of
# the others, each that names a held net, a cell or a supply net counts beside the router's own
# markers. A marker between two nets that the round routed is the router's to judge, and its
# report covers it: the check reads 368 markers on release 1.0's signed-off database, where the
# sign-off's routing check finds none, and on a trial repair of eco_f's database it read five
# markers between nets that the router had just routed and left with none. Markers that name one
# net, or only nets held in every round and supply nets, are printed and counted but are not the
# ECO's, and neither is a router marker against an obstruction alone (a shield, which goes after
# the route). A repair round holds the clock nets and the scan enable tree unless a marker names
# the net.
#
# Round 1 routes the touched nets for HELD_ITERATIONS of the router. Rounds 2 on repair the check's
# markers with every net held that has no shape within FREE_UM of one, for REPAIR_ITERATIONS.
# In every round the held clock nets' wires on M4 to M7 are shielded by obstructions one track to
# each side, so that no new wire runs beside a clock trunk: in run eco_f eco_tap_net_40 ran beside
# clknet_3_4_0_clk_core_regs and added 4.75 fF to it, and the leaves below came 3.4 ps later. In
# run eco_g, with shields in round 1 only, the repair round put five added nets on the tracks
# beside delaynet_96_clk_core, whose leaf's hold into u_lookup.disp[2918] (0.08 ps in release
# 1.0) then missed by 0.62 ps.
#
# Run by flow/eco_late_head_drop_route.sh, one round a session, each but the first after the
# check of the round before. A round that finds no marker of the ECO's in the check and the
# router's report of the round before, no antenna violation and no unrouted net writes
# 7_4_route.odb and prints "eco_route: clean" instead of routing. A try of a repair round that
# stops with DRT-1231 takes that pin into <flow folder>/7_4_route_keep.txt (its net stays held)
# and runs again.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    """A Tcl command whose error stops the route: evalTclString alone returns and goes on, and in
    run eco_k's first resumed round flow/settings.tcl failed unseen (no TECH_BUILD in the
    environment), so the router ran on one thread and the libraries went unread."""
    design.evalTclString(f"set ::eco_tcl_rc [catch {{{command}}} ::eco_tcl_result]")
    result = design.evalTclString("set ::eco_tcl_result")
    if design.evalTclString("set ::eco_tcl_rc") != "0":
        raise RuntimeError(result)
    return result


eco_build = os.environ["ECO_FLOW_BUILD"]
unwire_path = os.environ.get("ECO_UNWIRE", "eco/late_head_drop/unwire.txt")
HELD_ITERATIONS = int(os.environ.get("ECO_ROUTE_END_ITER", "20"))
# A repair round ends after REPAIR_ITERATIONS of the router: run eco_k's second round was down to its
# last three markers by the 32nd iteration and then spent over 30 minutes on one worker in the
# 60th; what a round leaves, the next round repairs with the nets near it free.
REPAIR_ITERATIONS = 32
ROUND = int(sys.argv[1])
END_ITER = f"-droute_end_iter {HELD_ITERATIONS if ROUND == 1 else REPAIR_ITERATIONS}"
# the nets within FREE_UM of a marker go free in a repair round, beside those that the markers name:
# with 3 um, run eco_k's second round freed 11,171 nets and changed about 1,800 of release 1.0's
FREE_UM = 1.0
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


def read_markers(path):
    """The markers of a DRC report: (rule, layer, box, sources)."""
    found = []
    text = open(path).read()
    for item in text.split("violation type:")[1:]:
        rule = item.split("\n")[0].strip()
        sources = tuple(sorted(re.search(r"srcs:(.*)", item).group(1).split()))
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)(?: on Layer (\S+))?", item)
        if box is None:
            sys.exit(f"eco_route: a marker of {path} not read: {item[:200]}")
        coords = tuple(round(float(v) * 1000) for v in box.groups()[:4])
        found.append((rule, box.group(5), coords, sources))
    if text.count("violation type:") != len(found):
        sys.exit(f"eco_route: {path} not read in full")
    return found


class Grid:
    """Boxes in buckets of 10 um, to find what lies near a shape."""

    def __init__(self, boxes, margin):
        self.boxes = boxes
        self.margin = margin
        self.cells = {}
        for index, (x1, y1, x2, y2) in enumerate(boxes):
            for gx in range((x1 - margin) // 10000, (x2 + margin) // 10000 + 1):
                for gy in range((y1 - margin) // 10000, (y2 + margin) // 10000 + 1):
                    self.cells.setdefault((gx, gy), []).append(index)

    def near(self, x1, y1, x2, y2):
        return bool(self.overlapping(x1, y1, x2, y2, first=True))

    def overlapping(self, x1, y1, x2, y2, first=False):
        m = self.margin
        found = set()
        for gx in range(x1 // 10000, x2 // 10000 + 1):
            for gy in range(y1 // 10000, y2 // 10000 + 1):
                for index in self.cells.get((gx, gy), ()):
                    bx1, by1, bx2, by2 = self.boxes[index]
                    if x1 <= bx2 + m and x2 >= bx1 - m and y1 <= by2 + m and y2 >= by1 - m:
                        found.add(index)
                        if first:
                            return found
        return [self.boxes[index] for index in found]


def item_box(item):
    if item[0] == "via":
        return item[2], item[3], item[2], item[3]
    return item[1:]


nets = {}
keep = set()
if ROUND == 1:
    # every net on an added cell, which takes in the moved pins of pop, late and head_ok, the
    # clock leaves, scan enables and resets that gained loads; then the nets that the unwire list
    # names, each with the reason that it gives, and the held nets that an added cell meets where
    # flow/eco_late_head_drop_clear.py found it no clear place (7_3_clear_nets.txt). Freeing every
    # net with a shape on M1 or M2 within 0.1 um of an added cell, tried in run eco_g's first start,
    # took 2,827 nets more.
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
    listed = len(nets)
    # the held nets that an added cell still meets after flow/eco_late_head_drop_clear.py moved it
    for name in open(f"{eco_build}/7_3_clear_nets.txt").read().split():
        net = block.findNet(name)
        if net is None or net.isSpecial():
            sys.exit(f"eco_route: 7_3_clear_nets.txt names {name}, which is no signal net")
        nets[name] = net
    print(f"eco_route: round 1: {touched} nets touched by the ECO, {listed - touched} listed, "
          f"{len(nets) - listed} met by moved cells, {len(nets)} nets to route", flush=True)
    # The global route leaves the nets with wires alone, so it gives guides to the added nets only,
    # and the block's nets to route keep theirs (runs/eco_late_head_drop.rst); their wires go after it.
    tcl("set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25")
    tcl(f"global_route -congestion_iterations 30 -congestion_report_file {eco_build}/reports/7_4_route_congestion.rpt -verbose")
    for net in nets.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
else:
    # the last round's markers: the router's, and the check's that are the ECO's (above)
    baseline = {marker[:3] for marker in read_markers(f"{eco_build}/reports/7_4_route_baseline.rpt")}
    held_names = set(open(f"{eco_build}/reports/7_4_route_held{ROUND - 1}_names.txt").read().split())

    def fixed(source):
        if source.startswith("inst:"):
            return True
        name = source[4:].replace("\\", "")
        return name in held_names or name in ("VDD", "VSS")

    # nets held in every round so far have release 1.0's wires, and a marker between such nets and
    # supply nets alone is not the ECO's: the check reads markers of that kind that move with the
    # block around them (run eco_i's round 3, corner spacing between net9342 and position[30])
    unchanged = set(held_names)
    for earlier in range(1, ROUND - 1):
        unchanged &= set(open(f"{eco_build}/reports/7_4_route_held{earlier}_names.txt").read().split())

    def release10(source):
        name = source[4:].replace("\\", "")
        return source.startswith("net:") and (name in unchanged or name in ("VDD", "VSS"))

    checked = [marker for marker in read_markers(f"{eco_build}/reports/7_4_route_check{ROUND - 1}_all.rpt")
               if marker[:3] not in baseline]
    counted = [marker for marker in checked if len(marker[3]) > 1 and any(fixed(source) for source in marker[3])
               and not all(release10(source) for source in marker[3])]
    # a router marker against an obstruction alone is against a shield, which goes after the route,
    # and the wire beside it is release 1.0's (run eco_i's round 2 ended so)
    router = [marker for marker in read_markers(f"{eco_build}/reports/7_4_route_held{ROUND - 1}_drc.rpt")
              if not any(source.startswith("obstruction") for source in marker[3])]
    print(f"eco_route: round {ROUND - 1}: {len(router)} router markers; the check finds {len(checked)} markers "
          f"not in release 1.0's, {len(counted)} of them the ECO's "
          f"({sum(1 for marker in checked if len(marker[3]) == 1)} on one net, "
          f"{sum(1 for marker in checked if len(marker[3]) > 1) - len(counted)} between nets that the round routed "
          f"or of release 1.0 alone)",
          flush=True)
    for rule, layer, coords, sources in [marker for marker in checked if len(marker[3]) > 1][:30]:
        print(f"eco_route:   {'counts' if (rule, layer, coords, sources) in counted else 'left'}: {rule} on {layer} "
              f"at {coords[0] / 1000:.3f} {coords[1] / 1000:.3f}: {' '.join(sources)}")
    with open(f"{eco_build}/reports/7_4_route_check{ROUND - 1}.rpt", "w") as handle:
        for rule, layer, (x1, y1, x2, y2), sources in counted:
            handle.write(f"violation type: {rule}\n\tsrcs: {' '.join(sources)}\n"
                         f"\tbbox = ({x1 / 1000:.4f}, {y1 / 1000:.4f}) - ({x2 / 1000:.4f}, {y2 / 1000:.4f}) on Layer {layer}\n")
    if not counted and not router:
        unrouted = sum(1 for net in block.getNets() if not net.isSpecial() and
                       net.getITermCount() + net.getBTermCount() > 1 and net.getWire() is None)
        antennas = int(tcl(f"check_antennas -report_file {eco_build}/reports/7_4_route_antenna.rpt"))
        print(f"eco_route: after {ROUND - 1} rounds: {antennas} antenna violations, {unrouted} signal nets with two or "
              f"more pins and no wire, {len(checked)} markers of the check not the ECO's")
        if antennas or unrouted:
            sys.exit("eco_route: the route did not end clean")
        design.writeDb(f"{eco_build}/7_4_route.odb")
        print("eco_route: clean")
        sys.exit(0)
    marker_boxes = []
    named = set()
    for rule, layer, coords, sources in counted + router:
        marker_boxes.append(coords)
        named.update(source[4:].replace("\\", "") for source in sources if source.startswith("net:"))
    free_grid = Grid(marker_boxes, round(FREE_UM * 1000))
    print(f"eco_route: round {ROUND}: {len(marker_boxes)} markers of round {ROUND - 1} to repair", flush=True)
    # each net whose pin stopped an earlier try of this round with DRT-1231 stays held
    keep_path = f"{eco_build}/7_4_route_keep.txt"
    if os.path.exists(keep_path):
        for pin in open(keep_path).read().split():
            inst = block.findInst(pin[:pin.rindex("/")])
            iterm = inst.findITerm(pin[pin.rindex("/") + 1:]) if inst is not None else None
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"eco_route: {keep_path} names {pin}, which is no connected pin")
            keep.add(iterm.getNet().getName())
    print(f"eco_route: round {ROUND}: {len(keep)} nets held for DRT-1231 on an earlier try", flush=True)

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
shields = []
wanted = []
free_shapes = {}
SHIELD_LAYERS = {"M4", "M5", "M6", "M7"}
# the boxes that shields take beside the clock nets' wires; in a repair round a net with a wire
# inside one stays held unless a marker names it, so that no gap opens in a shield for a net that
# is free only for being near a marker (run eco_m: u_slice0/u_lane/net7997, free near a marker,
# ran 9.8 um beside delaynet_96_clk_core in such a gap and took hold into u_lookup.disp[2918] to
# -0.59 ps)
shield_boxes = {}
if ROUND > 1:
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        for item in wire_signature(net.getWire()):
            if item[0] in SHIELD_LAYERS:
                layer = db_tech.findLayer(item[0])
                pitch = layer.getPitch()
                x1, y1, x2, y2 = item[1:]
                shield_boxes.setdefault(item[0], []).append(
                    (x1, y1 - pitch, x2, y2 + pitch) if layer.getDirection() == "HORIZONTAL" else
                    (x1 - pitch, y1, x2 + pitch, y2))
shield_grids = {name: Grid(boxes_of, 0) for name, boxes_of in shield_boxes.items()}


def beside_clock(signature):
    return any(item[0] in shield_grids and shield_grids[item[0]].near(*item[1:]) for item in signature)


for net in block.getNets():
    if net.isSpecial() or net.getName() in nets or net.getWire() is None:
        continue
    wire = net.getWire()
    signature = wire_signature(wire)
    # in a repair round the scan enable tree stays held unless a marker names its net, since its SE
    # pins stopped eco_f's repair rounds with DRT-1231 when it was free near the markers, and so
    # does every clock net, since run eco_i's third round, with the clock nets near the markers
    # free, routed gated-clock roots of release 1.0 again and left new markers on them
    if ROUND > 1 and net.getName() not in keep and (net.getName() in named or (
            not net.getName().startswith("scan_en_tree_net_") and net.getSigType() != "CLOCK" and
            any(free_grid.near(*item_box(item)) for item in signature) and not beside_clock(signature))):
        free += 1
        for item in signature:
            if item[0] in SHIELD_LAYERS:
                free_shapes.setdefault(item[0], []).append(item[1:])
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
            if net.getSigType() == "CLOCK" and item[0] in SHIELD_LAYERS:
                pitch = layer.getPitch()
                x1, y1, x2, y2 = item[1:]
                if layer.getDirection() == "HORIZONTAL":
                    wanted.append((layer, (x1, y1 - pitch, x2, y2 + pitch)))
                else:
                    wanted.append((layer, (x1 - pitch, y1, x2 + pitch, y2)))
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
# A shield leaves a gap where a free net has a wire: in a repair round a free net's wire of release
# 1.0 may lie on the next track of a held clock net, and a shield over it made 2,305 router
# markers at the start of eco_i's fourth round, by hand. Up to run eco_l such a wire took the
# whole shield of that clock wire away, and in eco_l's second round u_slice1/u_queue/net9312, free
# near a marker, ran 18 um on M6 on the next track of delaynet_97_clk_core (2.2 fF, 0 in release
# 1.0) on the capture clock of u_lookup.disp[2918], whose hold then missed by 1.9 ps. So the shield
# now stops two pitches short of each free wire on its layer and goes on beyond it.
free_grids = {name: Grid(boxes_of, 0) for name, boxes_of in free_shapes.items()}
skipped = 0
for layer, box in wanted:
    grid = free_grids.get(layer.getName())
    x1, y1, x2, y2 = box
    horizontal = layer.getDirection() == "HORIZONTAL"
    start, end = (x1, x2) if horizontal else (y1, y2)
    gaps = []
    if grid is not None:
        gap = 2 * layer.getPitch()
        for fx1, fy1, fx2, fy2 in grid.overlapping(*box):
            gaps.append((fx1 - gap, fx2 + gap) if horizontal else (fy1 - gap, fy2 + gap))
    pieces = []
    for low, high in sorted(gaps):
        if low > start:
            pieces.append((start, min(low, end)))
        start = max(start, high)
    if start < end:
        pieces.append((start, end))
    if gaps:
        skipped += 1
    for low, high in pieces:
        if high - low >= layer.getPitch():
            shields.append(odb.dbObstruction_create(block, layer, *((low, y1, high, y2) if horizontal else (x1, low, x2, high))))
print(f"eco_route: {skipped} shields with gaps at free nets' wires", flush=True)
print(f"eco_route: {len(held)} routed nets held, {boxes} shapes, {free} left free near the markers, "
      f"{len(shields)} shields beside held clock wires, in {time.time() - started:.0f} s", flush=True)

started = time.time()
router_report = f"{eco_build}/reports/7_4_route_held{ROUND}_drc.rpt"
if os.path.exists(router_report):
    os.remove(router_report)
try:
    tcl(f"detailed_route -no_pin_access -output_drc {router_report} -verbose 1 {END_ITER}")
except Exception as error:  # the router's error comes back as the Tcl error's text
    message = str(error)
    found = re.search(r"Pin (\S+) does not have access point", message)
    if found:
        print(f"eco_route: DRT-1231 on {found.group(1)}")
    sys.exit(f"eco_route: the detailed router stopped: {message}")
print(f"eco_route: detailed route took {time.time() - started:.0f} s", flush=True)
if not os.path.exists(router_report):
    sys.exit("eco_route: the detailed router wrote no marker report, so it did not finish")

# the shields go, and the held nets get their wires back
for shield in shields:
    odb.dbObstruction_destroy(shield)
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
with open(f"{eco_build}/reports/7_4_route_held{ROUND}_names.txt", "w") as handle:
    handle.write("\n".join(sorted(net.getName() for net, *_ in held)) + "\n")
design.writeDb(f"{eco_build}/7_4_route_held.odb")
print(f"eco_route: round {ROUND}: {len(read_markers(router_report))} router markers; "
      f"7_4_route_held.odb written for the check")
