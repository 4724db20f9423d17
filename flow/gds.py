"""GDS of a routed level before fill: its DEF streamed through the kit's layer map, with the cells' layouts merged in."""

import os
import sys

import klayout.db as db

level = sys.argv[1]
build = os.path.join("build", level)
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef") for sram in srams]
layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds") for sram in srams]
if level == "pdc_top":
    lefs.append(os.path.join("build", "pdc_chan", "pdc_chan.lef"))
    layouts.append(os.path.join("build", "pdc_chan", "final.gds"))

# DEF, with every LEF path absolute so that no via is lost
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.dbu = 0.001
layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top_index = layout.top_cell().cell_index()

# The real layouts take the place of the cells drawn from the LEF views, whose names they share.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in layouts:
    library = db.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)
for index in list(layout.top_cells()):
    if index.cell_index() != top_index:
        layout.prune_cell(index.cell_index(), -1)

# Every macro that the DEF places must have come with a layout.
macros = set()
for path in lefs:
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
placed = {layout.cell(instance.cell_index).name for instance in layout.cell(top_index).each_inst()}
missing = sorted((placed & macros) - found)
if missing:
    sys.exit("cells without a layout: " + ", ".join(missing[:10]))

layout.cell(top_index).name = level
# Without dates, the same layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(build, "unfilled.gds"), save)
print(f"wrote {build}/unfilled.gds, {len(placed & macros)} masters from {len(layouts)} libraries")
