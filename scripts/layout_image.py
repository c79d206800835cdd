# Draws the boxes from scripts/layout_image.tcl as a small PNG, one colour per unit.
# Usage: klayout -zz -r scripts/layout_image.py -rd boxes=FILE -rd png=OUT.png
import sys
import klayout.db as db
import klayout.lay as lay

boxes_file = globals().get("boxes")
png_file = globals().get("png")
if not boxes_file or not png_file:
    print("layout_image: boxes and png must be given")
    sys.exit(1)

colours = {
    "die": 0x000000, "keepout": 0xd04040, "macro": 0x505050,
    "u_correlator": 0x4a90d9, "u_fir": 0x7cb342, "u_beamformer": 0x9ccc65,
    "u_direct": 0xc0ca33, "u_lhcp": 0xffa726, "u_rhcp": 0xfb8c00,
    "u_delay_line": 0xab47bc, "u_nco": 0xec407a, "u_dump": 0x26a69a,
    "u_regs": 0x8d6e63, "u_bridge": 0x795548, "u_input": 0xfdd835,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cre")
layers = {}
count = 0
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            print(f"layout_image: unreadable line: {line.strip()}")
            sys.exit(1)
        unit = fields[0] if fields[0] in colours else "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        x1, y1, x2, y2 = (float(value) for value in fields[1:])
        top.shapes(layers[unit]).insert(db.DBox(x1, y1, x2, y2))
        count += 1
if "die" not in layers or count < 2:
    print("layout_image: no die or no cells in the boxes file")
    sys.exit(1)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "cre"
view.add_missing_layers()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    unit = properties.source.split(" ")[0].split("@")[0]
    name = [key for key, value in layers.items() if layout.get_info(value).name == unit or layout.get_info(value).layer == properties.source_layer]
    key = name[0] if name else "other"
    colour = colours.get(key, 0xbdbdbd)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if key not in ("die", "keepout") else 5
    properties.transparent = False
    if key == "die":
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 640, 500)
print(f"layout_image: wrote {png_file} with {count} boxes")
