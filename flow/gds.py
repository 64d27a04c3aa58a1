# ============================================================================
# gds.py  stream a routed DEF to GDS with the kit's cell layouts
# ============================================================================

import os
import sys

import klayout.db as db

def_file = sys.argv[1]
gds_file = sys.argv[2]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Technology and LEF views, by absolute path, since the technology file
# names its LEFs relative to the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for macro in ("fakeram_256x128", "fakeram_256x64"):
    lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
config.lef_files = lef_files
config.read_lef_with_def = False

# Cell layouts replace the LEF abstracts; the SRAM macros have no layout
# in the kit and stay as their abstracts, which sign-off reads as black boxes
cell_layouts = []
for flavour in ("R", "L", "SL"):
    layout = db.Layout()
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
options.lefdef_config = config

top = db.Layout()
top.read(def_file, options)

# Every instance must have found its layout or abstract
empty = [cell.name for cell in top.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    print(f"gds: cells without layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

top.write(gds_file)
print(f"gds: wrote {gds_file} with {top.cells()} cells, top {top.top_cell().name}")
