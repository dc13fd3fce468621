#!/usr/bin/env python3
# openroad -python scripts/pin_table.py DATABASE.odb doc/generated
# signal pins by side, supply pins, and macros with their keep-outs, as rst includes
import os
import re
import subprocess
import sys

from openroad import Design, Tech

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
SIDES = ("north", "south", "west", "east")
ALONG = {"north": "x", "south": "x", "west": "y", "east": "y"}


def um(value, dbu):
    return value / dbu


def side_of(box, die):
    distances = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    side = min(distances, key=distances.get)
    if distances[side] != 0:
        raise ValueError(f"pin box {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} is not on the die edge")
    return side


def signal_pins(block, dbu):
    die = block.getDieArea()
    pins = {side: [] for side in SIDES}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise ValueError(f"{bterm.getName()} has {len(boxes)} pin shapes, expected one")
        box = boxes[0]
        side = side_of(box, die)
        centre = (box.xMin() + box.xMax()) / 2 if ALONG[side] == "x" else (box.yMin() + box.yMax()) / 2
        size = f"{um(box.getDX(), dbu):g} x {um(box.getDY(), dbu):g}"
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[bterm.getIoType()]
        pins[side].append((centre, bterm.getName(), direction, box.getTechLayer().getName(), size))
    for side in SIDES:
        pins[side].sort()
    return pins


def runs(pins):
    """Neighbouring bits of one bus at a constant step, as (first, last, count, start, end, step, direction, layer, size)."""
    grouped = []
    for centre, name, direction, layer, size in pins:
        match = BUS_BIT.match(name)
        if grouped:
            last = grouped[-1]
            same = (match and last["base"] == match.group(1) and (direction, layer, size) == last["kind"])
            if same:
                step = centre - last["end"]
                bit_step = int(match.group(2)) - last["bit"]
                if abs(bit_step) == 1 and (last["step"] is None or (step == last["step"] and bit_step == last["bit_step"])):
                    last.update(end=centre, bit=int(match.group(2)), step=step, bit_step=bit_step, last=name)
                    last["count"] += 1
                    continue
        grouped.append({
            "base": match.group(1) if match else None, "bit": int(match.group(2)) if match else None,
            "kind": (direction, layer, size), "first": name, "last": name, "count": 1,
            "start": centre, "end": centre, "step": None, "bit_step": None,
        })
    return grouped


def pin_tables(pins, dbu):
    lines = []
    for side in SIDES:
        if not pins[side]:
            continue
        axis = ALONG[side]
        lines += [
            f".. list-table:: {side.capitalize()} edge, {axis} from the die's lower left corner (um)",
            "   :header-rows: 1",
            "   :widths: 24 24 8 8 10 10 8 8",
            "",
            "   * - first pin",
            "     - last pin",
            "     - dir",
            "     - layer",
            f"     - first {axis}",
            f"     - last {axis}",
            "     - pitch",
            "     - count",
        ]
        for run in runs(pins[side]):
            direction, layer, _ = run["kind"]
            pitch = f"{um(run['step'], dbu):.3f}" if run["step"] else ""
            last = f"``{run['last']}``" if run["count"] > 1 else ""
            last_position = f"{um(run['end'], dbu):.3f}" if run["count"] > 1 else ""
            lines += [
                f"   * - ``{run['first']}``",
                f"     - {last}",
                f"     - {direction}",
                f"     - {layer}",
                f"     - {um(run['start'], dbu):.3f}",
                f"     - {last_position}",
                f"     - {pitch}",
                f"     - {run['count']}",
            ]
        lines.append("")
    sizes = sorted({(pin[3], pin[4]) for side in SIDES for pin in pins[side]})
    lines.append("Pin shapes (width x height, um): " + ", ".join(f"{layer} {size}" for layer, size in sizes) + ".")
    lines.append("")
    return lines


def supply_table(block, dbu):
    lines = [
        ".. list-table:: Supply pins",
        "   :header-rows: 1",
        "   :widths: 10 10 12 12 14 14 28",
        "",
        "   * - net",
        "     - layer",
        "     - straps",
        "     - width",
        "     - pitch",
        "     - first x",
        "     - y extent",
    ]
    found = 0
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = sorted((box for bpin in bterm.getBPins() for box in bpin.getBoxes()), key=lambda box: box.xMin())
        layers = {box.getTechLayer().getName() for box in boxes}
        widths = {box.getDX() for box in boxes}
        steps = {second.xMin() - first.xMin() for first, second in zip(boxes, boxes[1:])}
        extents = {(box.yMin(), box.yMax()) for box in boxes}
        if len(layers) != 1 or len(widths) != 1 or len(steps) > 1 or len(extents) != 1:
            raise ValueError(f"supply pins of {bterm.getName()} are not one regular set of straps")
        low, high = extents.pop()
        pitch = f"{um(steps.pop(), dbu):.3f}" if steps else ""
        lines += [
            f"   * - {bterm.getName()}",
            f"     - {layers.pop()}",
            f"     - {len(boxes)}",
            f"     - {um(widths.pop(), dbu):.3f}",
            f"     - {pitch}",
            f"     - {um(boxes[0].xMin(), dbu):.3f}",
            f"     - {um(low, dbu):.3f} to {um(high, dbu):.3f}",
        ]
        found += 1
    if found != 2:
        raise ValueError(f"expected the VDD and VSS supply ports, found {found}")
    lines.append("")
    return lines


def macro_table(block, dbu):
    lines = [
        ".. list-table:: Macros and keep-outs (um)",
        "   :header-rows: 1",
        "   :widths: 32 18 8 30 12",
        "",
        "   * - instance",
        "     - macro",
        "     - orient",
        "     - lower left to upper right",
        "     - keep-out",
    ]
    macros = sorted((inst for inst in block.getInsts() if inst.isBlock()), key=lambda inst: inst.getBBox().xMin())
    for inst in macros:
        box = inst.getBBox()
        halo = inst.getHalo()
        if halo is None:
            raise ValueError(f"{inst.getName()} has no keep-out")
        sides = {um(value, dbu) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())}
        keep_out = f"{sides.pop():g}" if len(sides) == 1 else "/".join(f"{value:g}" for value in sorted(sides))
        name = inst.getName().replace("\\", "")
        lines += [
            f"   * - ``{name}``",
            f"     - ``{inst.getMaster().getName()}``",
            f"     - {inst.getOrient()}",
            f"     - ({um(box.xMin(), dbu):.3f}, {um(box.yMin(), dbu):.3f}) to ({um(box.xMax(), dbu):.3f}, {um(box.yMax(), dbu):.3f})",
            f"     - {keep_out}",
        ]
    lines.append("")
    return lines


def main(database, folder):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip() or "unknown"
    header = [f".. generated by scripts/pin_table.py at commit {commit} from {database}; do not edit", ""]

    try:
        tables = {
            "pins.inc": pin_tables(signal_pins(block, dbu), dbu),
            "supply_pins.inc": supply_table(block, dbu),
            "macros.inc": macro_table(block, dbu),
        }
    except ValueError as error:
        print(f"pin_table: FAIL {error}")
        return 1
    for name, lines in tables.items():
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write("\n".join(line.rstrip() for line in header + lines))
        print(f"pin_table: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
