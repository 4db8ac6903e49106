import pya

# draws the shapes that scripts/clock_picture.tcl wrote: the trunk and
# H-tree by layer over the spine's clock nets in grey
colours = {
    ("outline", "-"): 0x000000,
    ("spine", "any"): 0xd8d8d8,
    ("htree", "low"): 0x1060f0,
    ("htree", "M6"): 0xf08000,
    ("htree", "M7"): 0xd01010,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_nets")
layers = {}
for number, key in enumerate(colours):
    layers[key] = layout.layer(pya.LayerInfo(number + 1, 0, "_".join(key)))

with open(shapes) as handle:
    for line in handle:
        kind, layer, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "outline":
            key = ("outline", "-")
        elif kind == "spine":
            key = ("spine", "any")
        elif layer in ("M6", "M7"):
            key = ("htree", layer)
        else:
            key = ("htree", "low")
        # a wire is drawn at least 0.4 um wide so that it shows at this scale
        if key[0] != "outline":
            centre = box.center()
            width = max(box.width(), 0.4)
            height = max(box.height(), 0.4)
            box = pya.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2)
            top.shapes(layers[key]).insert(box)
        else:
            top.shapes(layers[key]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                      pya.DPoint(box.left, box.top), box.p1], 0.3))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("clock_nets").cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for key, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(colours).index(key) + 1, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = " ".join(key)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 1000)
