# ----------------------------------------------------------------------
# gunsan_fec_900mhz.toml   Functional mode of the 900 MHz levels
# ----------------------------------------------------------------------

# Included by gunsan_fec.toml and gunsan_fec_eco1.toml.  The 1 GHz grade
# has its own.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
