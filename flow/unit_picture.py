# Unit map of a level's final placement, drawn from its DEF. make picture
# generates runs/pcd_top_layout.png and runs/pcd_slice_layout.png with it.
import collections
import glob
import os
import re
import struct
import sys
import zlib

import pya

level = os.environ["LEVEL"]
out = os.path.abspath(os.environ["OUT_DIR"])
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "760"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.path.dirname(out)

# Cells that carry no function
skipped_classes = {"SPACER", "WELLTAP", "ENDCAP"}

# Nets that reach more cells than this (clocks, resets, scan enable, the
# residual broadcast) would carry one unit's colour across the die, so they
# are left out when logic cells take the unit of their neighbours.
fanout_limit = 24

# A unit under this share of the level's cells (a reset synchronizer) would
# not show in the picture, so it joins the other cells.
min_unit_share = 0.002

# Colours go to the units in the order of their names, so that a unit keeps
# its colour from one layout to the next.
top_colours = ["#882d17", "#f38400", "#0067a5", "#e68fac", "#875692", "#be0032", "#008856", "#dcd300"]
block_colours = ["#a1caf1", "#8db600", "#f99379", "#b3446c", "#f3c300", "#2b3d26", "#654522"]
other_colour = "#c4c4c4"
ink = "#202020"
acronyms = {"apb": "APB"}


def read_lef(path, macros):
    """Class and size in nm of every macro in one LEF."""
    name = None
    with open(path) as lef:
        for line in lef:
            found = re.match(r"MACRO\s+(\S+)\s*$", line)
            if found:
                name = found.group(1)
                macros[name] = {"class": "", "size": None, "file": os.path.abspath(path)}
                continue
            if name is None:
                continue
            words = line.split()
            if words[:1] == ["CLASS"] and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and macros[name]["size"] is None:
                macros[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[:2] == ["END", name]:
                name = None


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def orientation(code):
    rotation, mirror = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                        "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}[code]
    return pya.Trans(rotation, mirror, 0, 0)


def placement(size, x, y, code):
    """Transformation that puts a macro's box (0, 0, w, h) at its DEF place."""
    rotation = orientation(code)
    box = rotation * pya.Box(0, 0, *size)
    return pya.Trans(pya.Vector(x - box.left, y - box.bottom)) * rotation


def read_def(path):
    """Die, placed components, signal pins and net connections of a DEF."""
    design = {"components": [], "pins": [], "nets": []}
    section = None
    body = []
    collecting = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = pya.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[:2] == ["END", section]:
                parse_section(design, section, body)
                section = None
            elif section == "NETS":
                # Only the connections are kept: the routing starts at the first '+'.
                if words[0] == "-":
                    body.append([])
                    collecting = True
                if collecting:
                    body[-1].append(line.split(" + ")[0].split(" ;")[0])
                    collecting = " + " not in line and not line.rstrip().endswith(";")
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    place = r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)"
    if section == "COMPONENTS":
        for statement in statements(body):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*" + place, statement)
            if found:
                name, master, x, y, orient = found.groups()
                design["components"].append((name, master, int(x), int(y), orient))
    elif section == "PINS":
        for statement in statements(body):
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
                continue
            shape = re.search(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            found = re.search(place, statement)
            if shape and found:
                box = orientation(found.group(3)) * pya.Box(*[int(value) for value in shape.groups()])
                design["pins"].append(box.moved(int(found.group(1)), int(found.group(2))))
    elif section == "NETS":
        for net in body:
            connections = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", " ".join(net))
            design["nets"].append([instance for instance in connections if instance not in ("PIN", "*")])


def unit_name(prefix):
    return " ".join(acronyms.get(word, word) for word in re.sub(r"^u_", "", prefix).split("_"))


def assign_units(design):
    """Unit prefix of every drawn standard cell, by name and then by connection."""
    unit = {}
    by_prefix = collections.Counter()
    cells = []
    for name, master, *_ in design["components"]:
        kind = macros[master]["class"].split()
        if kind[0] == "BLOCK" or kind[-1] in skipped_classes:
            continue
        cells.append(name)
        if re.search(r"[./]", name):
            prefix = re.split(r"[./]", name, maxsplit=1)[0]
            by_prefix[prefix] += 1
            unit[name] = prefix
        elif re.search(r"_reg(\\?\[\d+\\?\])*$", name):
            # The level's own registers hold their neighbours out of the units.
            unit[name] = ""

    print(f"[INFO] {design['name']}: {len(cells)} standard cells, hierarchical prefixes:")
    for prefix, count in sorted(by_prefix.items()):
        print(f"[INFO]   {prefix:32s} {count:7d}")
    print(f"[INFO]   {'(no prefix)':32s} {len(cells) - sum(by_prefix.values()):7d}")

    # Synthesis keeps the hierarchy only in register names, and the placer's
    # buffers carry none. Every other cell takes the unit most common among its
    # neighbours, wave by wave outward from the registers.
    drawn = set(cells)
    neighbours = collections.defaultdict(list)
    for net in design["nets"]:
        members = [cell for cell in net if cell in drawn]
        if 2 <= len(members) <= fanout_limit:
            for cell in members:
                neighbours[cell].extend(member for member in members if member != cell)
    frontier = {cell for labelled in unit for cell in neighbours[labelled] if cell not in unit}
    while frontier:
        wave = {}
        for cell in frontier:
            votes = collections.Counter(unit[other] for other in neighbours[cell] if other in unit)
            wave[cell] = votes.most_common(1)[0][0]
        unit.update(wave)
        frontier = {other for cell in wave for other in neighbours[cell] if other not in unit}

    counts = collections.Counter(unit.get(cell, "") for cell in cells)
    units = [prefix for prefix, count in counts.most_common() if prefix and count >= min_unit_share * len(cells)]
    assigned = {cell: unit.get(cell, "") if unit.get(cell, "") in units else "" for cell in cells}
    print(f"[INFO] {design['name']}: cells by unit after assignment by connection:")
    for prefix, count in collections.Counter(assigned.values()).most_common():
        print(f"[INFO]   {prefix or '(other)':32s} {count:7d}")
    return units, assigned


def load_level(name):
    path = os.path.join(build, name, "final.def")
    if not os.path.isfile(path):
        print(f"[ERROR] missing {path}")
        sys.exit(1)
    design = read_def(path)
    print(f"[INFO] read {path}: {len(design['components'])} components, {len(design['pins'])} signal pins, {len(design['nets'])} nets")
    if design.get("units") != 1000:
        print(f"[ERROR] {name}: DEF units of {design.get('units')} per micron, expected 1000")
        sys.exit(1)
    for _, master, *_ in design["components"]:
        abstract = os.path.join(build, master, f"{master}.lef")
        if master not in macros and os.path.isfile(abstract):
            read_lef(abstract, macros)
        if master not in macros:
            print(f"[ERROR] no LEF for {master}")
            sys.exit(1)
    return design


# Macro sizes
macros = {}
for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
    read_lef(path, macros)
design = load_level(level)

# Hardened blocks are the macros whose abstract comes from the build tree.
blocks = {}
for name, master, *_ in design["components"]:
    if master not in blocks and macros[master]["file"].startswith(build + os.sep):
        blocks[master] = load_level(master)
        if macros[master]["size"] != (blocks[master]["die"].width(), blocks[master]["die"].height()):
            print(f"[ERROR] {master}: the abstract's size differs from the die in its DEF")
            sys.exit(1)

# Picture layout
picture = pya.Layout()
picture.dbu = 0.001
layers = {}
styles = {}


def layer(key, fill=None, frame=ink, line=1, hollow=False):
    if key not in layers:
        layers[key] = picture.layer(len(layers) + 1, 0, key)
        styles[key] = (fill, frame or fill, line, hollow)
    return layers[key]


generator = pya.TextGenerator.default_generator()


def text_region(string, height, rotate=False):
    microns = height * picture.dbu
    region = generator.text(string, picture.dbu, microns / generator.dheight(), False, microns * 0.03)
    return region.transformed(pya.Trans.R90) if rotate else region


def place_label(cell, string, box, height):
    """Label centred on a box, on a plate, turned upright where it fits better."""
    region = text_region(string, height)
    if region.bbox().width() > box.width() * 0.9 and box.height() > box.width():
        region = text_region(string, height, rotate=True)
    region.move(box.center() - region.bbox().center())
    margin = int(height * 0.3)
    cell.shapes(layer("plate", fill="#ffffff", frame="#ffffff")).insert(region.bbox().enlarged(margin, margin))
    cell.shapes(layer("text", fill=ink)).insert(region)


def edge_of(die, box):
    centre = box.center()
    distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                 "south": centre.y - die.bottom, "north": die.top - centre.y}
    return min(distances, key=distances.get)


def pin_marks(cell, die, pins, depth, outward):
    """Every signal pin as a short mark across its nearest die edge."""
    marks = pya.Region()
    along = max(depth // 8, 100)
    inward = depth if not outward else 0
    for box in pins:
        centre = box.center()
        edge = edge_of(die, box)
        if edge == "north":
            marks.insert(pya.Box(centre.x - along, die.top - inward, centre.x + along, die.top - inward + depth))
        elif edge == "south":
            marks.insert(pya.Box(centre.x - along, die.bottom + inward - depth, centre.x + along, die.bottom + inward))
        elif edge == "east":
            marks.insert(pya.Box(die.right - inward, centre.y - along, die.right - inward + depth, centre.y + along))
        else:
            marks.insert(pya.Box(die.left + inward - depth, centre.y - along, die.left + inward, centre.y + along))
    cell.shapes(layer("pins", fill=ink)).insert(marks.merged())
    edges = collections.Counter(edge_of(die, box) for box in pins)
    print(f"[INFO] {cell.name}: signal pins by edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))


def draw_level(cell, design, colours, text_height, nested):
    """Cells by unit, SRAM outlines and pin marks of one level, in its own coordinates."""
    units, assigned = assign_units(design)
    keys = {prefix: f"{design['name']} {prefix}" for prefix in units}
    for index, prefix in enumerate(sorted(units)):
        layer(keys[prefix], fill=colours[index % len(colours)], frame=None)
    layer("other", fill=other_colour, frame=None)

    for name, master, x, y, orient in design["components"]:
        box = placement(macros[master]["size"], x, y, orient) * pya.Box(0, 0, *macros[master]["size"])
        if name in assigned:
            cell.shapes(layers[keys.get(assigned[name], "other")]).insert(box)
        elif master not in blocks and macros[master]["class"].startswith("BLOCK"):
            cell.shapes(layer("sram", line=2, hollow=True)).insert(box)
            # Text would come out mirrored in a flipped block, so a nested level gets none.
            if not nested:
                path = name.split(".")[:-1]
                # A wrapper's instance names the SRAM where a unit holds several.
                label = unit_name(path[-1]) if len(path) > 1 and path[-1] != "u_sram" else f"{unit_name(path[0])} SRAM"
                place_label(cell, label, box, text_height)

    pin_marks(cell, design["die"], design["pins"], int(text_height * 0.7), not nested)
    return [(unit_name(prefix), keys[prefix]) for prefix in units]


# Text about 12 px high, with the legend adding some 60% to the die's width
die = design["die"]
text_height = int(die.width() * 1.6 / width * 12)

top = picture.create_cell(level)
legend_groups = []
for master, block in blocks.items():
    block_cell = picture.create_cell(master)
    entries = draw_level(block_cell, block, block_colours, int(text_height * 0.8), True)
    block_cell.shapes(layer("block", line=3, hollow=True)).insert(block["die"])
    legend_groups.append((master, entries))
    to_origin = pya.Trans(-block["die"].left, -block["die"].bottom)
    for name, instance_master, x, y, orient in design["components"]:
        if instance_master == master:
            trans = placement(macros[master]["size"], x, y, orient) * to_origin
            top.insert(pya.CellInstArray(block_cell.cell_index(), trans))
            place_label(top, name, trans * block["die"], text_height)

legend_groups.insert(0, (level, draw_level(top, design, top_colours if blocks else block_colours, text_height, False)))
top.shapes(layer("die", line=2, hollow=True)).insert(die)

# Spine between the block columns
west = [instance.bbox() for instance in top.each_inst() if instance.bbox().center().x < die.center().x]
east = [instance.bbox() for instance in top.each_inst() if instance.bbox().center().x >= die.center().x]
if west and east:
    left = max(box.right for box in west)
    right = min(box.left for box in east)
    print(f"[INFO] spine from x {left / 1000:.2f} to {right / 1000:.2f} um, {(right - left) / 1000:.2f} um wide")

# Legend
rows = []
for title, entries in legend_groups:
    rows += [(title, None)] + entries + [None]
rows += [("other cells", "other"), None]
rows += [("SRAM macro", "sram")] if "sram" in layers else []
rows += [(f"{master} outline", "block") for master in blocks]
rows += [("signal pins", "pins")]

x = die.right + text_height * 3
y = die.top
swatch = int(text_height * 1.4)
for entry in rows:
    if entry is None:
        y -= text_height
        continue
    label, key = entry
    if key == "pins":
        for step in range(3):
            left = x + step * swatch * 2 // 5
            top.shapes(layers[key]).insert(pya.Box(left, y - swatch, left + swatch // 5, y))
    elif key:
        top.shapes(layers[key]).insert(pya.Box(x, y - swatch, x + swatch, y))
    region = text_region(label, text_height)
    indent = swatch + text_height // 2 if key else 0
    region.move(x + indent - region.bbox().left, y - swatch // 2 - region.bbox().center().y)
    top.shapes(layer("text", fill=ink)).insert(region)
    y -= text_height * 2

# Rendering
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
# KLayout paints the layer list in order, and a pixel shared by two units
# shows the later one. Larger units go first so that the small ones stay visible.
order = ["other"] + [key for _, entries in legend_groups for _, key in entries]
order += ["die", "sram", "block", "pins", "plate", "text"]
for key in order:
    if key not in layers:
        continue
    fill, frame, line, hollow = styles[key]
    node = pya.LayerPropertiesNode()
    info = picture.get_info(layers[key])
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = key
    node.frame_color = int(frame[1:], 16)
    if fill:
        node.fill_color = int(fill[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame_box = top.dbbox().enlarged(text_height * picture.dbu, text_height * picture.dbu)
height = int(width * frame_box.height() / frame_box.width())
view.save_image_with_options(png, width, height, 0, 3, 0, frame_box, False)
# Generator note in the PNG, after its header chunk
with open(png, "rb") as image:
    data = image.read()
note = b"Comment\0" + f"Generated by flow/unit_picture.py (make picture) from the final DEF of {level}. Do not edit.".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
with open(png, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])
print(f"[INFO] wrote {png} at {width} x {height}, text {text_height / 1000:.1f} um high")
