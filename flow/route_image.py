import pya

view = pya.LayoutView()
view.load_layout(source, True)
view.max_hier()

# M2 to M6, by the kit's GDS numbers
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0)}
layout = view.cellview(0).layout()
for layer in view.each_layer():
    if layer.layer_index() >= 0:
        info = layout.get_info(layer.layer_index())
        layer.visible = (info.layer, info.datatype) in shown

view.zoom_fit()
view.save_image(image, 800, 1000)
