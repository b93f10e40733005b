# ----------------------------------------------------------------------
# gunsan_fec_900mhz.toml   Modes of the 900 MHz levels
# ----------------------------------------------------------------------

# Included by gunsan_fec.toml and gunsan_fec_eco1.toml ahead of the
# shared file.  The 1 GHz grade names its own.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Ports, scan ports in functional mode
# ----------------------------------------------------------------------

# The chains carry nothing in this mode.  A fifth of the core period
# keeps their ends near the pins.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.222]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.222]
