source [file join [file dirname [info script]] .. flow common.tcl]

# LEAKAGE OF THE ROUTED DATABASE AT ONE CORNER
# One corner a session (CORNER=slow or typical): the routed database with the functional SDC and the SPEF
# named by the environment, the layout tool's report_power, then the leakage of the standard cells by
# threshold flavour (the master's last part: _SL, _L, _R) and of the macros, as LEAKAGE lines in mW.
# Leakage takes each Liberty's own figure: SS is 0.63 V and 100 C, TT 0.7 V and 25 C. The macros' Liberty is
# typical only, and the slow corner reads that same file (settings.tcl), so at SS the macros' leakage is
# their TT figure.
set corner $::env(CORNER)
if {$corner ni {slow typical}} {
  error "CORNER must be slow or typical, not $corner"
}
foreach name {CHECK_DB SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name names no file: [expr {[info exists ::env($name)] ? $::env($name) : {unset}}]"
  }
}
set sdc [expr {[info exists ::env(LEAKAGE_SDC)] ? $::env(LEAKAGE_SDC) : "constraints/boldo_rsel_func.sdc"}]

set with_slvt 1
read_lefs
set libs [corner_libs $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
read_sdc $sdc
read_spef $::env(SPEF)
puts "LEAKAGE corner $corner: [llength $libs] Liberty files, database $::env(CHECK_DB), SDC $sdc, SPEF $::env(SPEF)"
foreach lib $libs {
  if {[string match *fakeram* $lib]} {
    puts "LEAKAGE macro Liberty at $corner: [file tail $lib]"
  }
}

# ACTIVITY
# Leakage in the Liberty depends on the cell's state (its when conditions), which the timer weighs by the
# pins' duty. Without ACTIVITY it takes its default; with ACTIVITY naming a sign-off run's activity file
# (activity/activity.tcl) the workload's, as the sign-off power does.
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  if {![file exists $::env(ACTIVITY)]} {
    error "ACTIVITY names no file: $::env(ACTIVITY)"
  }
  # The file sets each pin through the timer's own setters; these lend them the tool's command, densities
  # per ns.
  namespace eval ::so {}
  set_cmd_units -time ns
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
  source $::env(ACTIVITY)
  puts "LEAKAGE $corner: pin states of the workload from $::env(ACTIVITY)"
} else {
  puts "LEAKAGE $corner: pin states at the tool's default activity"
}

# The tool's own report
report_power

# EACH INSTANCE
# report_power's figures, one instance at a time, added up by flavour and by kind
set sums {}
set counts {}
set unknown {}
set no_liberty 0
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    incr no_liberty
    continue
  }
  set power [sta::instance_power $inst $scene]
  set leakage [lindex $power 2]
  if {[string match fakeram* $cell]} {
    set group macro
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
    set group $vt
  } else {
    set group unknown
    lappend unknown $cell
  }
  dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + $leakage : $leakage}]
  dict incr counts $group
}
set total 0.0
dict for {group value} $sums {
  set total [expr {$total + $value}]
}
set cells 0.0
foreach vt {SL L R} {
  if {[dict exists $sums $vt]} {
    set cells [expr {$cells + [dict get $sums $vt]}]
  }
}
foreach {group label} {SL SLVT L LVT R RVT} {
  set value [expr {[dict exists $sums $group] ? [dict get $sums $group] : 0.0}]
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  puts [format "LEAKAGE %s %s: %.6f mW in %d cells, %.2f %% of the standard cells" $corner $label [expr {1e3 * $value}] \
    $count [expr {$cells > 0 ? 100.0 * $value / $cells : 0.0}]]
}
puts [format "LEAKAGE %s standard cells: %.6f mW" $corner [expr {1e3 * $cells}]]
set macros [expr {[dict exists $sums macro] ? [dict get $sums macro] : 0.0}]
set macro_count [expr {[dict exists $counts macro] ? [dict get $counts macro] : 0}]
puts [format "LEAKAGE %s macros: %.6f mW in %d macros (Liberty %s)" $corner [expr {1e3 * $macros}] $macro_count \
  [expr {$corner eq "typical" ? "typical" : "typical, the only one they have"}]]
puts [format "LEAKAGE %s total: %.6f mW" $corner [expr {1e3 * $total}]]
if {[llength $unknown]} {
  error "masters of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
}
if {$no_liberty} {
  puts "LEAKAGE $corner: $no_liberty instances without Liberty (fill and physical cells) left out"
}
puts "LEAKAGE REPORT DONE"
