# Layout picture of the ECO'd top with the patch's cells marked
# (klayout -zz -r flow/eco_image.py -rd layout=... -rd lefs=... -rd prefix=... -rd image=...
# [-rd window="x1 y1 x2 y2"] in um, or [-rd around=MARGIN]: the patch's cells
# and MARGIN um around them, widened to the image's shape)

import re

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_labels = False
lefdef.produce_obstructions = True
lefdef.macro_resolution_mode = 1
lefdef.obstructions_suffix = ".OBS"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(layout, options, True)
for key, value in (("background-color", "#ffffff"), ("draw-empty-cells", "false"), ("cell-box-visible", "false"),
                   ("ghost-cells-visible", "false"), ("grid-visible", "false")):
    view.set_config(key, value)
layout_object = view.cellview(0).layout()
top = view.cellview(0).cell

# Patch cells from the DEF's components, as squares of 2.4 um so that they
# show at the die's scale
units = 1000.0
placed = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
marks = layout_object.layer(pya.LayerInfo(1000, 0, "PATCH"))
count = 0
patch_box = pya.DBox()
with open(layout) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = placed.match(line)
        if match and match.group(1).startswith(prefix):
            x = int(match.group(2)) / units
            y = int(match.group(3)) / units
            top.shapes(marks).insert(pya.DBox(x - 1.2, y - 1.2, x + 1.2, y + 1.2))
            patch_box += pya.DPoint(x, y)
            count += 1
if count == 0:
    raise RuntimeError("no cell named %s* in %s" % (prefix, layout))
print("marked %d cells" % count)

# Cell outlines, macros by their M4 obstruction, M5 straps, and the patch
view.clear_layers()
shown = {"OUTLINE": 0xc0c0c0, "M4.OBS": 0xb0b0e0, "M5": 0x60b060, "PATCH": 0xe00000}
for index in layout_object.layer_indexes():
    for cell in layout_object.each_cell():
        cell.shapes(index).clear(pya.Shapes.STexts)
    name = layout_object.get_info(index).name
    if name not in shown:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = shown[name]
    properties.frame_color = shown[name]
    properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
if "window" in globals() and window:
    x1, y1, x2, y2 = (float(value) for value in window.split())
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
elif "around" in globals() and around:
    box = patch_box.enlarged(float(around), float(around))
    shape = float(width) / float(height)
    if box.width() < box.height() * shape:
        box = box.enlarged((box.height() * shape - box.width()) / 2.0, 0.0)
    else:
        box = box.enlarged(0.0, (box.width() / shape - box.height()) / 2.0)
    print("window %.1f %.1f %.1f %.1f" % (box.left, box.bottom, box.right, box.top))
    view.zoom_box(box)
else:
    view.zoom_fit()
view.save_image(image, int(width), int(height))
