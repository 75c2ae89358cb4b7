import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs.split()

view = pya.LayoutView()
view.load_layout(input_def, options, True)
view.max_hier()

# Cells show by their Vt implant, banks by their obstruction, then the straps
colours = {
    "LVTN.OBS": 0x3c8dd9, "RVTN.OBS": 0x5cb85c, "SLVTN.OBS": 0xe8a33d,
    "M4.OBS": 0x8a8a8a, "M5": 0x9b59b6, "M6": 0xd9534f,
    "M3.PIN": 0xffffff, "M5.PIN": 0xffffff, "PLACEMENT_BLK": 0x606060,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name.endswith(".OBS") and name != "M4.OBS" else 5
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(output_png, int(width), int(height))
