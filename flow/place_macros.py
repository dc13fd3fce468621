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
row = block.getRows()[0]
site_width = row.getSite().getWidth()
row_height = row.getSite().getHeight()


def um(value):
    return value / dbu


def snap(value, origin, step, down=True):
    steps = (value - origin) / step
    return origin + step * (int(steps) if down else -int(-steps))


def place(inst, x, y, orient):
    """Put the lower-left corner of the turned macro at (x, y) um, on the site and row grid."""
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    left = snap(int(x * dbu), core.xMin(), site_width)
    bottom = snap(int(y * dbu), core.yMin(), row_height)
    inst.setLocation(left - box.xMin(), bottom - box.yMin())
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

# alloc-id banks turned R90 along the north edge, pins facing south
width, height = macro_size(banks[0], "R90")
bank_bottom = top
for way, bank in enumerate(banks):
    x = centre - plan.BANK_GAP / 2 - width if way == 0 else centre + plan.BANK_GAP / 2
    box = place(bank, x, snap(top - height, bottom, um(row_height), down=True), "R90")
    bank_bottom = min(bank_bottom, um(box.yMin()))

# onu and profile memories upright below the banks, pins facing west into the lookup logic
width, height = macro_size(onu[0], "R0")
onu_top = bank_bottom - plan.LOOKUP_CHANNEL
onu_x = centre + plan.BANK_GAP / 4
box = place(onu[0], onu_x, max(bottom, onu_top - height), "R0")
width, height = macro_size(profile[0], "R0")
place(profile[0], um(box.xMax()) + plan.PROFILE_GAP, um(box.yMax()) - height, "R0")

# staging memories on the south edge, each in its lane's column beside its port pins
lanes = {}
for inst in staging:
    lane = plan.staging_lane(block, inst)
    if lane is None or lane in lanes:
        sys.exit(f"place_macros: no single port found for {inst.getName()}")
    lanes[lane] = inst
for lane, inst in sorted(lanes.items()):
    low, high = plan.LANE_COLUMNS[lane]
    place(inst, column_x(low) + plan.STAGING_OFFSET * (column_x(high) - column_x(low)), bottom, "R0")

# keep-out around every macro for pin access; hold buffers go just beyond it
halo = int(plan.HALO * dbu)
for inst in banks + onu + profile + staging:
    if inst.getHalo() is None:
        odb.dbBox_create(inst, halo, halo, halo, halo)
design.writeDb(target)
