source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set no_supplies [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# WHOLE DIE
# Cells, macros and the M7 bands under the signal wires of M6 and M7. At this width the lower layers, the
# supply straps and the fill cells would hide the placement.
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 V6 V7 M8 V8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $width {*}$hidden {*}$no_supplies -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)

# ROUTING ALONE
# Signal and clock wires on every layer, with the macro outlines for orientation. Only the leaves of the
# display tree can be switched, so every kind of standard cell is named.
set hidden {}
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
foreach kind {Combinational Sequential {Buffers/Inverters/Timing opt.} Buffers/Inverters/Netlist
              {Clock tree/Buffer/Inverter} {Clock tree/Clock gate} {Level shifter}} {
  lappend hidden -display_option [list Instances/StdCells/$kind false]
}
foreach kind {{Fill cell} Endcap Welltap {Tie high/low} Antenna Cover Other} {
  lappend hidden -display_option [list Instances/Physical/$kind false]
}
if {[info exists ::env(ROUTING_PICTURE)]} {
  save_image -width $width {*}$hidden {*}$no_supplies -display_option {Blockages/Placement false} \
    $::env(ROUTING_PICTURE)
}
