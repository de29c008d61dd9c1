# Placement by unit

import os
import sys

import pya

source = os.environ.get("DPI_CELLS", "build/flow/unit_cells.txt")
image = os.environ.get("DPI_IMAGE", "build/flow/units.png")
width = int(os.environ.get("DPI_WIDTH", "2000"))

groups = [
    ("u_intake", "intake", 0xE6194B),
    ("u_framer", "framer", 0xF58231),
    ("u_aligner", "aligner", 0x3CB44B),
    ("u_decoder", "decoder", 0x4363D8),
    ("u_policy", "policy", 0x911EB4),
    ("u_tracker", "tracker", 0x42D4F4),
    ("u_verdict", "verdict", 0xF032E6),
    ("u_cfg", "register port", 0xBFA900),
    ("wrappers", "SRAM wrappers", 0x800000),
    ("other", "other", 0x000075),
    ("buffers", "flow buffers", 0xB4B4B4),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
outline = layout.layer(100, 0)
lettering = layout.layer(101, 0)
texts = pya.TextGenerator.default_generator()

# Read the cells and SRAMs
srams = []
counts = dict.fromkeys(layers, 0)
with open(source) as file:
    for line in file:
        fields = line.split()
        box = pya.DBox(*map(float, fields[1:5]))
        if fields[0] == "core":
            core = box
        elif fields[0] == "sram":
            srams.append((box, fields[5]))
        elif fields[0] in layers:
            top.shapes(layers[fields[0]]).insert(box)
            counts[fields[0]] += 1
        else:
            print(f"unit_image: FAIL unknown group in {line.strip()}")
            sys.exit(1)
if not srams or sum(counts.values()) == 0:
    print(f"unit_image: FAIL {source} holds no cells or no SRAMs")
    sys.exit(1)

# Outline the core and the SRAMs, with their names
def letter(text, x, y, height):
    region = texts.text(text, layout.dbu, height)
    box = region.bbox()
    shift = pya.Trans(int(x / layout.dbu - box.left), int(y / layout.dbu - box.bottom))
    top.shapes(lettering).insert(region.transformed(shift))
    return box.width() * layout.dbu

def frame(box, thickness):
    ring = pya.Region(box.enlarged(thickness, thickness).to_itype(layout.dbu))
    ring -= pya.Region(box.to_itype(layout.dbu))
    top.shapes(outline).insert(ring)

frame(core, 4.0)
label_height = 0.028 * core.height()
for box, name in srams:
    frame(box, 6.0)
    span = len(name) * label_height * 0.75
    letter(name, box.center().x - span / 2, box.center().y - label_height / 2, label_height)

# Draw the legend east of the core
row = 0.055 * core.height()
x = core.right + 0.04 * core.width()
y = core.top - row
for name, title, _ in groups:
    swatch = pya.DBox(x, y, x + 0.6 * row, y + 0.6 * row)
    top.shapes(layers[name]).insert(swatch)
    frame(swatch, 1.5)
    letter(f"{title} {counts[name]}", x + row, y, 0.6 * row)
    y -= row

# Render with solid fills
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, _, colour in groups + [("outline", "", 0x000000), ("lettering", "", 0x000000)]:
    props = pya.LayerPropertiesNode()
    index = layers.get(name, outline if name == "outline" else lettering)
    info = layout.get_info(index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(top.dbbox().enlarged(0.01 * core.width(), 0.01 * core.height()))
extent = top.dbbox()
height = int(width * extent.height() / extent.width())
view.save_image(image, width, height)
print(f"unit_image: {image}, {width} x {height} pixels")
