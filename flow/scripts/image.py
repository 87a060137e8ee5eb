import pya

# Placed layout, as KLayout shows it from the DEF and the LEF abstracts.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_obstructions = False
config.produce_routing = True
config.produce_special_routing = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Only the cell outlines, the pins and the upper straps are drawn, to keep
# the floorplan readable at this size.
shown = ("OUTLINE", "M6", "M7", "M9", "PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(key in properties.source for key in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(out, int(width), int(width))
