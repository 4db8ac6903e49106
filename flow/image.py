import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()

# cells, macros and pins, without the grid that hides them
shown = ("OUTLINE", "LVTN.OBS", "SLVTN.OBS", "M4.OBS", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN")
layout = view.cellview(0).layout()
for layer in view.each_layer():
    if layer.layer_index() >= 0:
        layer.visible = layout.get_info(layer.layer_index()).name in shown

view.zoom_fit()
view.save_image(image, 800, 1000)
