"""Final GDS of a level, streamed from its DEF with the layouts of its cells."""

import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
blocks = os.environ.get("BLOCK_VIEWS", "").split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
platform = os.environ["PLATFORM_DIR"]
build = os.path.abspath(os.path.join("build", level))
def_file = os.path.join(build, "final.def")
gds_file = os.path.join(build, "final.gds")
print(f"gds: {level} from {def_file}")

# Read the DEF with the technology's layer map and every LEF of the level
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_32x46.lef",
)]
lef_files += [os.path.abspath(os.path.join("build", block, "abstract", f"{block}.lef")) for block in blocks]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != level:
    sys.exit(f"gds: the DEF's top cell is {top.name}, not {level}")

# Note the LEF macros that the design places, which still hold their abstracts
macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
placed = {layout.cell(index).name for index in top.called_cells()} & macros

# Replace each abstract with its layout: the kit's cells, then each hardened block's GDS
gds_sources = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]
gds_sources += [os.path.abspath(os.path.join("build", block, "final.gds")) for block in blocks]
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for source in gds_sources:
    source_layout = db.Layout()
    source_layout.read(source)
    names = {cell.name for cell in source_layout.each_cell()}
    drawn |= names & placed
    layout.read(source, merge)
    print(f"gds: read {source}")

# Empty the cells that have no layout, which only the allowed ones may be
missing = sorted(placed - drawn)
refused = [name for name in missing if not allow_empty.fullmatch(name)]
if refused:
    sys.exit(f"gds: no layout for {', '.join(refused)}")
for name in missing:
    layout.cell(name).clear()
    print(f"gds: {name} left empty")

# Drop the library's cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {len(placed)} cells placed, {len(missing)} left empty")
