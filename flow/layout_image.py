# Picture of the final GDS for the run records, run by klayout -zz
import os
import pya

platform = os.environ["PLATFORM_DIR"]
width = 800

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()

# Only the routing metals are shown, because the cells' wells, boundaries and
# M1 rails would cover the picture at this scale.
metals = {20, 30, 40, 50, 60, 70, 80, 90}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.source_layer in metals and props.source_datatype == 0
    node.next()
box = view.active_cellview().cell.dbbox()
height = round(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(out_file, width, height)
print(f"layout_image: wrote {out_file} ({width} x {height})")
