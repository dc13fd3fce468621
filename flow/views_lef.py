import re
import sys

from openroad import Design, Tech

source, raw, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = tech.getDB().getTech()

# every layer that holds a shape is covered whole, since no chip wiring may cross the block
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")
with open(raw) as handle:
    text = handle.read()


def subtract(outline, holes):
    """Rectangles that tile the outline less the holes, merged along x."""
    x0, y0, x1, y1 = outline
    holes = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({x0, x1} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    result = []
    open_spans = {}
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((b, d) for a, b, c, d in holes if a <= left and right <= c)
        spans = []
        bottom = y0
        for low, high in cuts:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            spans.append((bottom, y1))
        following = {}
        for span in spans:
            following[span] = open_spans.pop(span, left)
        for (low, high), start in open_spans.items():
            result.append((start, low, left, high))
        open_spans = following
    for (low, high), start in open_spans.items():
        result.append((start, low, x1, high))
    return sorted(result)


# pin shapes on each layer, read back from the written pins
holes = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            box = [round(float(value) * dbu) for value in words[1:5]]
            holes.setdefault(layer, []).append(box)

# each pin is cut out of its layer's cover with the layer's spacing for its width and
# length all round, so a chip wire of the pin's width can reach it from the edge
body = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if body is None:
    sys.exit(f"views_lef: no obstruction in {raw}")
cover = []
layer = None
for line in body.group(1).splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        cover.append(line)
        continue
    if layer not in holes:
        cover.append(line)
        continue
    outline = [round(float(value) * dbu) for value in words[1:5]]
    cuts = []
    for x0, y0, x1, y1 in holes[layer]:
        width, length = sorted((x1 - x0, y1 - y0))
        margin = layers.findLayer(layer).getSpacing(width, length)
        cuts.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    pieces = subtract(outline, cuts)
    for box in pieces:
        cover.append("     RECT  " + " ".join(f"{value / dbu:g}" for value in box) + " ;")
    print(f"views_lef: {layer} cover in {len(pieces)} rectangles around {len(cuts)} pin shapes")

with open(target, "w") as handle:
    handle.write(text[:body.start(1)] + "\n".join(cover) + "\n" + text[body.end(1):])
print(f"views_lef: wrote {target}")
