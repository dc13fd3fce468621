import bisect
import re

import odb

# columns west to east as shares of the core width: the ring node and
# configuration, lanes 0 and 1, bank 0, the lookup channel between the two
# banks' pin edges, bank 1, lanes 2 and 3
RING_COLUMN = (0.00, 0.04)
LANE_COLUMNS = [(0.04, 0.164), (0.164, 0.287), (0.713, 0.857), (0.857, 1.00)]
LOOKUP_COLUMN = (0.338, 0.662)

ALLOC_BANK = "fakeram_256x128"
ONU_MEMORY = "fakeram_256x64"
PROFILE_MEMORY = "fakeram7_128x64"
STAGING_MEMORY = "fakeregfile_64x64"

# bank 0 faces east and bank 1 west, both into the lookup channel
BANK_ORIENTS = ("MY", "R0")
ONU_ORIENT = "R0"
PROFILE_ORIENT = "MY"
STAGING_ORIENT = "R0"

CLOCK_SLOT = 4.0  # clk_line and rst_line_n come up between the onu and profile memories
STAGING_OFFSET = 0.6  # staging memory west edge, as a share of its lane column
HALO = 2.0
# outline of the RTL freeze, held fixed (specification, floorplan): die and core in um
DIE = (373.68, 95.04)
CORE = (1.08, 1.08, 372.6, 93.96)
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PIN_PITCH_TRACKS = 4

# macro signal pins are on M4, and the router reaches them only along its tracks
PIN_LAYER = "M4"
ACCESS_LAYER = "M5"

PORT_DATA = re.compile(r"^port(\d)_data\[(\d+)\]$")


def staging_lane(block, inst, depth=6):
    """The port whose output pins this staging memory feeds, found through the fan-out."""
    seen = {inst.getName()}
    frontier = [inst]
    for _ in range(depth):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                net = iterm.getNet()
                for bterm in net.getBTerms():
                    match = PORT_DATA.match(bterm.getName())
                    if match:
                        return int(match.group(1))
                for sink in net.getITerms():
                    other = sink.getInst()
                    if other.getName() not in seen and sink.isInputSignal():
                        seen.add(other.getName())
                        following.append(other)
        frontier = following
    return None


def macros_of(block, master_name):
    return sorted(
        (inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
        key=lambda inst: inst.getName(),
    )


def signal_pins(inst):
    """Name, layer and centre in the block of every signal pin shape of a macro."""
    transform = inst.getTransform()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer is None:
                    continue
                low = odb.Point(shape.xMin(), shape.yMin())
                high = odb.Point(shape.xMax(), shape.yMax())
                transform.apply(low)
                transform.apply(high)
                yield mterm.getName(), layer, (low.x() + high.x()) / 2, (low.y() + high.y()) / 2


def track_offset(block, layer, x, y):
    """Distance from the point to the layer's nearest track below it, across the tracks, and their pitch."""
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        tracks, position = grid.getGridY(), y
    else:
        tracks, position = grid.getGridX(), x
    below = min(max(bisect.bisect_right(tracks, position) - 1, 0), len(tracks) - 2)
    return position - tracks[below], tracks[below + 1] - tracks[below]
