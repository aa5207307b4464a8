# GDS from the final DEF with the seven-metal layer map, and an audit of its layers
# klayout -b -r flow/gds.py -rd def_file=... -rd tech=... -rd gds_dir=... -rd vts="L R SL" -rd out=...
import re
import sys

import pya

# Layers that must hold no shape: M8, V7, V8, M9, V9 as the kit numbers them.
FORBIDDEN = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top_name = [cell.name for cell in layout.top_cells() if not cell.name.startswith("VIA_")][0]
top_index = layout.cell(top_name).cell_index()

# Cells come from the kit's GDS, not from the LEF abstracts.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts.split():
    layout.read(f"{gds_dir}/asap7sc7p5t_28_{vt}_220121a.gds")

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(layout.cell(top_name))

# The SRAM macros are abstracts without layout in the kit.
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)", cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1

for layer_index in output.layer_indexes():
    info = output.get_info(layer_index)
    if info.layer in FORBIDDEN:
        shapes = sum(1 for _ in output.top_cell().begin_shapes_rec(layer_index))
        if shapes:
            print(f"[ERROR] {shapes} shapes on {FORBIDDEN[info.layer]} ({info.layer}/{info.datatype})")
            errors += 1

if errors:
    sys.exit(1)
output.write(out)
print(f"wrote {out}")
