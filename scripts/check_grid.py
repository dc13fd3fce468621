#!/usr/bin/env python3
"""Share of the M5, M6 and M7 routing tracks that the supply straps take.

Run inside openroad: openroad -python scripts/check_grid.py DATABASE.odb

A track counts as taken over a strap's length when a minimum-width wire on it
would break the spacing that the strap's width asks for. The share is the
taken track length over all track length across the core.
"""

import sys

from openroad import Design, Tech

LIMITS_PCT = {"M5": 15.0, "M6": 15.0, "M7": 25.0}


def main(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    faults = 0

    for name, limit in LIMITS_PCT.items():
        layer = tech.getDB().getTech().findLayer(name)
        vertical = layer.getDirection() == "VERTICAL"
        grid = block.findTrackGrid(layer)
        if grid is None:
            print(f"check_grid: FAIL {name} has no tracks")
            return 1
        origin, count, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
        low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
        along = core.dy() if vertical else core.dx()
        tracks = [origin + index * step for index in range(count) if low <= origin + index * step <= high]
        half_wire = layer.getWidth() / 2

        taken = 0
        straps = 0
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != name:
                        continue
                    across = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
                    length = box.getDY() if vertical else box.getDX()
                    width = across[1] - across[0]
                    if length < 10 * width:
                        continue
                    spacing = layer.getSpacing(width, length)
                    blocked = sum(1 for track in tracks
                                  if across[0] - spacing - half_wire < track < across[1] + spacing + half_wire)
                    taken += blocked * min(length, along)
                    straps += 1
        share = 100.0 * taken / (len(tracks) * along) if tracks else 0.0
        verdict = "pass" if share <= limit and straps else "FAIL"
        print(f"check_grid: {verdict} {name} {share:5.1f}% of {len(tracks)} tracks "
              f"({straps} straps, limit {limit:g}%)")
        if verdict != "pass":
            faults += 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
