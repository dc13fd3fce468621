#!/usr/bin/env python3
# openroad -python scripts/grid_table.py DATABASE.odb GRID.tcl doc/generated/grid.inc
# rails, follow-pins and straps as the grid script asks for them and as the database holds them,
# with the track shares that scripts/check_grid.py measures, as an rst include; straps of a macro
# grid (-grid macro) get rows of their own, measured over the macros alone
import os
import re
import shlex
import statistics
import subprocess
import sys

from openroad import Design, Tech

CHECK_GRID = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_grid.py")
LAYERS = ("M5", "M6", "M7")

SHARE_LINE = re.compile(r"^check_grid: (pass|FAIL) (M\d)\s+([\d.]+)% of (\d+) tracks \((\d+) straps, limit ([\d.]+)%\)$")


def requested(pdn_path):
    """{(grid, layer): options} of every add_pdn_stripe in the grid script."""
    stripes = {}
    for line in open(pdn_path):
        words = shlex.split(line.split("#")[0])
        if not words or words[0] != "add_pdn_stripe":
            continue
        options, index = {}, 1
        while index < len(words):
            if index + 1 < len(words) and not words[index + 1].startswith("-"):
                options[words[index]] = words[index + 1]
                index += 2
            else:
                options[words[index]] = True
                index += 1
        stripes[(options.get("-grid", "core"), options["-layer"])] = options
    if not stripes:
        raise ValueError(f"no add_pdn_stripe in {pdn_path}")
    return stripes


def macro_regions(block, halo_um=2.0):
    """Each macro's outline with its halo, in database units."""
    halo = int(halo_um * block.getDbUnitsPerMicron())
    regions = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            regions.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    return regions


def inside(box, regions):
    return any(box.xMin() >= x0 and box.yMin() >= y0 and box.xMax() <= x1 and box.yMax() <= y1
               for x0, y0, x1, y1 in regions)


def measured(block, layer_name, vertical, grid="core", regions=()):
    """{net: (count, width, pitch, first centre from the core edge)} of the layer's supply wires, in um:
    of the macro grid, those that lie over a macro; of the core grid, the rest."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        centres, widths = set(), set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                    continue
                if box.getWireShapeType() not in ("STRIPE", "FOLLOWPIN"):
                    continue
                if regions and inside(box, regions) != (grid == "macro"):
                    continue
                if vertical:
                    centres.add((box.xMin() + box.xMax()) / 2 - core.xMin())
                    widths.add(box.getDX())
                else:
                    centres.add((box.yMin() + box.yMax()) / 2 - core.yMin())
                    widths.add(box.getDY())
        if not centres:
            continue
        if len(widths) != 1:
            raise ValueError(f"{net.getName()} has {len(widths)} widths on {layer_name}")
        ordered = sorted(centres)
        steps = [second - first for first, second in zip(ordered, ordered[1:])]
        pitch = statistics.median(steps) / dbu if steps else 0.0
        found[net.getName()] = (len(ordered), widths.pop() / dbu, pitch, ordered[0] / dbu)
    return found


def shares(text):
    found = {}
    for line in text.splitlines():
        if not line.startswith("check_grid:"):
            continue
        match = SHARE_LINE.match(line)
        if not match:
            raise ValueError(f"unread line from check_grid: {line!r}")
        verdict, layer, share, tracks, straps, limit = match.groups()
        found[layer] = (verdict, float(share), int(tracks), int(straps), float(limit))
    return found


def main(database, pdn_path, output):
    # the check runs in its own session, since one session holds one database
    check = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "-python", CHECK_GRID, database],
                           capture_output=True, text=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip() or "unknown"

    try:
        stripes = requested(pdn_path)
        track_shares = shares(check.stdout)
        missing = sorted(set(LAYERS) - set(track_shares))
        if missing:
            raise ValueError(f"check_grid printed no share for {', '.join(missing)}")
        rows = []
        regions = macro_regions(block)
        split = {layer for grid, layer in stripes if grid == "macro"}
        for (grid, layer_name), options in stripes.items():
            layer = tech.getDB().getTech().findLayer(layer_name)
            follow = "-followpins" in options
            vertical = layer.getDirection() == "VERTICAL" and not follow
            nets = measured(block, layer_name, vertical, grid, regions if layer_name in split else ())
            if set(nets) != {"VDD", "VSS"}:
                raise ValueError(f"{layer_name} ({grid} grid) holds supply wires of {sorted(nets) or 'no net'}, expected VDD and VSS")
            rows.append((grid, layer_name, options, follow, vertical, nets))
    except ValueError as error:
        print(f"grid_table: FAIL {error}")
        return 1

    lines = [
        f".. generated by scripts/grid_table.py at commit {commit} from {database} and {pdn_path}; do not edit",
        "",
        f".. list-table:: Supply wires by layer (um, from the core's lower left corner; spacing and offset as asked in {pdn_path})",
        "   :header-rows: 1",
        "   :widths: 7 13 10 9 9 9 9 17 17",
        "",
        "   * - layer",
        "     - kind",
        "     - width",
        "     - spacing",
        "     - pitch",
        "     - offset",
        "     - per net",
        "     - first VSS, VDD centre",
        "     - track share (limit)",
    ]
    for grid, layer_name, options, follow, vertical, nets in rows:
        count, width, pitch, _ = nets["VSS"]
        kind = ("rail" if layer_name == "M1" else "follow-pin") if follow else \
            ("vertical strap" if vertical else "horizontal strap")
        first = f"{nets['VSS'][3]:.3f}, {nets['VDD'][3]:.3f}"
        if grid == "macro":
            kind += " over the macros"
            first = ""
        share = ""
        if grid == "core" and layer_name in track_shares:
            verdict, value, tracks, _, limit = track_shares[layer_name]
            share = f"{value:.1f}% of {tracks} ({limit:g}%)" + ("" if verdict == "pass" else ", over")
        lines += [
            f"   * - {layer_name}",
            f"     - {kind}",
            f"     - {width:g}",
            f"     - {options.get('-spacing', '')}",
            f"     - {pitch:g}",
            f"     - {options.get('-offset', '')}",
            f"     - {count}" if nets["VDD"][0] == count else f"     - {count} VSS, {nets['VDD'][0]} VDD",
            f"     - {first}",
            f"     - {share}",
        ]
    lines.append("")
    with open(output, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines))
    print("".join(line + "\n" for line in check.stdout.splitlines() if line.startswith("check_grid:")), end="")
    print(f"grid_table: wrote {output}")
    return check.returncode


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
