set with_slvt 1
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] metal_edit.tcl]

set ::clock_tree_built 1
load_stage $::env(ECO_START_DB) 1 {slow fast}

# TIMING BEFORE
proc slacks {} {
  with_output_to_variable setup { report_worst_slack -max -digits 1 }
  with_output_to_variable hold { report_worst_slack -min -digits 1 }
  list [lindex $setup end] [lindex $hold end]
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/start.spef
read_spef $pnr_dir/start.spef
lassign [slacks] setup_before hold_before
set eco_timed 1
set points [find_cut_points]

# SPARES
# Each gate of the change takes the nearest free spare of its kind to the centre of the cells that it
# joins. A spare is free while every input is on its cluster's tie net.
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_lo [[$iterm getNet] getName]] && ![string match spare_*_hi [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+_([a-z0-9]+?)(_[0-9]+)?$} [$inst getName] - kind]} {
    dict lappend spares $kind $inst
  }
}
set used {}
set gained_nets {}

proc spare_gate {kind name inputs anchors} {
  set x 0.0
  set y 0.0
  foreach anchor $anchors {
    lassign [centre_of $anchor] ax ay
    set x [expr {$x + $ax / [llength $anchors]}]
    set y [expr {$y + $ay / [llength $anchors]}]
  }
  set best ""
  set best_distance 0
  foreach spare [dict get $::spares $kind] {
    if {![is_free $spare]} {
      continue
    }
    lassign [centre_of $spare] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $kind spare for $name"
  }

  # Ties cut, inputs joined in pin order
  $best setDoNotTouch 0
  set pins [lsort [lmap iterm [$best getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]]
  foreach pin $pins net $inputs {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    lappend ::changed_nets $tie
    lappend ::gained_nets $net
  }
  set output [odb::dbNet_create $::block eco_$name]
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $best setDoNotTouch 1
  lappend ::changed_nets $output
  lappend ::used [list $name [$best getName] [expr {[microns [expr {round($best_distance)}]]}]]
  puts [format "ECO gate %-14s %-20s %-22s %5.1f um from its cells (%s)" $name [$best getName] [[$best getMaster] getName] \
    [microns [expr {round($best_distance)}]] [join [lmap net $inputs { $net getName }] {, }]]
  return $output
}

# EDIT
global_route -start_incremental
apply_change $points spare_gate

# ROUTE
# Every net whose pins changed is routed anew on the change's layers. Its old wire goes, since the
# router takes a net with a new pin up again whole.
set rerouted {}
foreach net [lsort -unique [concat $changed_nets $gained_nets]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
set ::eco_nets $rerouted
run_hook metal_eco_layers
global_route -end_incremental
detailed_route -output_drc $pnr_dir/1_metal_eco.drc -droute_end_iter 64 -verbose 1 {*}[hook_args detail_route]
puts "ECO [llength $used] spares used, [llength $rerouted] nets routed anew: [join [lsort $rerouted] { }]"

# OUTPUTS
set final_dir [file join [file dirname $pnr_dir] final]
file mkdir $final_dir
save_stage 1_metal_eco
write_def $final_dir/boldo_rsel.def
write_verilog $final_dir/boldo_rsel.v

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/boldo_rsel.spef
read_spef $final_dir/boldo_rsel.spef
lassign [slacks] setup_after hold_after
puts "ECO setup $setup_before -> $setup_after ps, hold $hold_before -> $hold_after ps (worst, extracted, flow constraints)"
foreach entry $used {
  lassign $entry name spare
  report_checks -through [get_pins $spare/Y] -path_delay max -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup_after < 0 || $hold_after < 0} {
  report_checks -path_delay max -fields {capacitance slew fanout} -digits 1
  report_checks -path_delay min -fields {capacitance slew fanout} -digits 1
  error "the change leaves setup at $setup_after ps and hold at $hold_after ps"
}
