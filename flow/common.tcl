source [file join [file dirname [info script]] settings.tcl]

set pnr_dir $::env(PNR_DIR)
if {![info exists with_slvt]} {
  set with_slvt 0
}
set flow_sdc $::env(FLOW_SDC)
set block ""
set sdc_messages ""

proc read_lefs {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc corner_libs {corner} {
  set libs [set ::${corner}_libs]
  if {$::with_slvt} {
    set libs [concat [string map [list _SS_ [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]] $::slvt_slow_libs] $libs]
  }
  return $libs
}

# Slow corner unless more are named
proc read_libraries {{corners slow}} {
  read_lefs
  if {$corners eq "slow"} {
    foreach lib [corner_libs slow] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# TOOL HOOKS
# The make include of the tools may name a script with options and steps of the router's own. Without it
# the stages run on OpenROAD's commands alone.
set hook_args {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc hook_args {step} {
  if {[dict exists $::hook_args $step]} {
    return [dict get $::hook_args $step]
  }
  return {}
}

proc run_hook {step} {
  if {[info procs ::hook_$step] ne ""} {
    ::hook_$step
  }
}

# Stages that only edit the database load no timing, because the timer would follow every edit.
proc load_stage {odb {timing 1} {corners slow}} {
  if {$timing} {
    read_libraries $corners
  } else {
    read_lefs
  }
  read_db $odb
  set ::block [ord::get_db_block]
  if {$timing} {
    with_output_to_variable ::sdc_messages { read_sdc $::flow_sdc }
    puts -nonewline $::sdc_messages
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    run_hook constraints
  }
}

# HOLD REPAIR
# Hold repair may take the cells of hold_cells (flow/settings.tcl), which the dont-use list bars from every
# other step.
proc repair_hold {args} {
  if {[llength $::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
  repair_timing -hold -hold_margin $::hold_margin {*}$args
  if {[llength $::hold_cells]} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
}

proc microns {dbu} {
  expr {$dbu / double([$::block getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [$::block getDbUnitsPerMicron])}
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# A synchroniser's flops sit in a sync_cell module where the netlist keeps one, and otherwise carry the
# path of a sync_cell instance in their names.
proc is_synchroniser {inst} {
  if {[string match ${::synchroniser_module}* [[$inst getModule] getName]]} {
    return 1
  }
  set name [string map {. / \\ ""} [$inst getName]]
  foreach instance $::synchroniser_instances {
    if {[string match $instance/* $name]} {
      return 1
    }
  }
  return 0
}

# Mean late clock latency at the crossing registers
proc crossing_latencies {} {
  set pins {clk {} cfg_clk {}}
  foreach {from to} {cfg_clk clk clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
      dict lappend pins $from [get_full_name [get_property $path startpoint]]
      dict lappend pins $to [get_full_name [get_property $path endpoint]]
    }
  }
  set latency {}
  dict for {clock names} $pins {
    set sum 0.0
    set count 0
    foreach name [lsort -unique $names] {
      set pin [get_pins -quiet [file dirname $name]/CLK]
      if {$pin eq ""} {
        continue
      }
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    dict set latency $clock [expr {$count ? $sum / $count : 0.0}]
    dict set latency ${clock}_count $count
  }
  return $latency
}
