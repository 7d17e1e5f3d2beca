# ==========================================================================
# gds.py: GDS of a routed level, cells kept as instances
# ==========================================================================

# klayout -zz -r flow/gds.py -rd def_file=F -rd tech_file=F -rd lef_files="F .."
#   -rd gds_files="F .." -rd top=NAME -rd out_file=F
# KLayout ends with 0 after sys.exit, so every fault raises an exception.

import pya

pin_datatype = 251

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# Layers by the platform's map. Cells and blocks come from their own GDS,
# placed as instances, and a LEF shape stands in for none of them.
config = options.lefdef_config
config.lef_files = lef_files.split()
config.macro_layout_files = gds_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds.py: the DEF has no cell {top}")

# A placed cell without a layout would leave a hole in the GDS
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top_cell.cell_index()
         and cell.is_empty() and cell.parent_cells() > 0]
if empty:
    raise RuntimeError(f"gds.py: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# The map puts pins on datatype 251, which the kit's DRC deck does not
# read, so each pin shape is copied to the drawn metal as well
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top_cell.shapes(drawn).insert(top_cell.shapes(index))
        copied += top_cell.shapes(index).size()
print(f"gds.py: {copied} pin shapes copied to datatype 0")

for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        raise RuntimeError(f"gds.py: a second top cell {cell.name}")

# No dates in the library and cell headers, so that the same layout
# always gives the same file and its checksum repeats from run to run
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds.py: wrote {out_file} with {layout.cells()} cells")
