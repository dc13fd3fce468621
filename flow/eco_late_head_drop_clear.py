# The added cells' places cleared of the held wires (runs/eco_late_head_drop.rst, section Run eco_l).
#
# The route holds every net of release 1.0 that no added cell is on, so its wires stay where they
# are, and an added cell legalised under them is in conflict with them from the start. The scan
# flops have pins and obstructions on M2 (SDFH's D, SE and SI), and in run eco_k the router's DRC
# check of the placed block, before any routing, found about 500 markers between added registers
# and held M2 wires and about 430 shorts between those registers' M2 pins and held wires; the
# router cannot mend a conflict between two fixed things, so round 1 of eco_k's route ended with
# 1,537 such markers on 576 held nets and the repair rounds rerouted about 1,800 nets of release
# 1.0. An added cell whose M1 pins have no M2 track free of held wires above them cannot be
# reached either.
#
# So each added cell whose M1 or M2 shapes come within the margins below of a held net's M1 or M2
# shape, or one of whose signal pins has its preferred access point (as pin access chose it, blind
# to the held wires) on a held M2 track within reach, moves to the free sites of the rows around it
# where that costs least: its displacement, and NET_COST_UM for each held net that it still meets
# (which round 1 of the route then routes again) and each pin still blocked. Every other cell stays
# where it is, and the placement is then checked.
# Reads <flow folder>/7_3_place.odb, writes 7_3_clear.odb and reports/7_3_clear.rpt.
import bisect
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    """A Tcl command whose error stops the stage (evalTclString alone returns and goes on)."""
    design.evalTclString(f"set ::eco_tcl_rc [catch {{{command}}} ::eco_tcl_result]")
    result = design.evalTclString("set ::eco_tcl_result")
    if design.evalTclString("set ::eco_tcl_rc") != "0":
        raise RuntimeError(result)
    return result


eco_build = os.environ["ECO_FLOW_BUILD"]
unwire_path = os.environ.get("ECO_UNWIRE", "eco/late_head_drop/unwire.txt")
# added cells that must not take a place (lower left in um), each with the reason: a marker that the
# route could not mend there in an earlier run
move_path = os.environ.get("ECO_MOVE", "eco/late_head_drop/move.txt")
# a held shape's reach: along its M2 track (line ends, end-of-line keep-out, a via's patch) and
# across it (less than one track pitch of 36 nm, so that a wire on the next track is no conflict)
ALONG = 40
ACROSS = 17
# the window that a cell may move in: rows above and below, and um to each side
ROWS = 12
SIDE_UM = 15
# a held net that a cell cannot be kept clear of is routed again in round 1; each counts as this many
# um of the cell's displacement
NET_COST_UM = 10
tcl("source flow/settings.tcl")
tcl(f"read_db {eco_build}/7_3_place.odb")
tcl("source flow/load.tcl")
block = design.getBlock()
db_tech = block.getTech()
m1 = db_tech.findLayer("M1")
m2 = db_tech.findLayer("M2")
LAYERS = {m1.getName(): 0, m2.getName(): 1}

ADDED = re.compile(r"^(u_slice\d/u_lane/(eco_\d+|copy_counts|early_|select_(q|prior)\$)|eco_(tap|hold)_\d+$)")
added = [inst for inst in block.getInsts() if ADDED.match(inst.getName())]

# the nets that round 1 of the route routes (flow/eco_late_head_drop_route.py): every net on an
# added cell and the nets of the unwire list; every other routed net is held
routed = set()
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            routed.add(net.getName())
patterns = [line.strip() for line in open(unwire_path) if line.strip() and not line.startswith("#")]
for net in block.getNets():
    name = net.getName()
    if any(name == p or re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns):
        routed.add(name)


class Grid:
    """Boxes with their nets in buckets of 2 um, to find the nets whose boxes a box meets."""

    def __init__(self):
        self.cells = {}

    def add(self, box, owner):
        x1, y1, x2, y2 = box
        for gx in range(x1 // 2000, x2 // 2000 + 1):
            for gy in range(y1 // 2000, y2 // 2000 + 1):
                self.cells.setdefault((gx, gy), []).append((box, owner))

    def meets(self, x1, y1, x2, y2):
        found = set()
        for gx in range(x1 // 2000, x2 // 2000 + 1):
            for gy in range(y1 // 2000, y2 // 2000 + 1):
                for (bx1, by1, bx2, by2), owner in self.cells.get((gx, gy), ()):
                    if x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1:
                        found.add(owner)
        return found


# the held nets' shapes on M1 and M2, vias' landings included, each grown by the margins (M1 runs
# upright and M2 across, as the kit's tracks do); the supply nets' rails on M2 too
held = [Grid(), Grid()]


def add_held(owner, layer_index, x1, y1, x2, y2):
    if layer_index == 0:
        held[0].add((x1 - ACROSS, y1 - ALONG, x2 + ACROSS, y2 + ALONG), owner)
    else:
        held[1].add((x1 - ALONG, y1 - ACROSS, x2 + ALONG, y2 + ACROSS), owner)


held_nets = 0
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and sbox.getTechLayer() == m2:
                    add_held(None, 1, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
        continue
    if net.getName() in routed or net.getWire() is None:
        continue
    held_nets += 1
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    itr.begin(net.getWire())
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                px, py = shape.point.getX(), shape.point.getY()
                for vbox in via.getBoxes():
                    index = LAYERS.get(vbox.getTechLayer().getName())
                    if index is not None:
                        add_held(net.getName(), index, px + vbox.xMin(), py + vbox.yMin(), px + vbox.xMax(), py + vbox.yMax())
            else:
                index = LAYERS.get(box.getTechLayer().getName())
                if index is not None:
                    add_held(net.getName(), index, box.xMin(), box.yMin(), box.xMax(), box.yMax())

# the M2 tracks
track_grid = block.findTrackGrid(m2)
track_ys = []
for index in range(track_grid.getNumGridPatternsY()):
    origin, count, step = track_grid.getGridPatternY(index)
    track_ys.extend(origin + step * k for k in range(count))
track_ys.sort()


def master_shapes(master):
    """A master's shapes on M1 and M2 (layer index, box) and its signal pins' M1 boxes by pin name."""
    shapes = []
    pins = {}
    for mterm in master.getMTerms():
        # the supply pins run along the row's rails, which the cells abut by design
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in LAYERS:
                    continue
                shapes.append((LAYERS[layer.getName()], (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                if layer == m1:
                    pins.setdefault(mterm.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in LAYERS:
            shapes.append((LAYERS[layer.getName()], (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes, pins


def place_box(box, x, y, width, height, orient):
    """A master's box at a place: origin (x, y) at the lower left of the placed cell."""
    x1, y1, x2, y2 = box
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    return x + x1, y + y1, x + x2, y + y2


masters = {}


def conflicts(inst, x, y, orient):
    """What keeps a cell from a place: the held nets that its shapes meet (None for a supply rail),
    and its pins whose preferred access point a held wire blocks (or, for a master and orientation
    that pin access has not placed yet, with no free track at all)."""
    master = inst.getMaster()
    if master.getName() not in masters:
        masters[master.getName()] = master_shapes(master)
    shapes, pins = masters[master.getName()]
    width, height = master.getWidth(), master.getHeight()
    nets_met = set()
    for index, box in shapes:
        nets_met |= held[index].meets(*place_box(box, x, y, width, height, orient))
    connected = {iterm.getMTerm().getName() for iterm in inst.getITerms()
                 if iterm.getNet() is not None and not iterm.getNet().isSpecial()}
    blocked = []
    for name, boxes in pins.items():
        if name not in connected:
            continue
        offsets = access.get((master.getName(), orient, name))
        if offsets:
            # the router enters the pin at its preferred access point, which pin access chose
            # without the held wires: a held M2 shape on its track within reach blocks it
            if any(held[1].meets(x + dx - 5, y + dy - 9, x + dx + 5, y + dy + 9) for dx, dy in offsets):
                blocked.append(name)
            continue
        free = 0
        for box in boxes:
            x1, y1, x2, y2 = place_box(box, x, y, width, height, orient)
            middle = (x1 + x2) // 2
            for track in track_ys[bisect.bisect_left(track_ys, y1 + 9):bisect.bisect_right(track_ys, y2 - 9)]:
                if not held[1].meets(middle - 1, track - 1, middle + 1, track + 1):
                    free += 1
        if not free:
            blocked.append(name)
    return nets_met, blocked


def cost_of(nets_met, blocked, distance):
    """A place's cost in nm: its distance, and NET_COST_UM for each held net that would have to be
    routed again and for each blocked pin, whose marker the repair rounds mend; a supply rail rules
    the place out."""
    if None in nets_met:
        return None
    return distance + round(NET_COST_UM * 1000) * (len(nets_met) + len(blocked))


# the preferred access points of the added cells' pins as pin access finds them on the placed block,
# as offsets from the cell's origin for each master, orientation and pin (every offset seen, since
# the pattern that pin access picks depends on the cell's neighbours too); the access stage works
# them out again after the moves
tcl("set_thread_count $thread_count")
tcl("set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer")
tcl("pin_access")
access = {}
for inst in added:
    x0, y0 = inst.getLocation()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        box = iterm.getBBox()
        for point in iterm.getPrefAccessPoints()[:1]:
            px, py = point.getPoint() if isinstance(point.getPoint(), (list, tuple)) else \
                (point.getPoint().getX(), point.getPoint().getY())
            if not (box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax()):
                moved_point = odb.Point(px, py)
                inst.getTransform().apply(moved_point)
                px, py = moved_point.getX(), moved_point.getY()
            if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
                access.setdefault((inst.getMaster().getName(), inst.getOrient(), iterm.getMTerm().getName()),
                                  set()).add((px - x0, py - y0))
print(f"eco_clear: preferred access points of {len(access)} pins of masters in their orientations", flush=True)


# the rows, and what stands at each height of rows (a level, which may hold several rows side by side
# between the macros): every placed cell and every placement blockage
rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
levels = sorted({row.getBBox().yMin() for row in rows})
level_top = {}
for row in rows:
    level_top[row.getBBox().yMin()] = max(level_top.get(row.getBBox().yMin(), 0), row.getBBox().yMax())
taken = [[] for _ in levels]
# what is wider than 5 um (the macros, with their halos, and blockages) is looked at in full
wide = [[] for _ in levels]


def levels_of(y1, y2):
    start = max(bisect.bisect_right(levels, y1) - 1, 0)
    found = []
    for index in range(start, len(levels)):
        if levels[index] >= y2:
            break
        if level_top[levels[index]] > y1:
            found.append(index)
    return found


def take(index, x1, x2, owner):
    bisect.insort(wide[index] if x2 - x1 > 5000 else taken[index], (x1, x2, owner))


def release(index, owner):
    taken[index] = [item for item in taken[index] if item[2] != owner]


def is_free(index, x1, x2):
    items = taken[index]
    at = bisect.bisect_left(items, (x1, -1, ""))
    # cells do not overlap, so only the last one that starts before x1 can reach into the place
    if at > 0 and items[at - 1][1] > x1:
        return False
    if at < len(items) and items[at][0] < x2:
        return False
    return not any(item[0] < x2 and item[1] > x1 for item in wide[index])


for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    halo = inst.getHalo()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if halo is not None:
        x1, y1, x2, y2 = x1 - halo.xMin(), y1 - halo.yMin(), x2 + halo.xMax(), y2 + halo.yMax()
    for index in levels_of(y1, y2):
        take(index, x1, x2, inst.getName())
for number, blockage in enumerate(block.getBlockages()):
    box = blockage.getBBox()
    if blockage.isSoft():
        continue
    for index in levels_of(box.yMin(), box.yMax()):
        take(index, box.xMin(), box.xMax(), f"blockage {number}")

listed = {}
for line in open(move_path):
    fields = line.split("#")[0].split()
    if not fields:
        continue
    name = fields[0]
    inst = block.findInst(name)
    if inst is None or not ADDED.match(name) or len(fields) != 3:
        sys.exit(f"eco_clear: {move_path}: {line.strip()} is no added cell with the place that it must leave")
    listed[name] = (round(float(fields[1]) * 1000), round(float(fields[2]) * 1000))
before = {}
for inst in added:
    x, y = inst.getLocation()
    nets_met, blocked = conflicts(inst, x, y, inst.getOrient())
    if nets_met or blocked or listed.get(inst.getName(), (None, None))[1] == y and \
            abs(listed[inst.getName()][0] - x) < inst.getMaster().getWidth():
        before[inst.getName()] = (nets_met, blocked)
print(f"eco_clear: {len(listed)} cells listed to move; {held_nets} held nets; {len(before)} of {len(added)} added cells "
      f"in conflict with held wires or listed "
      f"({sum(1 for f in before.values() if f[0])} by their shapes, "
      f"{sum(1 for f in before.values() if f[1])} with a pin whose access point or every track a held wire blocks)",
      flush=True)

moved = []
stayed = []
freed = set()
for inst in added:
    if inst.getName() not in before:
        continue
    x0, y0 = inst.getLocation()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    home = levels_of(y0, y0 + height)
    if len(home) != 1:
        sys.exit(f"eco_clear: {inst.getName()} stands on {len(home)} rows")
    release(home[0], inst.getName())
    candidates = []
    for row in rows:
        rx1, ry1, rx2, ry2 = row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getBBox().yMax()
        index = levels.index(ry1)
        site = row.getSite()
        if abs(index - home[0]) > ROWS or site.getHeight() != height or rx2 < x0 - round(SIDE_UM * 1000) \
                or rx1 > x0 + round(SIDE_UM * 1000):
            continue
        step = site.getWidth()
        first = rx1 + max(0, (x0 - round(SIDE_UM * 1000) - rx1) // step) * step
        for x in range(first, min(x0 + round(SIDE_UM * 1000), rx2 - width) + 1, step):
            # a listed cell takes none of the sites of the place that it must leave
            if inst.getName() in listed and ry1 == listed[inst.getName()][1] and \
                    abs(x - listed[inst.getName()][0]) < width:
                continue
            if is_free(index, x, x + width):
                candidates.append((abs(x - x0) + abs(ry1 - y0), x, ry1, index, row.getOrient()))
    candidates.sort()
    best = None
    for distance, x, y, index, orient in candidates:
        if best is not None and distance >= best[0]:
            break
        nets_met, blocked = conflicts(inst, x, y, orient)
        cost = cost_of(nets_met, blocked, distance)
        if cost is not None and (best is None or cost < best[0]):
            best = (cost, x, y, index, orient, nets_met, distance)
    if best is None:
        take(home[0], x0, x0 + width, inst.getName())
        stayed.append(inst.getName())
        continue
    cost, x, y, index, orient, nets_met, distance = best
    inst.setOrient(orient)
    inst.setLocation(x, y)
    take(index, x, x + width, inst.getName())
    moved.append((inst.getName(), distance / 1000.0, sorted(nets_met)))
    freed.update(nets_met)

tcl("check_placement -verbose")
after = []
for inst in added:
    nets_met, blocked = conflicts(inst, *inst.getLocation(), inst.getOrient())
    if nets_met - freed or blocked:
        after.append(inst.getName())
distances = sorted(distance for _, distance, _ in moved)
with open(f"{eco_build}/reports/7_3_clear.rpt", "w") as handle:
    handle.write("# added cells moved off held wires by flow/eco_late_head_drop_clear.py: name, distance, held nets\n"
                 "# that it still meets (routed again in round 1)\n")
    for name, distance, nets_met in moved:
        handle.write(f"moved {name} {distance:.3f} um {' '.join(nets_met)}\n")
    for name in stayed:
        nets_met, blocked = before[name]
        handle.write(f"stayed {name} nets {' '.join(sorted(str(n) for n in nets_met))} pins {' '.join(blocked)}\n")
with open(f"{eco_build}/7_3_clear_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(freed)))
print(f"eco_clear: {len(moved)} cells moved, {len(stayed)} found no place within {ROWS} rows and {SIDE_UM} um; "
      f"{len(freed)} held nets met by moved cells go to round 1; {len(after)} added cells meet another held net or "
      f"have a blocked pin after it ({sum(len(conflicts(inst, *inst.getLocation(), inst.getOrient())[1]) for inst in added)} pins)"
      + (f"; moved {distances[len(distances) // 2]:.2f} um at the median, {distances[-1]:.2f} um at most" if moved else ""))
design.writeDb(f"{eco_build}/7_3_clear.odb")
