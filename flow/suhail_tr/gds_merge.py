# The top's GDS: the routed DEF streamed with the kit's cell GDS and the lane's GDS taking the place
# of every LEF macro. Run by klayout -zz -r from the project's root.
import os
import sys

import pya

build = os.environ["TOP_BUILD"]
platform = os.environ["PLATFORM_DIR"]
lane = os.environ["TOP_LANE"]
vts = ("L", "R", "SL")

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts] \
    + [os.environ["TOP_LANE_LEF"]]
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in vts] \
    + [f"{lane}/tr_lane.gds"]

layout = pya.Layout()
layout.read(f"{build}/10_finish.def", options)
top = layout.top_cell()

# every cell in use must have drawn content; the SRAM inside the lane is the kit's empty stand-in
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"gds merge: cells without drawn content: {' '.join(sorted(empty))}")

layout.write(f"{build}/suhail_tr.gds")
print(f"gds merge: {top.name}, {len(list(top.each_child_cell()))} cells, written to {build}/suhail_tr.gds")
