import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

shown = ("OUTLINE", "M5.PIN", "M4.PIN", "BLOCKAGE")
if "routed" in globals():
    shown = ("OUTLINE", "M2", "M3", "M4", "M5", "M6", "M7")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if hasattr(properties, "source_name") else ""
    source = properties.source
    properties.visible = any(source.startswith(label) or ("%s" % label) in source for label in shown)
    properties.fill_color = properties.frame_color
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
width, height = (int(v) for v in size.split("x")) if "size" in globals() else (1400, 1400)
view.save_image(image, width, height)
