set with_slvt 1
source [file join [file dirname [info script]] .. flow common.tcl]

# Hold slack of the listed ends at FF, one mode a session, on the ECO stage's own extraction
set mode $::env(MODE)
set ::clock_tree_built 1
read_lefs
foreach lib [corner_libs fast] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc [dict get $::env(MODE_SDCS) $mode]
read_spef $::env(SPEF)

set ends [open $::env(ENDS)]
foreach name [split [string trim [read $ends]] \n] {
  set pin [get_pins $name]
  puts [format "HOLD %s %s %.4f" $mode $name [expr {[get_property $pin slack_min] / 1000.0}]]
}
close $ends
