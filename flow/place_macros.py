import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow")
import floorplan as plan  # noqa: E402

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
pin_layer = tech.getDB().getTech().findLayer(plan.PIN_LAYER)
access_layer = tech.getDB().getTech().findLayer(plan.ACCESS_LAYER)


def um(value):
    return value / dbu


def snap(offset, pitch, low, high, core_low, core_high):
    for shift in sorted((-offset, pitch - offset), key=abs):
        if core_low <= low + shift and high + shift <= core_high:
            return int(round(shift))
    sys.exit(f"place_macros: no track position inside the core for an edge at {um(low):.3f} um")


def place(inst, x, y, orient):
    """Put the lower-left corner of the oriented macro near (x, y) um, with its pins on the tracks."""
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(int(round(x * dbu)) - box.xMin(), int(round(y * dbu)) - box.yMin())

    # the pin centres share one offset from the tracks, so the first pin sets the move
    box = inst.getBBox()
    _, _, pin_x, pin_y = next(plan.signal_pins(inst))
    offset, pitch = plan.track_offset(block, pin_layer, pin_x, pin_y)
    dy = snap(offset, pitch, box.yMin(), box.yMax(), core.yMin(), core.yMax())
    offset, pitch = plan.track_offset(block, access_layer, pin_x, pin_y)
    dx = snap(offset, pitch, box.xMin(), box.xMax(), core.xMin(), core.xMax())
    location = inst.getLocation()
    inst.setLocation(location[0] + dx, location[1] + dy)
    inst.setPlacementStatus("FIRM")

    box = inst.getBBox()
    print(f"{inst.getName():50s} {inst.getMaster().getName():18s} {orient:4s} "
          f"({um(box.xMin()):8.3f} {um(box.yMin()):7.3f}) ({um(box.xMax()):8.3f} {um(box.yMax()):7.3f})")
    return box


def column_x(column):
    return um(core.xMin()) + column * um(core.dx())


def macro_size(inst, orient):
    inst.setOrient(orient)
    box = inst.getBBox()
    return um(box.getDX()), um(box.getDY())


banks = plan.macros_of(block, plan.ALLOC_BANK)
onu = plan.macros_of(block, plan.ONU_MEMORY)
profile = plan.macros_of(block, plan.PROFILE_MEMORY)
staging = plan.macros_of(block, plan.STAGING_MEMORY)
if (len(banks), len(onu), len(profile), len(staging)) != (2, 1, 1, 4):
    sys.exit(f"place_macros: expected 2 + 1 + 1 + 4 macros, found {len(banks)} + {len(onu)} + {len(profile)} + {len(staging)}")

centre = um(core.xMin() + core.xMax()) / 2
top = um(core.yMax())
bottom = um(core.yMin())

# alloc-id banks upright against the north edge, their pin edges bounding the lookup channel
for way, bank in enumerate(banks):
    orient = plan.BANK_ORIENTS[way]
    width, height = macro_size(bank, orient)
    x = column_x(plan.LOOKUP_COLUMN[0]) - width if way == 0 else column_x(plan.LOOKUP_COLUMN[1])
    place(bank, x, top - height, orient)

# onu and profile memories back to back on the south edge of the channel
width, height = macro_size(onu[0], plan.ONU_ORIENT)
place(onu[0], centre - plan.CLOCK_SLOT / 2 - width, bottom, plan.ONU_ORIENT)
place(profile[0], centre + plan.CLOCK_SLOT / 2, bottom, plan.PROFILE_ORIENT)

# staging memories on the south edge, each in its lane's column beside its port pins
lanes = {}
for inst in staging:
    lane = plan.staging_lane(block, inst)
    if lane is None or lane in lanes:
        sys.exit(f"place_macros: no single port found for {inst.getName()}")
    lanes[lane] = inst
for lane, inst in sorted(lanes.items()):
    low, high = plan.LANE_COLUMNS[lane]
    place(inst, column_x(low) + plan.STAGING_OFFSET * (column_x(high) - column_x(low)), bottom, plan.STAGING_ORIENT)

# keep-out around every macro for pin access; hold buffers go just beyond it
halo = int(plan.HALO * dbu)
for inst in banks + onu + profile + staging:
    if inst.getHalo() is None:
        odb.dbBox_create(inst, halo, halo, halo, halo)
design.writeDb(target)
