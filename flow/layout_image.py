import klayout.lay as lay

# Picture of the routed GDS: gds, lyp and png come from the command line
# (-rd). Metal 3 to 7 and the macro outlines are drawn in solid colours;
# the cell rails and the dense M1 and M2 would hide the wiring.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

colours = {"M3": 0x4f81bd, "M4": 0x9bbb59, "M5": 0xc0504d, "M6": 0x8064a2, "M7": 0xf79646}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = (properties.source_name or properties.name or "").split(" ")[0]
    layer = next((key for key in colours if name == key or name.startswith(key + ".") or name == key + "drawing"), None)
    if layer is None and properties.source_layer in (30, 40, 50, 60, 70):
        layer = {30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}[properties.source_layer]
        if properties.source_datatype != 0:
            layer = None
    boundary = properties.source_layer in (100, 235) or name.startswith("BOUNDARY")
    properties.visible = layer is not None or boundary
    if layer is not None:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png, 1600, 1400)
