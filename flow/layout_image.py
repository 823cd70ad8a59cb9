# Picture of the final GDS for the run records, run by klayout -zz
import os
import re
import pya

platform = os.environ["PLATFORM_DIR"]
width = 1600

view = pya.LayoutView()
index = view.load_layout(gds_file, False)
layout = view.cellview(index).layout()
top = view.active_cellview().cell

# macro outlines
# The SRAMs are black boxes in the GDS, so their outlines come from the DEF
# placement and the LEF size and go on a scratch layer that is never written.
sizes = {}
for name in ("fakeram7_256x32", "fakeram_256x128"):
    text = open(f"{platform}/lef/{name}.lef").read()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    sizes[name] = (float(found.group(1)), float(found.group(2)))
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline = layout.layer(999, 0)
for master, x, y, orient in re.findall(r"-\s+\S+\s+(fakeram\S*)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = float(x) / units, float(y) / units
    top.shapes(outline).insert(pya.DBox(x0, y0, x0 + w, y0 + h))

# Only the routing metals are shown, because the cells' wells, boundaries and
# M1 rails would cover the picture at this scale.
colors = {20: 0x4040ff, 30: 0x40a040, 40: 0xd08000, 50: 0xc02020, 60: 0x8030c0, 70: 0x008080}
view.clear_layers()
for number, color in colors.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = f"999/0@{index + 1}"
props.fill_color = 0x000000
props.frame_color = 0x000000
props.dither_pattern = 3
props.width = 3
view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.max_hier()
box = top.dbbox()
height = round(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(out_file, width, height)
print(f"layout_image: wrote {out_file} ({width} x {height})")
