# ----------------------------------------------------------------------
# gunsan_fec.toml   Sign-off configuration of the gunsan_fec block
# ----------------------------------------------------------------------

include = "signoff/gunsan_fec.limits.toml"
design  = "design.json"
patience = 2

# ----------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------

[files]
synth = "build/flow/synth/gunsan_fec.v"
def   = "build/flow/final/gunsan_fec.def"
gds   = "build/flow/final/gunsan_fec.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the 12 chains are stitched after the first global placement"
