"""GDS merge of the final layout."""

import os
import re
import sys

import klayout.db as db

ALLOWED_EMPTY = {"fakeram_256x128"}

platform_dir = os.environ["PLATFORM_DIR"]
def_path, gds_path = sys.argv[1], sys.argv[2]

# Read the DEF with the platform's layer map
# The technology's own LEF paths count from the DEF's folder, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")
] + [os.path.join(lef_dir, "fakeram_256x128.lef")]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: read {def_path}, top cell {top.name}, {layout.cells()} cells", flush=True)

# Replace the cells' abstracts by their layouts
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
# The masters come from the DEF's components, because the vias are child cells too.
with open(def_path) as handle:
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", handle.read(), re.S | re.M).group(1)
used = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
merged = set()
for flavour in ("R", "L", "SL"):
    path = os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    library = db.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    layout.read(path, gds_options)
    merged |= names & used
    print(f"gds: merged {len(names & used)} used cells from {os.path.basename(path)}", flush=True)

# Drop the library cells that the design does not use
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.name not in used and cell.is_top():
        cell.prune_cell()

# Check that every placed cell has a layout
# Only the SRAM stays an abstract, because the platform has no layout of it.
missing = sorted(used - merged - ALLOWED_EMPTY)
if missing:
    print(f"gds: FAIL {len(missing)} cells without a layout, such as {', '.join(missing[:5])}", flush=True)
    sys.exit(1)

# Write the GDS with the cells kept as instances
layout.write(gds_path)
print(f"gds: wrote {gds_path}, {len(used)} cell masters under {top.name}", flush=True)
