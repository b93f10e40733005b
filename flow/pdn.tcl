# ----------------------------------------------------------------------
# pdn.tcl   Power grid, M1 rails to M7 supply pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Widths and pitches in um.  The drops below are for 2 W/mm2 of logic,
# twice the placed estimate at the slow corner, with the chip grid feeding
# each M7 strap every 20 um:
#
#   layer  width  pitch  drop
#   M1+M2  0.018  0.54   0.2 mV along a rail between M5 straps
#   M5     0.120  5.40   0.6 mV, most of it in the M2-M5 via stacks
#   M6     0.288  5.40   0.7 mV, with the M5-M6 vias
#   M7     0.544  10.80  1.1 mV between feeds
#
# That is 2.6 mV, or 0.4% of 0.63 V, in the logic.  The SRAM column below
# takes most of the 1.5% that the grid is designed for.  M2 repeats the M1
# rails only as a landing for the via stacks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $supply_straps {
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The data and reliability RAMs are analyzed at 4 mW each on top of their
# own Liberty power, in 281 and 234 um2, about seven times the logic's
# density.  A second M7 pair stands over their column, so that the M6
# straps above them carry the current no more than 2.3 um, and each M7
# strap there some 5 mA, about 6 mV between feeds.
lassign $column_straps layer width spacing pitch offset
add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
  -offset $offset -number_of_straps 1

# V6 cuts at the default pitch stand 34 nm apart, where the rule asks 45.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# The SRAMs' supply pins run east-west on M4.  Dense M5 straps cross them,
# and M6 straps at half the core pitch join those to the M7 pairs above.
define_pdn_grid -name ram_grid -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid ram_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid ram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_connect -grid ram_grid -layers {M4 M5}
add_pdn_connect -grid ram_grid -layers {M5 M6}
add_pdn_connect -grid ram_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# The counter RAMs draw 1.5 mW in 702 um2, near the logic's density, so
# the core straps serve them through M5 alone.
define_pdn_grid -name counter_grid -macro -cells {fakeram_256x64} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid counter_grid -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
