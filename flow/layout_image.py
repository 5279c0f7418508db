# Layout picture from a DEF (klayout -zz -r flow/layout_image.py -rd layout=... -rd lefs=... -rd image=...)

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE"
lefdef.produce_labels = False
lefdef.produce_obstructions = True
lefdef.macro_resolution_mode = 1
lefdef.obstructions_suffix = ".OBS"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("draw-empty-cells", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")

# Cell outlines, macros by their M4 obstruction, M5 straps and signal pins
view.clear_layers()
shown = {"OUTLINE": 0xa0a0a0, "M4.OBS": 0xb0b0e0, "M5": 0x40a040, "M4.PIN": 0x000000, "M5.PIN": 0x000000}
layout_object = view.cellview(0).layout()
for index in layout_object.layer_indexes():
    info = layout_object.get_info(index)
    name = info.name
    for cell in layout_object.each_cell():
        cell.shapes(index).clear(pya.Shapes.STexts)
    if name not in shown:
        continue
    color = shown[name]
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
