# The worst setup path at SS to one port or pin, its clock paths expanded, on any routed database with any
# constraints and parasitics: the flow's own, or a sign-off run's effective SDC (in ns) and extraction, so
# that two readings of one path can be laid side by side. Prints the report and one PATH line, or with
# PATH_TO=all_outputs one PATH line for each output port.
set with_slvt 1
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_lefs
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set units $::env(PATH_UNITS)
if {$units eq "ns"} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
} elseif {$units ne "ps"} {
  error "PATH_UNITS is ps (the flow's constraints) or ns (a sign-off run's effective SDC), not $units"
}
read_sdc $::env(PATH_SDC)
read_spef $::env(SPEF)

set unit_scale [expr {$units eq "ns" ? 1000.0 : 1.0}]
set tag "[file tail $::env(PATH_SDC)] | [file tail $::env(SPEF)]"

# PATH_TO=all_outputs: one line for each output port, no report
if {$::env(PATH_TO) eq "all_outputs"} {
  set count 0
  foreach port [get_ports -filter "direction == output" *] {
    set paths [find_timing_paths -path_delay max -to $port -sort_by_slack]
    if {![llength $paths]} {
      puts "PATH [get_full_name $port] | no timed path | $tag"
      continue
    }
    puts [format "PATH %s | setup at SS %+.1f ps | %s" [get_full_name $port] \
      [expr {[get_property [lindex $paths 0] slack] * $unit_scale}] $tag]
    incr count
  }
  if {!$count} {
    error "no output port has a timed path"
  }
} else {
  set to [get_ports -quiet $::env(PATH_TO)]
  if {![llength $to]} {
    set to [get_pins $::env(PATH_TO)]
  }
  set paths [find_timing_paths -path_delay max -to $to -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path ends at $::env(PATH_TO)"
  }
  report_checks -path_delay max -to $to -sort_by_slack -format full_clock_expanded -fields {slew cap} \
    -digits [expr {$units eq "ns" ? 4 : 1}]
  puts [format "PATH %s | setup at SS %+.1f ps | %s" $::env(PATH_TO) \
    [expr {[get_property [lindex $paths 0] slack] * $unit_scale}] $tag]
}
