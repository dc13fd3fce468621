# Run as: klayout -zz -r flow/stream_gds.py -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..."
#         -rd design=DEF -rd top=NAME -rd out=GDS [-rd allow_empty=REGEX]
# The technology's own LEF path counts from the DEF's folder, so every LEF is
# given here by its absolute path; a missing one loses the vias with a warning only.
import os
import re
import sys

import pya

lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    sys.exit(f"stream_gds: missing LEF {' '.join(missing)}")

technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {design}")  # noqa: F821

# cell views from LEF give way to the kit's layouts; vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():  # noqa: F821
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)  # noqa: F821

allowed = re.compile(globals().get("allow_empty", "") or "(?!)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:  # noqa: F821
        if allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout, allowed")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
result.write(out)  # noqa: F821
print(f"stream_gds: wrote {out}, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
