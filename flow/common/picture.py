import pya

colours = {"M1.PIN": 0x3050a0, "M4": 0xb0b0b0, "PLACEMENT_BLK": 0xe08020, "M4.PIN": 0xd02020, "M5.PIN": 0xd02020, "M6": 0x40a040}

view = pya.LayoutView()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
view.load_layout(def_file, options, True)

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in colours
    if name in colours:
        properties.frame_color = colours[name]
        properties.fill_color = colours[name]
        properties.dither_pattern = 0 if name in ("M4", "M1.PIN") else 5
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
