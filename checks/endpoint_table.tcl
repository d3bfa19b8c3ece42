# Failing setup endpoints of a placed or routed database, by unit and path class, timed twice in one
# session: first with every wire at zero (no parasitics, pin loads only), then with the wires that the
# placement gives (estimate_parasitics -placement). For each group: count, total and worst negative
# slack, the logic depth of the worst path (cells from launch to capture) and the share of that path's
# delay that is wire. A second table gives the register families (name without its bit index) that carry
# the most total negative slack. Slow corner, the flow's constraints, SLVT views loaded as in repair.
set with_slvt 1
source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set families_shown [expr {[info exists ::env(FAMILIES)] ? $::env(FAMILIES) : 30}]

proc unit_of {name} {
  if {[regexp {^(g_lane\[[0-9]+\]\.g_(?:full|pair)\.u_eval_lane|u_[A-Za-z0-9_]+)[./](u_[A-Za-z0-9_]+)[./]} $name -> unit sub]} {
    if {[string match g_lane* $unit]} { set unit lanes }
    return "$unit/$sub"
  }
  if {[regexp {^(g_lane\[[0-9]+\]\.g_(?:full|pair)\.u_eval_lane|u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    if {[string match g_lane* $unit]} { set unit lanes }
    return $unit
  }
  return top
}

proc family_of {name} {
  regsub {\$_[A-Z_]+_*$} $name {} name
  regsub -all {\[[0-9]+\]$} $name {} name
  regsub {\[[0-9]+\]\.(g_(?:full|pair))\.u_eval_lane} $name {[*].\1.u_eval_lane} name
  return $name
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set inst [$pin instance]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} { return sram }
  if {[string match ICG* $cell]} { return gate }
  return register
}

proc path_class {start end} {
  set from [pin_kind $start]
  set to [pin_kind $end]
  if {$to eq "gate"} { return "$from->gate enable" }
  if {$from eq "gate"} { set from register }
  return "$from->$to"
}

# Depth and wire share of a path end: cell outputs after the launch, and the delay from each output to
# the next input over the data arrival.
proc point_arrival {point} {
  if {[catch {get_property $point arrival} arrival]} {
    error "a path point at [get_full_name [get_property $point pin]] has no arrival: $arrival"
  }
  return $arrival
}

proc path_figures {path_end} {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set total [expr {[point_arrival $last] - [point_arrival $first]}]
  set wire 0.0
  set depth 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [point_arrival $point]
    if {$previous ne ""} {
      lassign $previous prev_pin prev_arrival prev_out
      if {$prev_out} {
        set wire [expr {$wire + $arrival - $prev_arrival}]
      }
    }
    set is_out [expr {![$pin is_top_level_port] && [$pin is_driver]}]
    if {$is_out && $previous ne ""} { incr depth }
    if {[$pin is_top_level_port] && $previous eq ""} { set is_out 1 }
    set previous [list $pin $arrival $is_out]
  }
  set share [expr {$total > 0 ? $wire / $total : 0.0}]
  return [list $depth $share]
}

proc table {title} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set groups {}
  set families {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set end_name [get_full_name $end_pin]
    set key [list [unit_of $end_name] [path_class $start_pin $end_pin]]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0 0.0 ""]
    }
    lassign [dict get $groups $key] count tns wns worst_end
    incr count
    set tns [expr {$tns + $slack}]
    if {$slack < $wns} {
      set wns $slack
      set worst_end $end_pin
    }
    dict set groups $key [list $count $tns $wns $worst_end]
    set family [family_of [get_full_name [get_cells -of_objects $end_pin]]]
    if {![dict exists $families $family]} {
      dict set families $family [list 0 0.0 0.0 [unit_of $end_name]]
    }
    lassign [dict get $families $family] fcount ftns fwns funit
    dict set families $family [list [incr fcount] [expr {$ftns + $slack}] [expr {min($fwns, $slack)}] $funit]
  }
  puts "TABLE $title: [llength $ends] failing endpoints"
  puts [format "TABLE %-28s %-22s %6s %11s %8s %6s %6s" unit class count "TNS ps" "WNS ps" depth wire]
  set rows {}
  # Depth and wire share of each group's worst path, found again on its own
  dict for {key figures} $groups {
    lassign $figures count tns wns worst_end
    set worst [find_timing_paths -path_delay max -to $worst_end]
    if {[catch {path_figures [lindex $worst 0]} path]} {
      error "the worst path to [get_full_name $worst_end] could not be read: $path"
    }
    lappend rows [concat $key [list $count $tns $wns] $path]
  }
  foreach row [lsort -real -index 3 $rows] {
    lassign $row unit class count tns wns depth share
    puts [format "TABLE %-28s %-22s %6d %11.1f %8.1f %6d %5.0f%%" $unit $class $count $tns $wns $depth [expr {100 * $share}]]
  }
  set rows {}
  dict for {family figures} $families {
    lappend rows [concat [list $family] $figures]
  }
  puts "FAMILY $title: the $::families_shown register families with the most negative slack"
  set n 0
  foreach row [lsort -real -index 2 $rows] {
    lassign $row family count tns wns unit
    puts [format "FAMILY %-64s %5d %10.1f %8.1f" $family $count $tns $wns]
    if {[incr n] >= $::families_shown} break
  }
}

# WIRES AT ZERO
# No parasitics are loaded yet, so each net is its pins' load and no wire delay.
table "zero wires"

# PLACEMENT WIRES
estimate_parasitics -placement
table "placement wires"
