import re

# lane columns west to east as shares of the core width; the ring node and
# configuration take the west end, the lookup logic the middle
RING_COLUMN = (0.00, 0.08)
LANE_COLUMNS = [(0.08, 0.24), (0.24, 0.40), (0.60, 0.76), (0.76, 0.92)]
LOOKUP_COLUMN = (0.40, 0.60)

ALLOC_BANK = "fakeram_256x128"
ONU_MEMORY = "fakeram_256x64"
PROFILE_MEMORY = "fakeram7_128x64"
STAGING_MEMORY = "fakeregfile_64x64"

BANK_GAP = 20.0  # allocation pins and clk_core come down between the banks
LOOKUP_CHANNEL = 12.0  # below the banks' pins, for the tag compare and hold buffers
PROFILE_GAP = 10.0
STAGING_OFFSET = 0.6  # staging memory west edge, as a share of its lane column
HALO = 2.0
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PIN_PITCH_TRACKS = 4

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
