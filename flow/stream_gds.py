# GDS stream

# Run as: klayout -zz -r flow/stream_gds.py -rd def=IN.def -rd gds=OUT.gds
import glob
import os

import klayout.db as db

platform = "/opt/orfs/flow/platforms/asap7"
macros = ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"]

# Take the layer map from the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Read the DEF over the platform's LEF files
# The paths are given in full, since the technology's own count from the DEF's folder, and a DEF read from elsewhere
# would lose its vias with a warning only. Cells come in as empty shells, filled from the cell GDS below; the macros
# stay empty, as black boxes.
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] \
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_path := globals()["def"], options)
top = layout.top_cell()
print(f"stream gds: {top.name} read from {def_path}")

# Fill the cells from the kit's GDS
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" in path:
        continue
    layout.read(path)

# Check that only the macros are left empty
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()})
unknown = [name for name in empty if name not in macros]
if unknown:
    raise SystemExit(f"stream gds: cells without layout: {' '.join(unknown[:10])}")
print(f"stream gds: macros left as black boxes: {' '.join(empty)}")

# Draw the pins as metal
# The reader puts pin shapes on the pin purpose only, and the layout check traces ports through drawn metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"stream gds: {copied} pin shapes drawn")

# Drop orphan cells and write
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()
layout.write(globals()["gds"])
print(f"stream gds: wrote {globals()['gds']}")
