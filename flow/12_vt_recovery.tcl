set with_slvt 1
source [file join [file dirname [info script]] common.tcl]
set start_time [clock milliseconds]

# SCENES
# Both sign-off modes at SS and FF on the ECO stage's extraction, set up as in the ECO stage. A scene at TT
# gives the leakage, and the margins don't look at it.
set ::clock_tree_built 1
set modes $::env(MODE_SDCS)
set corners {slow fast typical}
read_lefs
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $pnr_dir/11_eco.odb
set block [ord::get_db_block]
dict for {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
set scenes {}
dict for {mode sdc} $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    lappend scenes ${mode}_$corner
  }
}
set slow_scenes [lsearch -all -inline $scenes *_slow]
set fast_scenes [lsearch -all -inline $scenes *_fast]
define_scene power_typical -mode func -liberty [corner_libs typical]
set power_scene [sta::find_scene power_typical]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
run_hook constraints
read_spef $pnr_dir/11_eco.spef
# The port budgets count from the register whose clock arrives nearest the mean, chosen as the constraints
# are read. A grade with vt_reference_after_extraction reads them again here, so that the choice rests on
# the extraction, as sign-off's does, and not on the wires before it.
if {$vt_reference_after_extraction} {
  dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  puts "VT constraints read again after the extraction"
}

# FLAVOURS
set flavour_names {SL SLVT L LVT R RVT}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc flavour_master {master_name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name _ASAP7_75t_$vt
}

# Macros, taps, ties, fillers, decaps, clock gates and the lockup latch keep their flavour, and so does
# every cell with a pin on a clock net. A register's own clock pin doesn't count.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "CORE_SPACER" || [string match DECAP* $name]
      || [string match FILLER* $name]} {
    return filling
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal] || ![$master isSequential] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return clock
    }
  }
  if {[string match ICG* $name]} {
    return clock
  }
  if {[$master getType] ne "CORE"} {
    return tie
  }
  if {[flavour_master $name R] eq [flavour_master $::lockup_latch R]} {
    return lockup
  }
  if {[$master isSequential]} {
    return flop
  }
  return logic
}

proc swap_to {inst vt} {
  $inst swapMaster [[ord::get_db] findMaster [flavour_master [[$inst getMaster] getName] $vt]]
}

# A target needs a LEF master and timing in every corner
proc has_flavour {master_name vt} {
  set target [flavour_master $master_name $vt]
  if {![info exists ::target_ok($target)]} {
    set ::target_ok($target) [expr {[[ord::get_db] findMaster $target] ne "NULL"
      && [llength [get_lib_cells -quiet */$target]] == [llength $::corners]}]
  }
  return $::target_ok($target)
}

set swappable {}
set classes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set class [cell_class $inst]
  dict set classes $name $class
  set original($name) [flavour [[$inst getMaster] getName]]
  if {$class in {flop logic} && ![$inst isDoNotTouch] && $original($name) ne ""} {
    lappend swappable $inst
  }
}

# FIGURES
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

proc slack_table {} {
  set table {}
  foreach scene $::scenes {
    dict set table $scene [list [scene_slack $scene max] [scene_slack $scene min]]
  }
  return $table
}

proc limit_counts {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc flavour_counts {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [$::block getInsts] {
    if {[dict get $::classes [$inst getName]] ni {macro filling}} {
      set vt [flavour [[$inst getMaster] getName]]
      if {$vt ne ""} {
        dict incr counts $vt
      }
    }
  }
  return $counts
}

# Standard-cell leakage at TT from report_power, macros left out
proc cell_leakage {} {
  with_output_to_variable report { report_power -scene power_typical -format json -digits 6 }
  set sum 0.0
  foreach group {Sequential Combinational Clock} {
    set pattern [format {"%s": \{[^\}]*"leakage": ([-+.0-9eE]+)} $group]
    if {![regexp $pattern $report -> leakage]} {
      error "Vt recovery: no $group leakage in the power report"
    }
    set sum [expr {$sum + $leakage}]
  }
  return $sum
}

# By class and flavour, from the same scene; the lockup latch counts with the flops
proc leakage_by_class {} {
  array set sums {}
  foreach inst [$::block getInsts] {
    set class [dict get $::classes [$inst getName]]
    if {$class eq "lockup"} {
      set class flop
    }
    set vt [flavour [[$inst getMaster] getName]]
    if {$class ni {flop clock logic} || $vt eq ""} {
      continue
    }
    if {![info exists sums($class,$vt)]} {
      set sums($class,$vt) 0.0
    }
    set sums($class,$vt) [expr {$sums($class,$vt) + [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $::power_scene] 2]}]
  }
  array get sums
}

proc show_leakage {label sums} {
  foreach class {flop clock logic} {
    set parts {}
    foreach {vt vt_name} $::flavour_names {
      set leakage [expr {[dict exists $sums $class,$vt] ? [dict get $sums $class,$vt] : 0.0}]
      lappend parts [format "%s %.2f" $vt_name [expr {1e6 * $leakage}]]
    }
    puts "VT leakage $label, ${class}s: [join $parts {, }] uW"
  }
}

set slack_before [slack_table]
set limits_before [limit_counts]
set counts_before [flavour_counts]
set leakage_before [cell_leakage]
set class_leakage_before [leakage_by_class]

# Limits of the search. A scene already short of a margin keeps its worst slack instead.
set setup_limits {}
set hold_limits {}
foreach scene $slow_scenes {
  dict set setup_limits $scene [expr {min($setup_margin + $vt_setup_guard, [lindex [dict get $slack_before $scene] 0])}]
}
foreach scene $fast_scenes {
  dict set hold_limits $scene [expr {min($hold_margin + $vt_hold_guard, [lindex [dict get $slack_before $scene] 1])}]
}
set least_setup_limit [tcl::mathfunc::min {*}[dict values $setup_limits]]

# PATHS AND CELLS
# Worst setup slack over the scenes, or empty on no timed path, where the timer gives INF
proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

# Latest output arrival less latest input arrival
proc cell_delay {inst} {
  set latest_in ""
  set latest_out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$latest_out eq "" || $arrival > $latest_out} {
        set latest_out $arrival
      }
    } elseif {$latest_in eq "" || $arrival > $latest_in} {
      set latest_in $arrival
    }
  }
  if {$latest_in eq "" || $latest_out eq ""} {
    return 0.0
  }
  expr {$latest_out - $latest_in}
}

# Paths below their limit, furthest short first
proc failing_paths {paths_per_end} {
  set found {}
  foreach {scene_list min_max limits} [list $::slow_scenes max $::setup_limits $::fast_scenes min $::hold_limits] {
    foreach scene $scene_list {
      set limit [dict get $limits $scene]
      foreach end [find_timing_paths -path_delay $min_max -scenes $scene -slack_max $limit \
          -group_path_count 1000000 -endpoint_path_count $paths_per_end] {
        set short [expr {$limit - [get_property $end slack]}]
        if {$short > 0} {
          lappend found [list $short $min_max $end]
        }
      }
    }
  }
  lsort -real -decreasing -index 0 $found
}

proc path_cells {end} {
  set names {}
  foreach pin [[$end path] pins] {
    if {![get_property $pin is_port]} {
      dict set names [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
  dict keys $names
}

# Where no swap of the round lies on a failing path, it was slowed from the side: by a swapped load on
# one of its nets, by swapped registers on the nets of the capture clock, whose pins load the tree, or
# else by a swap somewhere in the fan-in of its end.
proc side_cells {end} {
  set nets {}
  set pins [[$end path] pins]
  set capture [$end target_clk_path]
  if {$capture ne "NULL" && $capture ne ""} {
    lappend pins {*}[$capture pins]
  }
  foreach pin $pins {
    if {$pin eq "" || $pin eq "NULL" || [get_property $pin is_port]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
  set names {}
  foreach net [dict keys $nets] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[info exists ::round_swaps($name)]} {
        dict set names $name 1
      }
    }
  }
  if {![dict size $names]} {
    foreach inst [get_fanin -to [get_property $end endpoint] -flat -only_cells] {
      set name [[sta::sta_to_db_inst $inst] getName]
      if {[info exists ::round_swaps($name)]} {
        dict set names $name 1
      }
    }
  }
  dict keys $names
}

# The round's swaps on the nets of pins past their slew, capacitance or fanout limit
proc limit_cells {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set names {}
  foreach line [split $report "\n"] {
    if {[lindex $line end] ne "(VIOLATED)"} {
      continue
    }
    foreach pin [get_pins -quiet [lindex $line 0]] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[info exists ::round_swaps($name)]} {
          dict set names $name 1
        }
      }
    }
  }
  dict keys $names
}

proc revert {name} {
  swap_to [$::block findInst $name] $::round_swaps($name)
  unset ::round_swaps($name)
}

# A failing setup path gets back the swaps of the round that cost most delay for their leakage, until
# their delay covers what it is short of, or all of them in the last passes of a round. A failing hold
# path gets back every swap on it. A path with no swap of the round on it, beside it or in its fan-in was
# moved by the timer's increments alone, within the guard band, and is left to the final check.
proc take_back {failing whole} {
  set undone {}
  foreach item $failing {
    lassign $item short min_max end
    set cells {}
    foreach name [path_cells $end] {
      if {[info exists ::round_swaps($name)]} {
        lappend cells $name
      }
    }
    if {![llength $cells]} {
      set cells [side_cells $end]
    }
    if {$min_max eq "min" || $whole} {
      foreach name $cells {
        dict set undone $name 0.0
      }
      continue
    }
    set credit 0.0
    set choices {}
    foreach name $cells {
      if {[dict exists $undone $name]} {
        set credit [expr {$credit + [dict get $undone $name]}]
        continue
      }
      set added [expr {max([cell_delay [$::block findInst $name]] - $::start_delay($name), 0.1)}]
      lappend choices [list $name $added [expr {$added / max($::start_leakage($name), 1e-15)}]]
    }
    foreach choice [lsort -real -decreasing -index 2 $choices] {
      if {$credit >= $short} {
        break
      }
      lassign $choice name added
      dict set undone $name $added
      set credit [expr {$credit + $added}]
    }
  }
  foreach name [dict keys $undone] {
    revert $name
  }
  dict size $undone
}

# ROUNDS
# A round swaps every cell of the step with setup slack over the limit at once, then takes swaps back on
# the paths that fall short until none does. A cell taken back may try again in a later round.
# A cell on no timed path joins the batch only if it drives nothing. One that drives a load keeps its
# flavour, because no check would see it slowed: such a cell points to a hole in the mode constraints.
proc recovery_round {from to number} {
  array unset ::round_swaps
  set batch {}
  set untimed 0
  foreach inst $::swappable {
    set name [$inst getName]
    if {[flavour [[$inst getMaster] getName]] ne $from || [info exists ::tries($from,$name)] && $::tries($from,$name) >= $::vt_tries
        || ![has_flavour [[$inst getMaster] getName] $to]} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack eq "" && [drives_load $inst]} {
      incr untimed
    } elseif {$slack eq "" || $slack > $::least_setup_limit} {
      lappend batch $inst
    }
  }
  if {$untimed} {
    puts "VT round [dict get $::flavour_names $from] to [dict get $::flavour_names $to] $number: $untimed cells that drive a load on no timed path keep their flavour"
  }
  foreach inst $batch {
    set name [$inst getName]
    incr ::tries($from,$name)
    set ::start_delay($name) [cell_delay $inst]
    set ::start_leakage($name) [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $::power_scene] 2]
  }
  foreach inst $batch {
    set ::round_swaps([$inst getName]) $from
    swap_to $inst $to
  }

  set passes 0
  set taken 0
  set note ""
  set most_passes [expr {$::vt_take_back_passes + $::vt_whole_passes}]
  while {$passes < $most_passes} {
    set whole [expr {$passes >= $::vt_take_back_passes}]
    set failing [failing_paths [expr {$whole ? 10 * $::vt_paths_per_end : $::vt_paths_per_end}]]
    set undone [take_back $failing $whole]
    if {$undone == 0} {
      break
    }
    incr taken $undone
    incr passes
  }
  if {$passes == $most_passes && [take_back [failing_paths $::vt_paths_per_end] 1] > 0} {
    set note ", still short after $passes passes, so the round is taken back"
  }
  # A broken slew, capacitance or fanout limit takes back the round's swaps on the nets of the pins that
  # break it, driver and loads, a few times over; only if that does not restore the counts of before is
  # the whole round taken back.
  set limit_passes 0
  while {$note eq "" && [limit_counts] ne $::limits_before && $limit_passes < $::vt_limit_passes} {
    set cells [limit_cells]
    if {![llength $cells]} {
      break
    }
    foreach name $cells {
      revert $name
    }
    incr taken [llength $cells]
    incr limit_passes
    puts "VT round [dict get $::flavour_names $from] to [dict get $::flavour_names $to] $number: [llength $cells] swaps taken back on the nets of pins past a limit"
  }
  if {$note eq "" && [limit_counts] ne $::limits_before} {
    set note ", slew, capacitance or fanout limits broken ([limit_counts]), so the round is taken back"
  }
  if {$note ne ""} {
    foreach name [array names ::round_swaps] {
      revert $name
    }
  }
  set kept [array size ::round_swaps]
  puts [format "VT round %s to %s %d: %d tried, %d taken back in %d passes, %d kept%s" \
    [dict get $::flavour_names $from] [dict get $::flavour_names $to] $number [llength $batch] $taken $passes $kept $note]
  return $kept
}

foreach step $vt_steps {
  lassign $step from to
  for {set number 1} {$number <= $vt_tries} {incr number} {
    if {[recovery_round $from $to $number] == 0} {
      break
    }
  }
}

# FINAL TIMING
# The extraction is read again, so the final figures come from a full update and not from the increments
# of the swaps. VT_CHECK_SETUP_MARGIN and VT_CHECK_HOLD_MARGIN raise the margins of this check alone, to
# see it fail.
read_spef $pnr_dir/11_eco.spef
set slack_after [slack_table]
set limits_after [limit_counts]
set counts_after [flavour_counts]
set leakage_after [cell_leakage]
set class_leakage_after [leakage_by_class]

set check_setup_margin $setup_margin
set check_hold_margin $hold_margin
if {[info exists ::env(VT_CHECK_SETUP_MARGIN)]} {
  set check_setup_margin $::env(VT_CHECK_SETUP_MARGIN)
}
if {[info exists ::env(VT_CHECK_HOLD_MARGIN)]} {
  set check_hold_margin $::env(VT_CHECK_HOLD_MARGIN)
}

# RESULT
set swaps {SL-L 0 SL-R 0 L-R 0}
foreach inst $swappable {
  set name [$inst getName]
  set vt [flavour [[$inst getMaster] getName]]
  if {$vt ne $original($name)} {
    dict incr swaps $original($name)-$vt
  }
}
puts "VT swaps: SLVT to LVT [dict get $swaps SL-L], SLVT to RVT [dict get $swaps SL-R], LVT to RVT [dict get $swaps L-R]"
foreach {label counts} [list before $counts_before after $counts_after] {
  set total [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $counts]]]
  set parts {}
  foreach {vt vt_name} $flavour_names {
    lappend parts [format "%s %d (%.1f %%)" $vt_name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  puts "VT cells $label: [join $parts {, }]"
}
foreach scene $scenes {
  lassign [dict get $slack_before $scene] setup_before hold_before
  lassign [dict get $slack_after $scene] setup_after hold_after
  puts [format "VT %-10s setup %6.1f -> %6.1f ps, hold %6.1f -> %6.1f ps" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts [format "VT standard-cell leakage at TT (report_power, macros left out): %.2f -> %.2f uW, %.1f %% of before" \
  [expr {1e6 * $leakage_before}] [expr {1e6 * $leakage_after}] [expr {100.0 * $leakage_after / $leakage_before}]]
show_leakage before $class_leakage_before
show_leakage after $class_leakage_after
puts "VT limits (slew, capacitance, fanout): $limits_before -> $limits_after"

# MARGIN CHECK
set failures 0
foreach scene $slow_scenes {
  set before [lindex [dict get $slack_before $scene] 0]
  set after [lindex [dict get $slack_after $scene] 0]
  if {$after < min($check_setup_margin, $before)} {
    puts [format "FAIL VT %s setup %.1f ps, below %.1f ps" $scene $after [expr {min($check_setup_margin, $before)}]]
    incr failures
  }
}
foreach scene $fast_scenes {
  set before [lindex [dict get $slack_before $scene] 1]
  set after [lindex [dict get $slack_after $scene] 1]
  if {$after < min($check_hold_margin, $before)} {
    puts [format "FAIL VT %s hold %.1f ps, below %.1f ps" $scene $after [expr {min($check_hold_margin, $before)}]]
    incr failures
  }
}
foreach kind {slew capacitance fanout} count_before $limits_before count_after $limits_after {
  if {$count_after > $count_before} {
    puts "FAIL VT max $kind violations $count_before -> $count_after"
    incr failures
  }
}
puts [format "VT run time %.0f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
if {$failures} {
  error "Vt recovery broke $failures margins or limits"
}
save_stage 12_vt_recovery
