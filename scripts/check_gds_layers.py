#!/usr/bin/env python3
"""The GDS holds no shape above the top routing layer, and keeps its routed vias.

Run with the klayout module: $PYTHON_EXE scripts/check_gds_layers.py 6_final.gds [TOP]

Layer numbers come from the kit's KLayout layer map and the stack order from
its technology LEF, so the layers above M7 are found as tech/make_tech.py
removes them. The routed vias are counted in the top cell and its via cells
alone, since the standard cells hold via shapes of their own.
"""

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tech"))
import make_tech  # noqa: E402

ROUTED_VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def kit_layers():
    """Layer name for each GDS layer number, from the kit's layer map."""
    with open(os.path.join(make_tech.kit_dir(), "KLayout", "asap7.lyt")) as handle:
        text = handle.read()
    numbers = {}
    for name, layer in re.findall(r"'([\w.]+)\s*:\s*(\d+)/\d+'", text):
        numbers.setdefault(int(layer), name.split(".")[0])
    if not numbers:
        raise ValueError("no layer map in the kit's asap7.lyt")
    return numbers


def removed_layers():
    with open(os.path.join(make_tech.kit_dir(), make_tech.TECH_LEF)) as handle:
        pieces = make_tech.split_lef(handle.read())
    return make_tech.removed_layers(pieces, make_tech.TOP_LAYER)


def main(path, top_name=None):
    if not os.path.isfile(path):
        print(f"check_gds_layers: FAIL no file {path}")
        return 1
    names = kit_layers()
    gone = removed_layers()
    layout = db.Layout()
    layout.read(path)
    tops = [layout.cell(top_name)] if top_name else list(layout.top_cells())
    if len(tops) != 1 or tops[0] is None:
        print(f"check_gds_layers: FAIL expected one top cell, found {[cell.name for cell in layout.top_cells()]}")
        return 1
    top = tops[0]
    faults = []

    # no shape anywhere in the hierarchy on a layer above M7
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get(info.layer)
        if name not in gone:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            faults.append(f"{count} shapes on {name} ({info.layer}/{info.datatype})")

    # routed vias, read from the top cell and the via cells under it
    routed = {}
    for index in layout.layer_indexes():
        name = names.get(layout.get_info(index).layer)
        if name not in ROUTED_VIAS:
            continue
        iterator = top.begin_shapes_rec(index)
        count = 0
        while not iterator.at_end():
            if iterator.cell().name == top.name or iterator.cell().name.startswith("VIA"):
                count += 1
            iterator.next()
        routed[name] = routed.get(name, 0) + count
    for name in ROUTED_VIAS:
        print(f"check_gds_layers: {routed.get(name, 0)} routed {name} shapes")
        if not routed.get(name):
            faults.append(f"no routed via on {name}")

    for fault in faults:
        print(f"check_gds_layers: FAIL {fault}")
    if faults:
        return 1
    print(f"check_gds_layers: pass, nothing above {make_tech.TOP_LAYER} in {top.name}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
