# ----------------------------------------------------------------------
# gunsan_fec_eco1.toml   Sign-off configuration of ECO 1 (release 1.2)
# ----------------------------------------------------------------------

include  = ["signoff/gunsan_fec_eco1.limits.toml", "signoff/gunsan_fec_common.toml"]
design   = "build/eco1/src/design.json"
patience = 2

# ----------------------------------------------------------------------
# Files from the ECO stages
# ----------------------------------------------------------------------

[files]
synth = "build/eco1/synth/gunsan_fec.v"
def   = "build/eco1/final/gunsan_fec.def"
gds   = "build/eco1/final/gunsan_fec.gds"

# HWDATA[3] now reaches STATUS[3], which a write of 1 clears.  NONSEQ and
# SEQ differ only in HTRANS[0], and both start a transfer.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB inputs that the register map does not need: HWDATA[31:4] (no writable bit there) and HTRANS[0] (NONSEQ and SEQ are treated alike)"
