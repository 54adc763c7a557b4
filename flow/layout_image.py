import klayout.lay as lay

# gds, lyp and png come from the command line (-rd)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# the routing and via layers only, so that the wiring shows over the cells
shown = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "BOUNDARY"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = properties.source_name or properties.name
    properties.visible = any(name.startswith(layer) for layer in shown) or properties.source_layer in (
        19, 20, 30, 40, 50, 60, 70, 100)
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png, 1600, 1400)
