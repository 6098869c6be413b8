# Routed top picture

import os
import re

import pya

# Read the signal routing only. Vias are left out, because the DEF's own vias are the
# supply grid's and the reader rejects the kit's signal vias anyway
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEF_FILES"].split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = False
lefdef.produce_regions = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_lef_pins = False
lefdef.produce_pins = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False

view = pya.LayoutView()
index = view.load_layout(os.environ["DEF_FILE"], options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
die = top.dbbox()

# Collect macro sizes
sizes = {}
for lef in lefdef.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Collect placed instances
dbu_per_micron = 1000.0
placed = []
in_components = False
statement = ""
for line in open(os.environ["DEF_FILE"]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu_per_micron = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    statement += " " + line.strip()
    if not statement.endswith(";"):
        continue
    words = statement.split()
    statement = ""
    status = [word for word in ("PLACED", "FIXED") if word in words]
    if not status:
        continue
    at = words.index(status[0])
    name, master = words[1].replace("\\", ""), words[2]
    width, height = sizes[master]
    if words[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(words[at + 2]) / dbu_per_micron
    y = float(words[at + 3]) / dbu_per_micron
    placed.append((name, master, pya.DBox(x, y, x + width, y + height)))

# Sort out partitions, SRAMs and logic cells
partitions = [(name, box) for name, master, box in placed if master == "wcb_bank"]
rams = [(name, box) for name, master, box in placed if master == "fakeram_256x64"]
cells = [box for name, master, box in placed if not re.match(r"(FILLER|TAPCELL|DECAP|wcb_bank|fakeram)", master)]
if len(partitions) != 4 or len(rams) != 2 or not cells:
    raise RuntimeError(f"save_routed_image: found {len(partitions)} partitions, {len(rams)} SRAMs "
                       f"and {len(cells)} cells, expected 4, 2 and some")
print(f"save_routed_image: {len(partitions)} partitions, {len(rams)} SRAMs, {len(cells)} cells")

# Draw cells and block outlines
cell_layer = layout.layer(pya.LayerInfo(201, 0, "CELLS"))
for box in cells:
    top.shapes(cell_layer).insert(box)
partition_layer = layout.layer(pya.LayerInfo(202, 0, "PARTITIONS"))
for name, box in partitions:
    top.shapes(partition_layer).insert(box)
ram_layer = layout.layer(pya.LayerInfo(203, 0, "SRAMS"))
for name, box in rams:
    top.shapes(ram_layer).insert(box)

# Magnify a piece of the spine into a strip below the die, because at the die's scale
# the spine's wires cover every cell
metals = os.environ.get("SHOW_LAYERS", "M2 M3 M4 M5 M6 M7").split()
spine = pya.DBox()
for box in cells:
    spine += box
detail_width = 8.0
detail_height = detail_width / 4
detail = pya.DBox(spine.center().x - detail_width / 2, spine.center().y - detail_height / 2,
                  spine.center().x + detail_width / 2, spine.center().y + detail_height / 2)
magnification = die.width() / detail_width
gap = 0.04 * die.height()
strip = pya.DBox(die.left, die.bottom - gap - die.width() / 4, die.right, die.bottom - gap)
zoom = pya.DCplxTrans(magnification, 0, False, strip.p1 - detail.p1 * magnification)
zoom_dbu = pya.CplxTrans(layout.dbu).inverted() * zoom * pya.CplxTrans(layout.dbu)
print(f"save_routed_image: spine detail {detail}")

detail_cell_layer = layout.layer(pya.LayerInfo(206, 0, "DETAIL_CELLS"))
for box in cells:
    if box.overlaps(detail):
        top.shapes(detail_cell_layer).insert(zoom * (box & detail))
clip = pya.Region(detail.to_itype(layout.dbu))
for metal in metals:
    source = layout.find_layer(pya.LayerInfo(metal))
    if source is None:
        raise RuntimeError(f"save_routed_image: no layer {metal} in the layout")
    wires = pya.Region(top.begin_shapes_rec_overlapping(source, detail)) & clip
    top.shapes(source).insert(wires.transformed(zoom_dbu))
frame_layer = layout.layer(pya.LayerInfo(207, 0, "FRAMES"))
top.shapes(frame_layer).insert(detail)
top.shapes(frame_layer).insert(strip)

# Write names
backing_layer = layout.layer(pya.LayerInfo(204, 0, "BACKING"))
name_layer = layout.layer(pya.LayerInfo(205, 0, "NAMES"))
width = int(os.environ.get("IMAGE_WIDTH", "1600"))
pixel = 1.02 * die.width() / width


def write_name(lines, centre, size, vertical):
    # Stroke each name nine times up to a pixel apart, because the scaled font draws thin lines.
    # The font's glyphs sit a quarter of the size below a centred anchor.
    rotation = pya.DTrans.R90 if vertical else pya.DTrans.R0
    anchor = centre + rotation * pya.DVector(0, 0.24 * size)
    spread = pixel if size >= 5 else pixel / 2
    for step in range(9):
        offset = pya.DVector((step % 3 - 1) * spread, (step // 3 - 1) * spread)
        name = pya.DText("\n".join(lines), pya.DTrans(rotation, anchor - pya.DPoint() + offset))
        name.size = size
        name.halign = pya.HAlign.HAlignCenter
        name.valign = pya.VAlign.VAlignCenter
        top.shapes(name_layer).insert(name)

    # Clear the wires under the name
    across = (0.92 * max(len(line) for line in lines) + 0.8) * size
    along = (1.6 * len(lines) + 0.5) * size
    backing = pya.DBox(-across / 2, -along / 2, across / 2, along / 2).transformed(rotation)
    top.shapes(backing_layer).insert(backing.moved(centre - pya.DPoint()))


for name, box in partitions:
    write_name([name], box.center(), box.height() / 9, False)
for name, box in rams:
    write_name(name.replace(".", ".\n", 2).split("\n"), box.center(), box.width() / 6.4, True)
caption = f"spine detail ({detail_width:g} x {detail_height:g} um)"
write_name([caption], pya.DPoint(strip.center().x, strip.top - 4), 3.0, False)

# List the layers from bottom to top
colors = {"M1": 0x8080ff, "M2": 0x4070ff, "M3": 0x30b0b0, "M4": 0x40b040,
          "M5": 0xd0a010, "M6": 0xb070d8, "M7": 0xe07070}
styles = [("CELLS", 0xc4c4c4, 0xc4c4c4, 0, 1), ("DETAIL_CELLS", 0xdcdcd4, 0xdcdcd4, 0, 1),
          ("PARTITIONS", 0xe4e8f4, 0xe4e8f4, 0, 1), ("SRAMS", 0xf6e6e6, 0xf6e6e6, 0, 1)]
styles += [(metal, colors[metal], colors[metal], 0, 1) for metal in metals]
styles += [("DETAIL_CELLS", 0, 0x404040, 1, 1), ("PARTITIONS", 0, 0x202060, 1, 3),
           ("SRAMS", 0, 0x802020, 1, 3), ("FRAMES", 0, 0x202020, 1, 2),
           ("BACKING", 0xffffff, 0x606060, 0, 1), ("NAMES", 0xffffff, 0xffffff, 0, 1)]
view.clear_layers()
for name, fill, frame, pattern, line_width in styles:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layout.find_layer(pya.LayerInfo(name))
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Save the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")

# Give the glyphs a colour of their own and the names' layer white, because the viewer
# marks each text's origin in the layer's colour
view.set_config("text-color", "#101030")

view.zoom_box(pya.DBox(die.left, strip.bottom, die.right, die.top).enlarged(0.01 * die.width(), 0.01 * die.width()))
height = int(width * (die.top - strip.bottom + 0.02 * die.width()) / (1.02 * die.width()))
view.save_image(os.environ["IMAGE_FILE"], width, height)
print(f"save_routed_image: {os.environ['IMAGE_FILE']}, {width} x {height} px")
