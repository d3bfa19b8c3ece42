set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

# One mode and one corner a session, setup at SS and hold at FF as sign-off times them.
set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {slow max fast min} $corner]
set ::clock_tree_built 1
read_lefs
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
read_sdc [dict get $::env(MODE_SDCS) $mode]
read_spef $::env(SPEF)

# PATH CLASSES
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set scan_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
proc registers_of {unit} {
  get_cells -filter "is_sequential == 1" $unit.*
}
set classes [list \
  "whole block" {} \
  "RLS engine registers" [list -to [registers_of u_rls_engine]] \
  "predictor registers" [list -to [registers_of u_predictor]] \
  "Gram registers" [list -to [registers_of u_gram]] \
  "evaluator lane registers" [list -to [registers_of g_lane*]] \
  "SRAM read data" [list -from $srams] \
  "SRAM inputs" [list -to $srams] \
  "intake ports" [list -from [get_ports {s_axis_t*}]] \
  "intake ready" [list -to [get_ports s_axis_tready]] \
  "output ports" [list -to [get_ports {m_axis_t*}]] \
  "output ready" [list -from [get_ports m_axis_tready]] \
  "AXI4-Lite inputs" [list -from [get_ports {s_axil_*}]] \
  "AXI4-Lite outputs" [list -to [get_ports {s_axil_*}]] \
  "clock-gate enables" [list -to [get_pins -of_objects $gates -filter "name == ENA"]] \
  "clk to cfg_clk" [list -from [get_clocks clk] -to [get_clocks cfg_clk]] \
  "cfg_clk to clk" [list -from [get_clocks cfg_clk] -to [get_clocks clk]] \
  "scan inputs of flops" [list -to $scan_pins] \
  "scan_in ports" [list -from [get_ports scan_in*]] \
  "scan_en tree" [list -from [get_ports scan_en]] \
  "scan outputs" [list -to [get_ports scan_out*]]]

foreach {name options} $classes {
  set paths [find_timing_paths -path_delay $check -group_path_count 3 -endpoint_path_count 1 -sort_by_slack {*}$options]
  if {![llength $paths]} {
    puts "MARGIN $mode $corner [dict get {max setup min hold} $check] | $name | no path"
    continue
  }
  set worst [lindex $paths 0]
  puts [format "MARGIN %s %s %s | %s | %+.1f ps | %s" $mode $corner [dict get {max setup min hold} $check] $name \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $check -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 {*}$options
}
