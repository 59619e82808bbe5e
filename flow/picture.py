# ------------------------------------------------------------------
# picture.py   Placement picture from instance boxes
# ------------------------------------------------------------------

# $PYTHON_EXE flow/picture.py BOXES PNG

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image = sys.argv[1], sys.argv[2]

# kind: layer, fill, frame, dither (0 solid, 1 hollow)
styles = {
    "die":      (1, 0xffffff, 0x000000, 1),
    "blockage": (2, 0xf2d98c, 0xb8860b, 2),
    "macro":    (3, 0xb0b0b0, 0x404040, 0),
    "tap":      (4, 0xd8d8d8, 0xd8d8d8, 0),
    "cell":     (5, 0x6f8fbf, 0x6f8fbf, 0),
    "slvt":     (6, 0x9c5fb5, 0x9c5fb5, 0),
    "flop":     (7, 0xd9534f, 0xd9534f, 0),
    "gate":     (8, 0x2e8b57, 0x2e8b57, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}
with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind in ("die", "tap", "cell", "slvt", "flop", "gate", "macro", "blockage"):
    _, fill, frame, dither = styles[kind]
    node = lay.LayerPropertiesNode()
    node.source = f"{styles[kind][0]}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 604)
