import klayout.db as db
import klayout.lay as lay

# cells.txt: the die outline, then one line for each cell: unit x0 y0 x1 y1
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#7f7f7f", "#aec7e8", "#ffbb78"]
fixed = {"macro": "#000000", "u_merge": "#6b6ecf", "u_correct": "#e7969c",
         "u_readout": "#9c9ede", "u_regs": "#637939", "u_bridge": "#8ca252",
         "u_capture": "#843c39", "u_dump_ctrl": "#d6616b", "u_clkgen": "#ff0000",
         "other": "#c7c7c7"}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.create_layout(True)
layout = view.active_cellview().layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
view.active_cellview().cell = top

layers = {}
def layer(unit):
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    return layers[unit]

with open(cells) as lines:
    outline = [float(value) for value in lines.readline().split()]
    points = [db.DPoint(outline[i], outline[i + 1]) for i in range(0, len(outline), 2)]
    top.shapes(layer("outline")).insert(db.DPolygon(points))
    for line in lines:
        unit, x0, y0, x1, y1 = line.split()
        top.shapes(layer(unit)).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

view.add_missing_layers()
groups = 0
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    unit = properties.source_name
    if unit == "outline":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        if unit in fixed:
            color = fixed[unit]
        else:
            color = palette[groups % len(palette)]
            groups += 1
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 800)
