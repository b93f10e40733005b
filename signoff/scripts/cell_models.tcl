# ----------------------------------------------------------------------
# cell_models.tcl   Zero-delay cell models from the slow-corner Liberty
# ----------------------------------------------------------------------

# Run as yosys -c from the project's root, with MODELS_OUT set.

source flow/settings.tcl

# ----------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------

# The clock gates come as statetables, which read_liberty leaves out.
# rtl/macros holds their model.
foreach lib $slow_libs {
  yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $::env(MODELS_OUT)

# ----------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------

# Taps, fill and decaps have no Liberty view, but the netlist lists them.
set models [open $::env(MODELS_OUT) a]
foreach cell {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  foreach vt {R L SL} {
    puts $models "module ${cell}_ASAP7_75t_$vt ();\nendmodule\n"
  }
}
close $models
