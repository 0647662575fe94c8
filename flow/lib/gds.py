import os
import pya

# Run as: klayout -zz -r flow/lib/gds.py -rd level=LEVEL -rd build=BUILD
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

def_file = f"{build}/final.def"
gds_file = f"{build}/final.gds"
blocks_dir = os.path.dirname(build)

# VIEWS OF THE LEVEL
lef_files = [f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds_files = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
for ram in ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]:
    lef_files.append(f"{kit}/sg13g2_sram/lef/{ram}.lef")
    gds_files.append(f"{kit}/sg13g2_sram/gds/{ram}.gds")
if level == "montijo_orx":
    lef_files.append(f"{blocks_dir}/orx_channel/orx_channel.lef")
    gds_files.append(f"{blocks_dir}/orx_channel/final.gds")

# ROUTED DATABASE
# Paths are given in full, because the reader otherwise counts LEF paths from
# the DEF's folder and drops the vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.top_cell()

# CELL AND MACRO LAYOUTS
# Each library cell that the DEF placed is a LEF abstract until its GDS
# replaces it.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

# Library cells that the design does not use are dropped, so the file has the
# design's top cell alone
used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

# Vias that the DEF reader builds are not library cells
libraries = ("sg13g2_", "RM_IHPSG13_", "orx_channel")
missing = sorted(name for name in (layout.cell(index).name for index in top.called_cells())
                 if name.startswith(libraries) and name not in drawn)
if missing:
    raise RuntimeError(f"gds: cells without a layout: {' '.join(missing[:20])}")

# The stream's BGNLIB and BGNSTR dates are written as zero instead of the
# time of writing, so that the same database always gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {gds_file} written, top cell {top.name}")
