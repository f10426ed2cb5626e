# GDS of a finished level: the DEF's wiring merged with the kit's cell layouts
import os
import sys

import pya

level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
slice_dir = os.path.join(os.path.dirname(out), "pcd_slice")
vts = ["L", "R", "SL"]

# LEF and GDS sources
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", f"fakeram_{size}.lef") for size in ("256x64", "256x128")]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
if level == "pcd_top":
    lef_files.append(os.path.join(slice_dir, "pcd_slice.lef"))
    gds_files.append(os.path.join(slice_dir, "final.gds"))

# The platform's .lyt names its technology LEF relative to the DEF's folder,
# and a DEF read elsewhere would lose its vias with only a warning. The LEF
# list is therefore replaced with absolute paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), options)
top_index = layout.cell(level).cell_index()

# Cell outlines from the LEF give way to the cells' own layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(level)
top.copy_tree(layout.cell(level))

# The fakerams are abstracts with no layout, and sign-off takes them as black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram_"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print(f"[INFO] {merged.cells()} cells, {vias} via cells")
if vias == 0:
    print("[ERROR] no via cells: the DEF's vias were lost")
    errors += 1
if errors:
    sys.exit(1)

merged.write(os.path.join(out, "final.gds"))
print(f"[INFO] wrote {os.path.join(out, 'final.gds')}")
