# GDS of the final layout: the routed DEF streamed with the platform's layer
# map, with the cell layouts merged in
#
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS

import glob
import os
import re
import sys

import klayout.db as db

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")

# The SRAMs are abstracts without a layout, so they stay empty cells and
# sign-off treats them as black boxes.
empty_allowed = re.compile(r"fakeram.*")

technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF, which is read from
# another folder here, so the LEF list is given in full.
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_128x64")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Abstract views out, cell layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform_dir, "gds", "*.gds"))):
    layout.read(gds)

# Only the design's own tree is written
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and cell.cell_index() != result_top.cell_index() and not empty_allowed.match(cell.name)]
for name in missing:
    print(f"no layout for cell {name}")
if missing:
    sys.exit(1)

result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
