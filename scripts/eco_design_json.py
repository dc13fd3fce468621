import json
import sys

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))
prefix = prefix.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [prefix + path for path in bench[key]]
with open(target, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
