# Picture of the estimator's registers in the strip
#
# klayout -zz -r flow/top_estimator_image.py -rd def=DEF -rd lefs="LEF ..." -rd png=PNG
#   [-rd box="X1 Y1 X2 Y2"] [-rd width=PIXELS]
#
# Draws the cell outlines grey, the estimator's registers (u_estimator.*) red, its
# confidence and lock registers green and the SRAMs' outlines black, so that a run
# record shows where the update's registers stand against the SRAMs' pins.

import re
import pya

lef_files = lefs.split()
area = [float(value) for value in globals().get("box", "").split()]
pixels = int(globals().get("width", "1600"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.instance_property_name = 1

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.max_hier()

# Mark the registers on layers of their own
marks = {
    "register": (layout.layer(pya.LayerInfo(1000, 0, "ESTIMATOR")), 0xd62728),
    "confidence": (layout.layer(pya.LayerInfo(1001, 0, "CONFIDENCE")), 0x2ca02c),
    "sram": (layout.layer(pya.LayerInfo(1002, 0, "SRAM")), 0x000000),
}
counts = {key: 0 for key in marks}
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    name = str(name).replace("\\", "")
    box = instance.bbox()
    if name.startswith("u_estimator.") and name.endswith("u_sram"):
        kind = "sram"
    elif re.match(r"u_estimator\.(stored|write)_(confidence|lock)", name):
        kind = "confidence"
    elif name.startswith("u_estimator.") and "_reg" in name:
        kind = "register"
    else:
        continue
    counts[kind] += 1
    if kind == "sram":
        top.shapes(marks[kind][0]).insert(pya.Polygon(box).to_dtype(layout.dbu).to_itype(layout.dbu))
        continue
    # Grow the small cells, so that they show at the picture's scale
    grow = int(4.0 / layout.dbu)
    top.shapes(marks[kind][0]).insert(box.enlarged(grow, grow))
if counts["register"] == 0 or counts["confidence"] != 10 or counts["sram"] != 2:
    raise RuntimeError(f"estimator image: unexpected cells {counts}")
view.add_missing_layers()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    source = properties.source_name or ""
    properties.visible = False
    if source.startswith("OUTLINE"):
        properties.visible = True
        properties.fill_color = 0xe8e8e8
        properties.frame_color = 0xb0b0b0
        properties.dither_pattern = 1
    for key, (layer_index, colour) in marks.items():
        info = layout.get_info(layer_index)
        if properties.source_layer == info.layer and properties.source_datatype == info.datatype:
            properties.visible = True
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if key == "sram" else 0
            properties.width = 2 if key == "sram" else 1
    view.set_layer_properties(layer, properties)
    layer.next()

for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("cell-box-visible", "false"), ("min-inst-label-size", "100000")):
    view.set_config(key, value)

shown = pya.DBox(*area) if area else top.dbbox()
view.zoom_box(shown)
height = max(100, int(pixels * shown.height() / shown.width()))
view.save_image(png, pixels, height)
print(f"estimator image: {counts['register']} registers, {counts['confidence']} confidence and lock registers, wrote {png}")
