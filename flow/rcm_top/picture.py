import sys
import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
colors = {"die": 0x202020, "macro": 0x5b7fa6, "region": 0xffffff, "cell": 0xb0b0b0,
          "spare": 0xff4040, "pin": 0xffd000, "stage1": 0x40c040, "stage2": 0x40c040}
for slice in range(4):
    colors[f"slice{slice}"] = [0xe08030, 0xe0b030, 0xc050c0, 0x9050e0][slice]
for port in range(8):
    colors[f"input{port}"] = 0x30b0b0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rcm_top")
layers = {}
order = ["die", "macro", "cell"] + sorted(k for k in colors if k[:5] in ("slice", "input", "stage")) + ["spare", "region", "pin"]
for index, kind in enumerate(order):
    layers[kind] = layout.layer(index + 1, 0)
with open(boxes_file) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = map(int, values)
        if kind not in layers:
            kind = "cell"
        if kind in ("pin",):
            x0, y0, x1, y1 = x0 - 400, y0 - 400, x1 + 400, y1 + 400
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind in order:
    node = lay.LayerPropertiesNode()
    node.source = f"{order.index(kind) + 1}/0"
    node.fill_color = colors[kind]
    node.frame_color = 0x000000 if kind in ("region", "die", "macro") else colors[kind]
    node.dither_pattern = 1 if kind in ("region", "die") else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1800, 480)
