# GDS stream of the final DEF with the kit's cell layouts, run by klayout -zz
import os
import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef",
        f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        f"{platform}/lef/fakeram7_256x32.lef",
        f"{platform}/lef/fakeram_256x128.lef"]

# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, and a LEF that is not found only costs the vias a warning, so
# every LEF is named here by its full path.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells from the DEF reader hold only their LEF abstracts, so they are
# emptied and filled from the kit's GDS. The SRAMs have no layout and stay
# empty, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
layout.read(f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds")
layout.read(f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds")
layout.read(f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram"))
if empty:
    raise SystemExit(f"stream_gds: cells without layout: {' '.join(empty[:10])}")
orphans = [cell.name for cell in layout.top_cells() if cell.name != top_name]

# Only the design's tree is written, so cells of the kit that it doesn't use stay out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result.write(out_file)
print(f"stream_gds: wrote {out_file} with {result.cells()} cells; unplaced library cells dropped: {len(orphans)}")
