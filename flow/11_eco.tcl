set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

# SCENES
# Both sign-off modes at SS and FF on the extracted wires of the routed database. The kit has one set of
# extraction rules, so both corners read the same parasitics.
set ::clock_tree_built 1
set modes $::env(MODE_SDCS)
set corners {slow fast}
read_lefs
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $pnr_dir/10_detail_route.odb
set block [ord::get_db_block]
dict for {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
set scenes {}
dict for {mode sdc} $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    lappend scenes ${mode}_$corner
  }
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
run_hook constraints

# A round's route may leave markers for the next round to mend, so faults of the layout don't stop the
# extraction here. Finish extracts without that allowance.
proc extract_routed {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $::pnr_dir/11_eco.spef
  read_spef $::pnr_dir/11_eco.spef
}

# FIGURES BY CLASS
proc scene_slack {scene min_max} {
  set worst ""
  foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc router_markers {file} {
  drt::check_drc -output_file $file
  set count 0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

proc figures {} {
  set setup {}
  set hold {}
  foreach scene $::scenes {
    lappend setup [scene_slack $scene max]
    lappend hold [scene_slack $scene min]
  }
  dict create \
    setup [tcl::mathfunc::min {*}$setup] \
    setup_ends [sta::endpoint_violation_count max] \
    hold [tcl::mathfunc::min {*}$hold] \
    hold_ends [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    router [router_markers $::pnr_dir/11_eco.drc]
}

proc show_figures {label figures} {
  puts [format "ECO %-8s setup %7.1f ps (%d ends), hold %7.1f ps (%d ends), slew %d, capacitance %d, fanout %d, router %d" \
    $label [dict get $figures setup] [dict get $figures setup_ends] [dict get $figures hold] \
    [dict get $figures hold_ends] [dict get $figures slew] [dict get $figures capacitance] \
    [dict get $figures fanout] [dict get $figures router]]
}

# Short of margin or violating
proc class_open {class figures} {
  switch $class {
    limits { expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0} }
    setup { expr {[dict get $figures setup] < $::setup_margin} }
    hold { expr {[dict get $figures hold] < $::hold_margin} }
    router { expr {[dict get $figures router] > 0} }
  }
}

proc report_class {class} {
  puts "ECO class $class"
  switch $class {
    limits {
      report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
    }
    setup {
      foreach scene [lsearch -all -inline $::scenes *_slow] {
        report_checks -path_delay max -scenes $scene -group_path_count 3 -format end -digits 1
      }
      report_checks -path_delay max -scenes func_slow -fields {slew capacitance fanout} -digits 1
    }
    hold {
      foreach scene [lsearch -all -inline $::scenes *_fast] {
        report_checks -path_delay min -scenes $scene -group_path_count 3 -format end -digits 1
      }
      report_checks -path_delay min -scenes func_fast -fields {slew capacitance fanout} -digits 1
    }
    router {
      set report [open $::pnr_dir/11_eco.drc]
      set lines [split [read $report] \n]
      close $report
      puts [join [lrange $lines 0 29] \n]
    }
  }
}

# CHANGES OF A ROUND
proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

proc changed_cells {before} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend changed $name
    }
  }
  return $changed
}

proc removed_cells {before} {
  lmap name [dict keys $before] {
    if {[$::block findInst $name] ne "NULL"} {
      continue
    }
    set name
  }
}

# Only the cells that repair added or resized are legalised, and the others stay where they are routed.
proc place_changed {before} {
  set locked {}
  set changed {}
  foreach name [changed_cells $before] {
    dict set changed $name 1
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Unroute nets of changed cells
proc unroute_changed {before} {
  set nets {}
  foreach name [changed_cells $before] {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [removed_cells $before] {
    foreach net_name [lindex [dict get $before $name] 3] {
      dict set nets $net_name 1
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Own class better, none opened
proc round_gains {class before after} {
  foreach other {limits setup hold router} {
    if {$other ne $class && ![class_open $other $before] && [class_open $other $after]} {
      return 0
    }
  }
  switch $class {
    limits {
      set key_before [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
      set key_after [expr {[dict get $after slew] + [dict get $after capacitance] + [dict get $after fanout]}]
      return [expr {$key_after < $key_before}]
    }
    setup { return [expr {[dict get $after setup] > [dict get $before setup] + 0.05}] }
    hold { return [expr {[dict get $after hold] > [dict get $before hold] + 0.05}] }
    router { return [expr {[dict get $after router] < [dict get $before router]}] }
  }
}

proc fix_class {class} {
  switch $class {
    limits {
      repair_design
    }
    setup {
      repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap {*}[hook_args eco_setup]
    }
    hold {
      repair_hold {*}[hook_args eco_hold]
    }
  }
}

proc eco_round {class number} {
  set before $::figures
  run_hook eco_round_begin
  if {$class ne "router"} {
    set cells [cell_snapshot]
    global_route -start_incremental
    fix_class $class
    place_changed $cells
    set unrouted [unroute_changed $cells]
    global_route -end_incremental
    puts "ECO $class round $number: [llength [changed_cells $cells]] cells changed, [llength [removed_cells $cells]] removed, $unrouted nets to route again"
  }
  detailed_route -output_drc $::pnr_dir/11_eco_route.drc -droute_end_iter 64 -verbose 1 {*}[hook_args detail_route]
  extract_routed
  set after [figures]
  show_figures "$class $number" $after
  if {[round_gains $class $before $after]} {
    run_hook eco_round_keep
    set ::figures $after
    puts "ECO $class round $number kept"
    return 1
  }
  run_hook eco_round_undo
  if {[info procs ::hook_eco_round_undo] eq ""} {
    set ::figures $after
    puts "ECO $class round $number kept, since without the router's trials a round can't be taken back"
    return 1
  }
  extract_routed
  puts "ECO $class round $number taken back"
  return 0
}

# WHAT IS LEFT AFTER DETAILED ROUTING
extract_routed
set figures [figures]
show_figures before $figures
set classes {limits setup hold router}
foreach class $classes {
  if {[class_open $class $figures]} {
    report_class $class
  }
}

# ROUNDS
# Limits first, since repair times a net only with its slew in range, then setup, hold and the router's
# markers. Each class gets up to three rounds while it stays open and gains.
set eco_rounds 3
foreach class $classes {
  for {set number 1} {$number <= $eco_rounds && [class_open $class $figures]} {incr number} {
    if {![eco_round $class $number]} {
      break
    }
  }
}

# RESULT
show_figures after $figures
foreach class $classes {
  if {[class_open $class $figures]} {
    puts "ECO class $class left open"
    report_class $class
  }
}
save_stage 11_eco
