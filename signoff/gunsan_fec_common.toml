# ----------------------------------------------------------------------
# gunsan_fec_common.toml   Modes, ports, crossings and power of gunsan_fec
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Each level names its modes in a file of its own, the functional mode
# first, since sign-off takes the first as the main mode (power, IR).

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
# Ports, both modes
# ----------------------------------------------------------------------

# Every input is driven by a BUFx4 and the lightest output load is the
# deframer's 3 fF.  The named entries below only tighten this one.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

# ----------------------------------------------------------------------
# Ports, scan shift mode
# ----------------------------------------------------------------------

# The functional interfaces keep their budgets while shifting.
[[timing.port]]
name     = "pcs_*"
modes    = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "dfr_*"
modes     = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.1]

# The tester takes a fifth of the 5 ns shift period on each side.
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the 12 chains are stitched after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock domain to the other; transparent low, they hold the bit for half a cycle"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# A chain may end on a fab_clk flop, and the functional constraints time
# every scan_out against core_clk.  This entry comes first so that it,
# and not the bridge's, takes those paths.
[[crossing]]
scheme = "other"
from   = ["u_ahb.*"]
to     = ["scan_out"]
reason = "scan_out carries data only in shift mode, where one tester clock drives both clock ports in phase; in functional mode the port is unused"

# The AHB bridge is the only crossing between the clocks.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_toggle", "u_ahb.ack_toggle"]
reason = "request toggle (fab_clk) and acknowledge toggle (core_clk) of the bridge, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.fab_mask_out", "u_ahb.core_mask_out"]
reason = "each side's registered mask (its own reset or the other domain's) through a two-flop synchronizer, so that a toggle is cleared only once the far side ignores it"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_stats.sweep_done"]
gated_by = ["u_ahb.u_fab_rst_sync.stage2"]
reason   = "core-ready level (core out of reset and the counter sweep done) through a two-flop synchronizer into fab_clk, which fab reset clears so that the first access after it waits for the level again"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_wdata"]
reason = "request words held in fab_clk registers from before the request toggle flips until the acknowledge returns; the core reads them only while its pending flag, set by the synchronized toggle, is high"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.response_data", "u_ahb.response_error"]
reason = "response words held in core_clk registers from before the acknowledge toggle flips until the next request; the fab side reads them only on the synchronized acknowledge edge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "raw reset ports, asserted asynchronously, each through a two-flop reset synchronizer in every clock domain that it enters"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers with the raw ports, which the tester holds inactive while it shifts"

# ----------------------------------------------------------------------
# Power and static IR drop
# ----------------------------------------------------------------------

# The chip grid's M8 straps run east-west every 20 um for each rail (VDD
# at y = 10 + 20k um, VSS at y = 20 + 20k um) and drop a via onto every
# block M7 strap of their net that they cross.  These crossings are the
# feed points.  The straps east of the notch end at y = 68 um.
[power]
workload = "+test=workload +seed=10"
sources.VDD = [
  ["M7", 4.048, 10.0], ["M7", 8.648, 10.0], ["M7", 14.848, 10.0], ["M7", 25.648, 10.0], ["M7", 36.448, 10.0], ["M7", 47.248, 10.0], ["M7", 58.048, 10.0], ["M7", 68.848, 10.0], ["M7", 79.648, 10.0], ["M7", 90.448, 10.0], ["M7", 101.248, 10.0], ["M7", 112.048, 10.0], ["M7", 122.848, 10.0], ["M7", 133.648, 10.0], ["M7", 144.448, 10.0], ["M7", 155.248, 10.0], ["M7", 166.048, 10.0], ["M7", 176.848, 10.0], ["M7", 187.648, 10.0], ["M7", 198.448, 10.0], ["M7", 209.248, 10.0], ["M7", 220.048, 10.0],
  ["M7", 4.048, 30.0], ["M7", 8.648, 30.0], ["M7", 14.848, 30.0], ["M7", 25.648, 30.0], ["M7", 36.448, 30.0], ["M7", 47.248, 30.0], ["M7", 58.048, 30.0], ["M7", 68.848, 30.0], ["M7", 79.648, 30.0], ["M7", 90.448, 30.0], ["M7", 101.248, 30.0], ["M7", 112.048, 30.0], ["M7", 122.848, 30.0], ["M7", 133.648, 30.0], ["M7", 144.448, 30.0], ["M7", 155.248, 30.0], ["M7", 166.048, 30.0], ["M7", 176.848, 30.0], ["M7", 187.648, 30.0], ["M7", 198.448, 30.0], ["M7", 209.248, 30.0], ["M7", 220.048, 30.0],
  ["M7", 4.048, 50.0], ["M7", 8.648, 50.0], ["M7", 14.848, 50.0], ["M7", 25.648, 50.0], ["M7", 36.448, 50.0], ["M7", 47.248, 50.0], ["M7", 58.048, 50.0], ["M7", 68.848, 50.0], ["M7", 79.648, 50.0], ["M7", 90.448, 50.0], ["M7", 101.248, 50.0], ["M7", 112.048, 50.0], ["M7", 122.848, 50.0], ["M7", 133.648, 50.0], ["M7", 144.448, 50.0], ["M7", 155.248, 50.0], ["M7", 166.048, 50.0], ["M7", 176.848, 50.0], ["M7", 187.648, 50.0], ["M7", 198.448, 50.0], ["M7", 209.248, 50.0], ["M7", 220.048, 50.0],
  ["M7", 4.048, 70.0], ["M7", 8.648, 70.0], ["M7", 14.848, 70.0], ["M7", 25.648, 70.0], ["M7", 36.448, 70.0], ["M7", 47.248, 70.0], ["M7", 58.048, 70.0], ["M7", 68.848, 70.0], ["M7", 79.648, 70.0], ["M7", 90.448, 70.0], ["M7", 101.248, 70.0], ["M7", 112.048, 70.0], ["M7", 122.848, 70.0], ["M7", 133.648, 70.0],
  ["M7", 4.048, 90.0], ["M7", 8.648, 90.0], ["M7", 14.848, 90.0], ["M7", 25.648, 90.0], ["M7", 36.448, 90.0], ["M7", 47.248, 90.0], ["M7", 58.048, 90.0], ["M7", 68.848, 90.0], ["M7", 79.648, 90.0], ["M7", 90.448, 90.0], ["M7", 101.248, 90.0], ["M7", 112.048, 90.0], ["M7", 122.848, 90.0], ["M7", 133.648, 90.0],
  ["M7", 4.048, 110.0], ["M7", 8.648, 110.0], ["M7", 14.848, 110.0], ["M7", 25.648, 110.0], ["M7", 36.448, 110.0], ["M7", 47.248, 110.0], ["M7", 58.048, 110.0], ["M7", 68.848, 110.0], ["M7", 79.648, 110.0], ["M7", 90.448, 110.0], ["M7", 101.248, 110.0], ["M7", 112.048, 110.0], ["M7", 122.848, 110.0], ["M7", 133.648, 110.0],
  ["M7", 4.048, 130.0], ["M7", 8.648, 130.0], ["M7", 14.848, 130.0], ["M7", 25.648, 130.0], ["M7", 36.448, 130.0], ["M7", 47.248, 130.0], ["M7", 58.048, 130.0], ["M7", 68.848, 130.0], ["M7", 79.648, 130.0], ["M7", 90.448, 130.0], ["M7", 101.248, 130.0], ["M7", 112.048, 130.0], ["M7", 122.848, 130.0], ["M7", 133.648, 130.0],
]
sources.VSS = [
  ["M7", 2.960, 20.0], ["M7", 7.560, 20.0], ["M7", 13.760, 20.0], ["M7", 24.560, 20.0], ["M7", 35.360, 20.0], ["M7", 46.160, 20.0], ["M7", 56.960, 20.0], ["M7", 67.760, 20.0], ["M7", 78.560, 20.0], ["M7", 89.360, 20.0], ["M7", 100.160, 20.0], ["M7", 110.960, 20.0], ["M7", 121.760, 20.0], ["M7", 132.560, 20.0], ["M7", 143.360, 20.0], ["M7", 154.160, 20.0], ["M7", 164.960, 20.0], ["M7", 175.760, 20.0], ["M7", 186.560, 20.0], ["M7", 197.360, 20.0], ["M7", 208.160, 20.0], ["M7", 218.960, 20.0],
  ["M7", 2.960, 40.0], ["M7", 7.560, 40.0], ["M7", 13.760, 40.0], ["M7", 24.560, 40.0], ["M7", 35.360, 40.0], ["M7", 46.160, 40.0], ["M7", 56.960, 40.0], ["M7", 67.760, 40.0], ["M7", 78.560, 40.0], ["M7", 89.360, 40.0], ["M7", 100.160, 40.0], ["M7", 110.960, 40.0], ["M7", 121.760, 40.0], ["M7", 132.560, 40.0], ["M7", 143.360, 40.0], ["M7", 154.160, 40.0], ["M7", 164.960, 40.0], ["M7", 175.760, 40.0], ["M7", 186.560, 40.0], ["M7", 197.360, 40.0], ["M7", 208.160, 40.0], ["M7", 218.960, 40.0],
  ["M7", 2.960, 60.0], ["M7", 7.560, 60.0], ["M7", 13.760, 60.0], ["M7", 24.560, 60.0], ["M7", 35.360, 60.0], ["M7", 46.160, 60.0], ["M7", 56.960, 60.0], ["M7", 67.760, 60.0], ["M7", 78.560, 60.0], ["M7", 89.360, 60.0], ["M7", 100.160, 60.0], ["M7", 110.960, 60.0], ["M7", 121.760, 60.0], ["M7", 132.560, 60.0], ["M7", 143.360, 60.0], ["M7", 154.160, 60.0], ["M7", 164.960, 60.0], ["M7", 175.760, 60.0], ["M7", 186.560, 60.0], ["M7", 197.360, 60.0], ["M7", 208.160, 60.0], ["M7", 218.960, 60.0],
  ["M7", 2.960, 80.0], ["M7", 7.560, 80.0], ["M7", 13.760, 80.0], ["M7", 24.560, 80.0], ["M7", 35.360, 80.0], ["M7", 46.160, 80.0], ["M7", 56.960, 80.0], ["M7", 67.760, 80.0], ["M7", 78.560, 80.0], ["M7", 89.360, 80.0], ["M7", 100.160, 80.0], ["M7", 110.960, 80.0], ["M7", 121.760, 80.0], ["M7", 132.560, 80.0],
  ["M7", 2.960, 100.0], ["M7", 7.560, 100.0], ["M7", 13.760, 100.0], ["M7", 24.560, 100.0], ["M7", 35.360, 100.0], ["M7", 46.160, 100.0], ["M7", 56.960, 100.0], ["M7", 67.760, 100.0], ["M7", 78.560, 100.0], ["M7", 89.360, 100.0], ["M7", 100.160, 100.0], ["M7", 110.960, 100.0], ["M7", 121.760, 100.0], ["M7", 132.560, 100.0],
  ["M7", 2.960, 120.0], ["M7", 7.560, 120.0], ["M7", 13.760, 120.0], ["M7", 24.560, 120.0], ["M7", 35.360, 120.0], ["M7", 46.160, 120.0], ["M7", 56.960, 120.0], ["M7", 67.760, 120.0], ["M7", 78.560, 120.0], ["M7", 89.360, 120.0], ["M7", 100.160, 120.0], ["M7", 110.960, 120.0], ["M7", 121.760, 120.0], ["M7", 132.560, 120.0],
]
