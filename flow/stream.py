# GDS of a finished level: the DEF's wiring merged with the kit's cell layouts
import os
import sys

import pya

level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# KLayout resolves a relative LEF path from the DEF's folder and then drops
# the file with only a warning, which left the slices as empty macros and
# mirrored slices 104 um off their places in the top's first GDS.
slice_dir = os.path.abspath(os.path.join(os.path.dirname(out), "pcd_slice"))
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

for name in lef_files + gds_files:
    if not os.path.isfile(name):
        print(f"[ERROR] missing {name}")
        sys.exit(1)

layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), options)
top_index = layout.cell(level).cell_index()

# Cell outlines from the LEF give way to the cells' own layouts. The DEF's
# via cells take the level's name: a hardened block's GDS may hold a via of
# the same name and another shape (the slice's VIA45_1_2_58_58 is 0.13 um
# wide on M5, the top's 0.12 um), and reading it merged the two by name, so
# that every landing on the top's 0.12 um M5 straps left a 5 nm notch
# (39,173 M5.AUX.3 markers at sign-off).
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        cell.name = f"{level}_{cell.name}"
    else:
        cell.clear()


def signature(source, cell):
    """Shapes and instances of a cell in microns, for comparing cells by name."""
    items = []
    for index in source.layer_indexes():
        info = source.get_info(index)
        for shape in cell.shapes(index).each():
            geometry = shape.dtext if shape.is_text() else shape.dpolygon
            items.append(f"{info.layer}/{info.datatype} {geometry}")
    for instance in cell.each_inst():
        items.append(f"{instance.cell.name} {instance.dcplx_trans}")
    return sorted(items)


# A cell that a GDS brings in must not meet a cell of the same name and other
# shapes from an earlier file, since reading merges them.
errors = 0
for name in gds_files:
    incoming = pya.Layout()
    incoming.read(name)
    for cell in incoming.each_cell():
        if not layout.has_cell(cell.name):
            continue
        known = layout.cell(cell.name)
        if known.is_empty() and known.child_instances() == 0:
            continue
        if signature(incoming, cell) != signature(layout, known):
            print(f"[ERROR] {os.path.basename(name)} holds a cell {cell.name} that differs from one read before")
            errors += 1
    layout.read(name)
if errors:
    sys.exit(1)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(level)
top.copy_tree(layout.cell(level))

# The fakerams are abstracts with no layout, and sign-off takes them as black boxes.
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram_"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
# Each hardened block's outline must start where the DEF places it.
if level == "pcd_top":
    import re
    placed = {}
    with open(os.path.join(out, "final.def")) as def_file:
        for line in def_file:
            found = re.match(r"\s*- (\S+) pcd_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                placed[(int(found.group(2)), int(found.group(3)))] = found.group(1)
    def_dbu = 1000
    for instance in top.each_inst():
        if instance.cell.name != "pcd_slice":
            continue
        box = instance.bbox()
        corner = (round(box.left * merged.dbu * def_dbu), round(box.bottom * merged.dbu * def_dbu))
        if corner not in placed:
            print(f"[ERROR] a pcd_slice outline starts at {corner[0] / def_dbu} {corner[1] / def_dbu} um, where the DEF places none")
            errors += 1
        else:
            del placed[corner]
    for corner, name in placed.items():
        print(f"[ERROR] {name} is not at its place {corner[0] / def_dbu} {corner[1] / def_dbu} um")
        errors += 1

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith(f"{level}_VIA_"))
print(f"[INFO] {merged.cells()} cells, {vias} via cells")
if vias == 0:
    print("[ERROR] no via cells: the DEF's vias were lost")
    errors += 1
if errors:
    sys.exit(1)

merged.write(os.path.join(out, "final.gds"))
print(f"[INFO] wrote {os.path.join(out, 'final.gds')}")
