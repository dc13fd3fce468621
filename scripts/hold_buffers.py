#!/usr/bin/env python3
"""Where the hold buffers go: each buffer that repair inserted for hold is followed forward
through further buffers to the pins it serves, counted by pin (SI, D, ...) and by the
register's instance path prefix.

Run inside openroad: openroad -python scripts/hold_buffers.py DB [PREFIX]
"""

import collections
import sys

from openroad import Design, Tech

prefix = sys.argv[2] if len(sys.argv) > 2 else "hold"
design = Design(Tech())
design.readDb(sys.argv[1])
block = design.getBlock()
buffers = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
if not buffers:
    sys.exit(f"hold_buffers: no instance named {prefix}* in {sys.argv[1]}")


def endpoints(inst, depth=0):
    found = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for sink in iterm.getNet().getITerms():
            if not sink.isInputSignal():
                continue
            following = sink.getInst()
            if following.getName().startswith(prefix) and depth < 64:
                found += endpoints(following, depth + 1)
            else:
                found.append(sink)
        found += [f"port {bterm.getName()}" for bterm in iterm.getNet().getBTerms()]
    return found


by_pin = collections.Counter()
by_unit = collections.Counter()
pins = collections.Counter()
seen = set()
for inst in buffers:
    for sink in endpoints(inst):
        if isinstance(sink, str):
            by_pin["port"] += 1
            continue
        name = sink.getMTerm().getName()
        master = sink.getInst().getMaster().getName()
        kind = f"{name} of {master.split('_')[0]}"
        by_pin[kind] += 1
        unit = sink.getInst().getName().split("/")[0].split(".")[0]
        by_unit[unit] += 1
        key = (sink.getInst().getName(), name)
        if key not in seen:
            seen.add(key)
            pins[kind] += 1

print(f"{len(buffers)} buffers named {prefix}*")
print("buffer-to-endpoint links by endpoint pin (endpoints served):")
for kind, count in by_pin.most_common(20):
    print(f"  {count:7d}  {kind}  ({pins.get(kind, 0)} pins)")
print("by unit:")
for unit, count in by_unit.most_common(20):
    print(f"  {count:7d}  {unit}")
