# ----------------------------------------------------------------------
# gunsan_fec_rect.toml   Sign-off configuration of the rectangular derivative
# ----------------------------------------------------------------------

include  = ["signoff/gunsan_fec_rect.limits.toml", "signoff/gunsan_fec_capture.limits.toml",
            "signoff/gunsan_fec_900mhz.toml", "signoff/gunsan_fec_common.toml",
            "signoff/gunsan_fec_feed_rect.toml"]
design   = "build/flow_rev_b/src/design.json"
patience = 2

# ----------------------------------------------------------------------
# Capture mode
# ----------------------------------------------------------------------

# Launch-off-capture at speed, as on revision B, after the functional and
# shift modes so that func stays the main mode.
[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# The chains' ends keep the functional fifth of the core period.
[[timing.port]]
name     = "scan_in*"
modes    = ["capture"]
input_ns = [0.0, 0.222]

[[timing.port]]
name      = "scan_out*"
modes     = ["capture"]
output_ns = [0.0, 0.222]

# ----------------------------------------------------------------------
# Files from the derivative's flow
# ----------------------------------------------------------------------

# The netlist is revision B's synthesis, copied into the derivative's
# build folder.
[files]
synth = "build/flow_rect/synth/gunsan_fec.v"
def   = "build/flow_rect/final/gunsan_fec.def"
gds   = "build/flow_rect/final/gunsan_fec.gds"

# HWDATA[3] reaches STATUS[3], which a write of 1 clears.  NONSEQ and SEQ
# differ only in HTRANS[0], and both start a transfer.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB inputs that the register map does not need: HWDATA[31:4] (no writable bit there) and HTRANS[0] (NONSEQ and SEQ are treated alike)"

# A chain may end on a spare flop of fab_clk, as on a bridge flop.
[[crossing]]
scheme = "other"
from   = ["spare_*"]
to     = ["scan_out"]
reason = "spare flops reach scan_out only along their chain; scan_out carries data only in shift mode, where one tester clock drives both clock ports in phase, and in functional mode the port is unused"

# ----------------------------------------------------------------------
# Ports of revision B
# ----------------------------------------------------------------------

# The derivative is revision B for a second chip, so its port list is
# revision B's.  Its pins, outline and everything inside are its own.
[frozen]
start  = "build/flow_rev_b/final/gunsan_fec.def"
keep   = ["ports"]
reason = "same port list as revision B, whose netlist the derivative lays out; pin shapes, pin order, outline, cells and wiring are the derivative's own on the rectangle"

# ----------------------------------------------------------------------
# Standard-cell power
# ----------------------------------------------------------------------

# Revision B's 16.5 mW bound at TT on the workload, spare cells
# included.  The block's total, SRAMs included, is recorded beside it.
[[goal]]
figure = "std_cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 16.5

[[goal]]
figure = "block_power_mw"
value  = "power_mw"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

# make rect-views-update copies these from the derivative's final build.
[[rebuilt]]
committed = "views/rect/gunsan_fec.lef"
built     = "build/flow_rect/final/views/gunsan_fec.lef"

[[rebuilt]]
committed = "views/rect/gunsan_fec_ss.lib"
built     = "build/flow_rect/final/views/gunsan_fec_ss.lib"

[[rebuilt]]
committed = "views/rect/gunsan_fec_ff.lib"
built     = "build/flow_rect/final/views/gunsan_fec_ff.lib"

[[rebuilt]]
committed = "views/rect/gunsan_fec.stil"
built     = "build/flow_rect/final/views/gunsan_fec.stil"

# ----------------------------------------------------------------------
# Faults of the own checks on the derivative's layout
# ----------------------------------------------------------------------

# Chain 7 is cut halfway in the derivative's final netlist.  The shift
# check reads the chains from the STIL view, which stays as built.
[[fault]]
name    = "cut_scan_chain"
build   = "python3 signoff/scripts/cut_chain.py --map build/flow_rect/cts/chains.map --netlist build/flow_rect/final/gunsan_fec.v --chain 7 --out build/flow_rect/final/gunsan_fec.v"
command = "make rect-own-scan"
says    = "scan_check  FAIL  1 of 12 chains"
needs   = ["build/flow_rect/final/gunsan_fec.v", "build/flow_rect/final/views/gunsan_fec.stil"]

# Entries 100 and 102 of chain 2 change places in the STIL view.  Both
# cells have the same polarity, so only the position codes tell them
# apart.
[[fault]]
name    = "swapped_scan_cells"
build   = "python3 signoff/scripts/stil_fault.py --view build/flow_rect/final/views/gunsan_fec.stil --chain 2 --swap 100 --out build/flow_rect/final/views/gunsan_fec.stil"
command = "make rect-own-scan"
says    = "scan_check  FAIL  chain 2 position 100 "
needs   = ["build/flow_rect/final/gunsan_fec.v", "build/flow_rect/final/views/gunsan_fec.stil"]

# Chain 5 of the STIL view is given one flop more than it lists.
[[fault]]
name    = "scan_chain_length"
build   = "python3 signoff/scripts/stil_fault.py --view build/flow_rect/final/views/gunsan_fec.stil --chain 5 --longer --out build/flow_rect/final/views/gunsan_fec.stil"
command = "make rect-own-scan"
says    = "scan_check  FAIL  chain_5: ScanLength"
needs   = ["build/flow_rect/final/gunsan_fec.v", "build/flow_rect/final/views/gunsan_fec.stil"]

# The output scheduler's stack_count loses its reset in the RTL that
# revision B and the derivative are built from.
[[fault]]
patch   = "tests/faults/unreset_stack_count.patch"
command = "make rect-own-reset-x-rtl"
says    = "reset_x  dfr_tag = "

# The output scheduler's time base loses its reset, so nothing leaves the
# decoder.  The four-state run must not pass on no output.
[[fault]]
patch   = "tests/faults/unreset_time_base.patch"
command = "make rect-own-reset-x-rtl"
says    = "reset_x  0 beats of 0 codewords out"

# Every third RVT cell of the derivative's layout is made SLVT.
[[fault]]
name    = "slvt_over_limit"
build   = "make rect-own-vt-swap THREADS=4 && mv build/ownchecks_rect/faults/vt_mix/gunsan_fec.def build/flow_rect/final/gunsan_fec.def"
command = "make rect-own-vt-mix THREADS=4"
says    = "vt_mix  FAIL  SLVT"
needs   = ["build/flow_rect/final/gunsan_fec.def"]

# pcs_valid is moved from the east edge to the south edge of the
# derivative's placed layout.
[[fault]]
name    = "pin_off_east_edge"
build   = "make rect-own-pin-move THREADS=4 && mv build/ownchecks_rect/faults/pin/gunsan_fec.odb build/flow_rect/place/gunsan_fec.odb"
command = "make rect-check-targets THREADS=4"
says    = "check_targets  FAIL  pin pcs_valid"
needs   = ["build/flow_rect/place/gunsan_fec.odb"]

# One spare gate is removed from the derivative's final layout, and one
# spare input moves to the other tie net.  The report reads every stage's
# DEF from the insertion on.
[[fault]]
name    = "spare_gate_removed"
build   = "make rect-spare-report-cut SPARE_FAULT_STAGE=final && mv build/flow_rect/fault/spare/gunsan_fec.def build/flow_rect/final/gunsan_fec.def"
command = "make rect-spare-report SPARE_REPORT_STAGE=final"
says    = "spare_report  FAIL  spare_c05_r00_nand0 (NAND2x1_ASAP7_75t_R) missing at final"
needs   = ["build/flow_rect/spare_insert/gunsan_fec.def", "build/flow_rect/scan_stitch/gunsan_fec.def",
           "build/flow_rect/place/gunsan_fec.def", "build/flow_rect/spare_free/gunsan_fec.def",
           "build/flow_rect/cts/gunsan_fec.def", "build/flow_rect/global_route/gunsan_fec.def",
           "build/flow_rect/detail_route/gunsan_fec.def", "build/flow_rect/vt_recover/gunsan_fec.def",
           "build/flow_rect/eco/gunsan_fec.def", "build/flow_rect/fill/gunsan_fec.def",
           "build/flow_rect/final/gunsan_fec.def"]

# An unknown is forced onto the first queue gate's enable at the end of
# the four-state run on the derivative's RTL.
[[fault]]
name    = "unknown_queue_gate_enable"
build   = "sed -i 's/^RESET_X_GATES  := .*/& +x_on_gate_enable/' signoff/scripts.mk"
command = "make rect-own-reset-x-rtl"
says    = "reset_x  u_sched.u_queue_gate_0.u_cell.ENA = "
