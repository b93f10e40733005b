# ----------------------------------------------------------------------
# gds_merge.py   Final GDS from the DEF and the cell layouts
# ----------------------------------------------------------------------

# Run by KLayout (klayout -zz -r), which sets these from -rd:
#   top, def_file, out_file, tech_file, lef_files, gds_files, allow_empty

import re
import sys

import pya


def fail(text):
    print("gds_merge: " + text)
    sys.exit(1)


# ----------------------------------------------------------------------
# Wiring from the DEF
# ----------------------------------------------------------------------

# The LEF paths are given whole.  Relative ones would be taken from the
# DEF's folder, and the signal vias would then be lost with a warning only.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    fail("the DEF has no cell " + top)
top_index = layout.cell(top).cell_index()

# The cells take their drawn layout from the library GDS, not their LEF
# abstract.  Vias that the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in gds_files.split():
    layout.read(gds, merge)

# Only what the top cell uses goes into the result.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top_index))

# The SRAMs have no layout in the platform and stay empty cells.  Any
# other empty cell is a cell that the GDS files lack.
allowed = re.compile(allow_empty) if allow_empty else None
missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and cell.name != top and not (allowed and allowed.fullmatch(cell.name))]
if missing:
    fail("no layout for " + ", ".join(sorted(missing)))

# No time stamps, so that the same layout always gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print("gds_merge: wrote %s with %d cells" % (out_file, result.cells()))
