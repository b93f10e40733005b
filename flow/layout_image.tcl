# ----------------------------------------------------------------------
# layout_image.tcl   Picture of the final layout from its DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)
