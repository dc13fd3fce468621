#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 technology views from the installed kit.

Every layer above the top routing layer is removed from the technology LEF,
with the vias and via rules that touch it. All other text is kept exactly as
the kit has it, so the kit's rules and decks still apply. The RC set-up, the
routing tracks and the KLayout technology are cut the same way.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

TOP_LAYER = "M7"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
LAYER_USE = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7")


def split_lef(text):
    """Top-level pieces of a LEF: ('text', lines) or (kind, name, lines)."""
    lines = text.splitlines(keepends=True)
    pieces = []
    loose = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("PROPERTYDEFINITIONS"):
            end = index
            while not lines[end].startswith("END PROPERTYDEFINITIONS"):
                end += 1
            loose.extend(lines[index:end + 1])
            index = end + 1
            continue
        match = BLOCK_START.match(line)
        if not match:
            loose.append(line)
            index += 1
            continue
        if loose:
            pieces.append(("text", None, loose))
            loose = []
        kind, name = match.groups()
        end = index + 1
        ender = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        while end < len(lines) and not ender.match(lines[end]):
            end += 1
        if end == len(lines):
            raise ValueError(f"{kind} {name} has no END")
        pieces.append((kind, name, lines[index:end + 1]))
        index = end + 1
    if loose:
        pieces.append(("text", None, loose))
    return pieces


def removed_layers(pieces, top_layer):
    """Layers that follow the top routing layer in the kit's stack order."""
    order = [name for kind, name, _ in pieces if kind == "LAYER"]
    if top_layer not in order:
        raise ValueError(f"{top_layer} is not a layer of the kit")
    return set(order[order.index(top_layer) + 1:])


def uses_layer(lines, layers):
    return any(
        (match := LAYER_USE.match(line)) and match.group(1) in layers
        for line in lines[1:]
    )


def derive_lef(text, top_layer):
    pieces = split_lef(text)
    gone = removed_layers(pieces, top_layer)
    kept = []
    for kind, name, lines in pieces:
        if kind == "LAYER" and name in gone:
            continue
        if kind in ("VIA", "VIARULE") and uses_layer(lines, gone):
            continue
        kept.extend(lines)
    return "".join(kept), gone


def derive_rc(text, gone):
    keep = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in gone:
            continue
        keep.append(line)
    return "".join(keep)


def derive_tracks(text, gone):
    keep = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in gone:
            continue
        keep.append(line)
    return "".join(keep)


def layer_of(entry):
    return entry.split(":")[0].strip().strip("'").split(".")[0]


def derive_lyt(text, gone, lef_path, base_path):
    root = ElementTree.fromstring(text)
    root.find("base-path").text = base_path
    lefdef = root.find("reader-options/lefdef")
    layer_map = lefdef.find("layer-map")
    entries = re.match(r"layer_map\((.*)\)", layer_map.text).group(1)
    kept = [entry for entry in entries.split(";") if layer_of(entry) not in gone]
    layer_map.text = "layer_map(" + ";".join(kept) + ")"
    lefdef.find("lef-files").text = lef_path
    connectivity = root.find("connectivity")
    for element in list(connectivity):
        if element.tag == "connection":
            names = element.text.split(",")
        else:
            names = [element.text.split("=")[0]]
        if any(name in gone for name in names):
            connectivity.remove(element)
    return ElementTree.tostring(root, encoding="unicode", xml_declaration=True) + "\n"


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", default=kit_dir())
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--top-layer", default=TOP_LAYER)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    with open(os.path.join(args.kit, TECH_LEF)) as handle:
        lef, gone = derive_lef(handle.read(), args.top_layer)
    print("removed layers: " + " ".join(sorted(gone)))
    lef_path = os.path.join(out, "asap7_tech_m7.lef")
    header = f"# generated by tech/make_tech.py from {TECH_LEF}: no layer above {args.top_layer}\n"
    write(lef_path, header + lef)

    with open(os.path.join(args.kit, "setRC.tcl")) as handle:
        write(os.path.join(out, "setRC.tcl"), derive_rc(handle.read(), gone))

    with open(os.path.join(args.kit, "openRoad", "make_tracks.tcl")) as handle:
        write(os.path.join(out, "make_tracks.tcl"), derive_tracks(handle.read(), gone | {"Pad"}))

    with open(os.path.join(args.kit, "KLayout", "asap7.lyt")) as handle:
        lyt = derive_lyt(handle.read(), gone, lef_path, os.path.join(args.kit, "KLayout"))
    write(os.path.join(out, "asap7_m7.lyt"), lyt)
    return 0


if __name__ == "__main__":
    sys.exit(main())
