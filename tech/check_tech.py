#!/usr/bin/env python3
"""Hold the derived seven-layer views to the kit: nothing above M7, nothing else changed."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from make_tech import TECH_LEF, TOP_LAYER, kit_dir, layer_of, removed_layers, split_lef, uses_layer  # noqa: E402

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def blocks(pieces):
    return {(kind, name): "".join(lines) for kind, name, lines in pieces if kind != "text"}


def check_lef(derived_text, kit_text, faults):
    kit = split_lef(kit_text)
    gone = removed_layers(kit, TOP_LAYER)
    derived = blocks(split_lef(derived_text))
    expected = {}
    for kind, name, lines in kit:
        if kind == "text":
            continue
        if kind == "LAYER" and name in gone:
            continue
        if kind in ("VIA", "VIARULE") and uses_layer(lines, gone):
            continue
        expected[(kind, name)] = "".join(lines)

    routing = [
        name for (kind, name), text in derived.items()
        if kind == "LAYER" and re.search(r"^\s*TYPE\s+ROUTING", text, re.M)
    ]
    if routing != ROUTING_LAYERS:
        faults.append(f"routing layers are {routing}, expected {ROUTING_LAYERS}")
    for (kind, name), text in derived.items():
        if kind == "LAYER" and name in gone:
            faults.append(f"layer {name} is above {TOP_LAYER}")
        if kind in ("VIA", "VIARULE") and uses_layer(text.splitlines(), gone):
            faults.append(f"{kind.lower()} {name} uses a layer above {TOP_LAYER}")
    for key, text in expected.items():
        if key not in derived:
            faults.append(f"{key[0].lower()} {key[1]} of the kit is missing")
        elif derived[key] != text:
            faults.append(f"{key[0].lower()} {key[1]} differs from the kit")
    for key, text in derived.items():
        if key not in expected and key[1] not in gone and not uses_layer(text.splitlines(), gone):
            faults.append(f"{key[0].lower()} {key[1]} is not in the kit")
    for line in derived_text.splitlines():
        if line.startswith(("UNITS", " DATABASE", "MANUFACTURINGGRID", "VERSION")):
            if line not in kit_text.splitlines():
                faults.append(f"header line changed: {line.strip()}")
    return gone


def check_rc(text, gone, faults):
    named = set(re.findall(r"-(?:layer|via)\s+(\S+)", text))
    for name in named & gone:
        faults.append(f"setRC names {name}")
    for name in ROUTING_LAYERS + CUT_LAYERS:
        if name not in named:
            faults.append(f"setRC has no value for {name}")


def check_tracks(text, gone, faults):
    named = {line.split()[1] for line in text.splitlines() if line.startswith("make_tracks")}
    for name in named & (gone | {"Pad"}):
        faults.append(f"tracks are made on {name}")
    for name in ROUTING_LAYERS:
        if name not in named:
            faults.append(f"no tracks on {name}")


def check_lyt(text, gone, lef_path, faults):
    root = ElementTree.fromstring(text)
    lefdef = root.find("reader-options/lefdef")
    entries = re.match(r"layer_map\((.*)\)", lefdef.find("layer-map").text).group(1).split(";")
    mapped = {layer_of(entry) for entry in entries}
    for name in mapped & gone:
        faults.append(f"layer map holds {name}")
    for name in ROUTING_LAYERS + CUT_LAYERS:
        if name not in mapped:
            faults.append(f"layer map lacks {name}")
    for element in root.find("connectivity"):
        names = element.text.split(",") if element.tag == "connection" else [element.text.split("=")[0]]
        for name in set(names) & gone:
            faults.append(f"connectivity names {name}")
    listed = lefdef.find("lef-files").text
    if os.path.abspath(listed) != os.path.abspath(lef_path):
        faults.append(f"layer map reads {listed}, not {lef_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=kit_dir())
    parser.add_argument("--dir", default="build/tech")
    parser.add_argument("--lef", help="technology LEF to check (default: in --dir)")
    args = parser.parse_args()

    lef_path = args.lef or os.path.join(args.dir, "asap7_tech_m7.lef")
    faults = []
    with open(os.path.join(args.kit, TECH_LEF)) as handle:
        kit_text = handle.read()
    with open(lef_path) as handle:
        gone = check_lef(handle.read(), kit_text, faults)
    with open(os.path.join(args.dir, "setRC.tcl")) as handle:
        check_rc(handle.read(), gone, faults)
    with open(os.path.join(args.dir, "make_tracks.tcl")) as handle:
        check_tracks(handle.read(), gone, faults)
    with open(os.path.join(args.dir, "asap7_m7.lyt")) as handle:
        check_lyt(handle.read(), gone, os.path.join(args.dir, "asap7_tech_m7.lef"), faults)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_tech: {len(faults)} faults")
        return 1
    print(f"check_tech: pass ({lef_path}, layers M1 to {TOP_LAYER})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
