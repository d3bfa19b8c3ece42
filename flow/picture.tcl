source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# PICTURE
# Cells, macros, pins and the M7 bands, without the power grid and routing layers, which would hide them.
# The detailed view draws cells that are smaller than a pixel at this width.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $picture_width {*}$hidden -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Misc/Detailed view} true} $::env(PICTURE)
