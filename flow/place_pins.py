import sys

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
die = block.getDieArea()
layers = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}


def track_grid(layer_name, vertical):
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer_name))
    origin, count, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
    return origin, step


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def place_row(names, side, start_um, spread=plan.PIN_PITCH_TRACKS):
    """Pins in order from start_um along the edge, every few tracks."""
    vertical = side in ("north", "south")
    origin, step = track_grid(layers[side], vertical)
    first = int(start_um * dbu)
    index = -(-(first - origin) // step)
    for name in names:
        if block.findBTerm(name) is None:
            sys.exit(f"place_pins: no port {name}")
        position = (origin + index * step) / dbu
        if vertical:
            y = die.yMax() if side == "north" else die.yMin()
            location = f"{position:.3f} {y / dbu:.3f}"
        else:
            x = die.xMin() if side == "west" else die.xMax()
            location = f"{x / dbu:.3f} {position:.3f}"
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layers[side]} "
                             f"-location {{{location}}} -force_to_die_boundary -placed_status")
        index += spread
    return (origin + index * step) / dbu


def span(count, spread=plan.PIN_PITCH_TRACKS, layer="M5", vertical=True):
    return count * spread * track_grid(layer, vertical)[1] / dbu


def column_x(share):
    return (core.xMin() + share * core.dx()) / dbu


centre_x = (core.xMin() + core.xMax()) / 2 / dbu
centre_y = (core.yMin() + core.yMax()) / 2 / dbu

# north: allocation link around clk_core at the centre, in the gap between the banks
west_half = ["alloc_valid", "alloc_ready"] + bus("alloc_port", 2) + bus("alloc_data", 64)[:32]
east_half = ["rst_core_n"] + bus("alloc_data", 64)[32:] + bus("alloc_credit", 4)
place_row(west_half, "north", centre_x - span(len(west_half) + 1))
place_row(["clk_core"], "north", centre_x)
place_row(east_half, "north", centre_x + span(1))

# south: each port's data at the west of its lane column, beside its staging memory
for port, (low, high) in enumerate(plan.LANE_COLUMNS):
    place_row(bus(f"port{port}_data", 64), "south", column_x(low) + 2.0)
place_row(["clk_line"], "south", centre_x)
place_row(["rst_line_n"], "south", centre_x + span(1))

# west: register ring
ring = ["ring_in_valid"] + bus("ring_in_data", 8) + ["clk_ring", "rst_ring_n", "ring_out_valid"] + bus("ring_out_data", 8)
place_row(ring, "west", centre_y - span(len(ring), layer="M4", vertical=False) / 2)

# east: test
test = ["scan_en", "scan_mode"] + bus("scan_in", 16) + bus("scan_out", 16)
place_row(test, "east", centre_y - span(len(test), layer="M4", vertical=False) / 2)

placed = sum(1 for bterm in block.getBTerms() if bterm.getFirstPinPlacementStatus() in ("PLACED", "FIRM", "LOCKED"))
total = len(list(block.getBTerms()))
if placed != total:
    sys.exit(f"place_pins: {total - placed} of {total} ports unplaced")
print(f"place_pins: {placed} ports placed")
design.writeDb(target)
