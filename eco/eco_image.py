# ECO picture: the routed top's cell outlines, with the cells that the ECO added marked
#
# klayout -zz -r eco/eco_image.py -rd def=FINAL_DEF -rd start=START_DEF -rd lefs="LEF ..." -rd png=PNG
#   [-rd box="X1 Y1 X2 Y2"] [-rd width=PIXELS] [-rd mark=UM]

import re

import pya

lef_files = lefs.split()
area = [float(value) for value in globals().get("box", "").split()]
pixels = int(globals().get("width", "1200"))
mark = float(globals().get("mark", "12"))
fill = re.compile(r"sg13g2_(fill|decap)_")


# Read a DEF's placed components: name to master and lower-left corner in um
def components(path):
    found = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    found[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not found:
        raise SystemExit(f"eco_image: FAIL no placed component in {path}")
    return found


before = components(start)
after = components(globals()["def"])
added = {name: place for name, place in after.items() if name not in before and not fill.match(place[0])}
print(f"eco_image: {len(added)} cells added, fill aside")

# Read the DEF with the abstracts, each cell drawn as its outline
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Mark each added cell with a square, so that one standard cell shows at block scale
marks = layout.layer(pya.LayerInfo(999, 0, "ECO"))
half = mark / 2
for master, x, y in added.values():
    top.shapes(marks).insert(pya.DBox(x - half + 1, y - half + 1, x + half + 1, y + half + 1))
view.add_missing_layers()

# Show the outlines in grey and the marks in red
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = (properties.source_name or "").split(".")[0].split("@")[0].strip()
    if name == "OUTLINE":
        properties.visible = True
        properties.fill_color = 0xe0e0e0
        properties.frame_color = 0x909090
        properties.dither_pattern = 1
    elif "999/0" in (properties.source or "") or name == "ECO":
        properties.visible = True
        properties.fill_color = 0xd62728
        properties.frame_color = 0xd62728
        properties.dither_pattern = 0
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("cell-box-visible", "false"), ("min-inst-label-size", "100000")):
    view.set_config(key, value)

shown = pya.DBox(*area) if area else top.dbbox()
view.zoom_box(shown)
view.save_image(png, pixels, max(100, int(pixels * shown.height() / shown.width())))
print(f"eco_image: {shown.width():.1f} x {shown.height():.1f} um, wrote {png}")
