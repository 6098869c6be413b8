# Picture of the ECO's cells in the top's spine

import os

import pya

# Cell sizes from the LEFs
sizes = {}
for lef in os.environ["LEF_FILES"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# A timing ECO's record of changed cells, if given, picks the colours instead of the names
changes = {}
if os.environ.get("CHANGES_FILE"):
    for line in open(os.environ["CHANGES_FILE"]):
        words = line.split("\t")
        if len(words) >= 2:
            changes[words[1]] = {"swapped": "register", "sized": "gate", "added": "buffer"}.get(words[0], "cell")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
names = ["1.1 cells", "L2 output registers", "mask gates", "enable buffers", "partitions and SRAMs"]
if changes:
    names = ["unchanged cells", "swapped to SLVT", "sized", "added buffers", "partitions and SRAMs"]
if os.environ.get("LEGEND"):
    names[1:4] = os.environ["LEGEND"].split(",")
layers = {kind: layout.layer(pya.LayerInfo(index + 1, 0, name))
          for index, (kind, name) in enumerate(zip(["cell", "register", "gate", "buffer", "macro"], names))}

# Draw each placed instance by its kind
dbu_per_micron = 1000.0
in_components = False
statement = ""
counts = dict.fromkeys(layers, 0)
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
    if "PLACED" not in words and "FIXED" not in words:
        continue
    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
    name, master = words[1], words[2]
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    x = float(words[at + 2]) / dbu_per_micron
    y = float(words[at + 3]) / dbu_per_micron
    width, height = sizes[master]
    if words[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    if changes:
        kind = "macro" if max(width, height) > 10 else changes.get(name, "cell")
    elif name.startswith("eco_lane_mask"):
        kind = "gate"
    elif name.startswith("eco_lane_enable"):
        kind = "buffer"
    elif name.startswith("u_l2_arbiter") and (".l2_wr_data" in name or ".l2_wr_be" in name):
        kind = "register"
    elif max(width, height) > 10:
        kind = "macro"
    else:
        kind = "cell"
    counts[kind] += 1
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))
print("save_eco_image: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

# Show the spine's band, each kind in its own colour
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colors = dict(zip(names, [0xc8c8c8, 0x30a030, 0xe02020, 0x2040e0, 0x909090]))
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    color = colors[layout.get_info(node.layer_index()).name]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    iterator.next()
view.max_hier()
left, bottom, right, top_edge = (float(value) for value in os.environ["IMAGE_BOX"].split())
view.zoom_box(pya.DBox(left, bottom, right, top_edge))
width = int(os.environ.get("IMAGE_WIDTH", "2000"))
view.save_image(os.environ["IMAGE_FILE"], width, int(width * (top_edge - bottom) / (right - left)))
print("save_eco_image: " + os.environ["IMAGE_FILE"])
