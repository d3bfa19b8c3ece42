set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

load_stage $pnr_dir/7_resize.odb 1 {slow fast}
run_hook repair

# SRAM CLOCK GATES
# The tree builder would take each SRAM's clock gate for a register and balance its input, so the macro
# behind it would be clocked one gate delay late. The gates leave the net for the build and hang on the
# register tree afterwards.
set srams [concat [macros_of $history_macro] [macros_of $state_macro]]
set sram_gates {}
set sram_clock_nets {}
foreach sram $srams {
  set gate ""
  foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set pin [$gate findITerm CLK]
  dict set sram_gates [$sram getName] $gate
  dict set sram_clock_nets [$sram getName] [[$pin getNet] getName]
  $pin disconnect
}

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr $clock_ndr {*}[hook_args cts]

# Each SRAM's gate, beside its clock pin, is driven from the net that feeds the nearest leaf buffer of its
# clock. The gate stands in for a leaf buffer, so the macro's clock pin sees about the latency of the
# registers around it.
proc leaf_buffers {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![string match CLKBUF* [$inst getName]] && ![string match clkbuf* [$inst getName]] && [[$inst getMaster] getName] ni $::clock_buffers} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Net above the buffers of a tree net (the clock port's net or a clock gate's output)
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves [leaf_buffers]
foreach sram $srams {
  set gate [dict get $sram_gates [$sram getName]]
  lassign [[$sram findITerm clk] getAvgXY] found px py
  set nearest ""
  set nearest_distance inf
  foreach leaf $leaves {
    if {[clock_source [[$leaf findITerm A] getNet]] ne [dict get $sram_clock_nets [$sram getName]]} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  puts "CTS [$sram getName] clock gate from [$nearest getName]'s input, [format %.1f [microns $nearest_distance]] um away"
}
global_connect
detailed_placement

# BALANCE
# The configuration tree is far smaller than the core's, so it is delayed at its root until its registers
# see the latency of the core registers that they exchange data with.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
set latency [crossing_latencies]
puts "CTS crossing registers before balance: clk [format %.1f [dict get $latency clk]] ps over [dict get $latency clk_count], cfg_clk [format %.1f [dict get $latency cfg_clk]] ps over [dict get $latency cfg_clk_count]"
set delays 0
while {[dict get $latency clk] - [dict get $latency cfg_clk] > $balance_step / 2 && $delays < 12} {
  insert_buffer -buffer_cell $balance_buffer -net [get_nets cfg_clk] -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  incr delays
  estimate_parasitics -placement
  set latency [crossing_latencies]
}
detailed_placement
estimate_parasitics -placement
set latency [crossing_latencies]
puts "CTS crossing registers after $delays delay buffers: clk [format %.1f [dict get $latency clk]] ps, cfg_clk [format %.1f [dict get $latency cfg_clk]] ps"

# SRAM CLOCK BALANCE
# The nearest leaf's input net can lie far from the gate, and the macro then lands late on its registers,
# which costs hold at its inputs. A macro more than a balance step off the mean of the registers that
# launch into it and capture its read data has its gate moved to whichever input net of its six nearest
# leaves, or of their drivers, brings it closest to that mean.
proc sram_registers {name} {
  set neighbours {}
  foreach pin [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only -flat] {
    if {[get_full_name $pin] ne "$name/clk" && [get_property $pin is_register_clock]} {
      lappend neighbours $pin
    }
  }
  foreach cell [get_fanout -from [get_pins $name/* -filter "direction == output"] -endpoints_only -flat -only_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend neighbours $pin
      }
    }
  }
  return $neighbours
}

proc sram_offset {name registers} {
  set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}
}

foreach sram $srams {
  set name [$sram getName]
  set gate_pin [[dict get $sram_gates $name] findITerm CLK]
  set registers [sram_registers $name]
  set offset [sram_offset $name $registers]
  if {abs($offset) <= $balance_step} {
    continue
  }
  lassign [[$sram findITerm clk] getAvgXY] found px py
  set ranked {}
  foreach leaf $leaves {
    if {[clock_source [[$leaf findITerm A] getNet]] ne [dict get $sram_clock_nets $name]} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    lappend ranked [list [expr {abs($lx - $px) + abs($ly - $py)}] $leaf]
  }
  set candidates {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
    set net [[[lindex $entry 1] findITerm A] getNet]
    dict set candidates [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
        dict set candidates [$parent getName] $parent
      }
    }
  }
  set best_net [$gate_pin getNet]
  set best $offset
  foreach net [dict values $candidates] {
    $gate_pin disconnect
    $gate_pin connect $net
    estimate_parasitics -placement
    set trial [sram_offset $name $registers]
    if {abs($trial) < abs($best)} {
      set best $trial
      set best_net $net
    }
  }
  $gate_pin disconnect
  $gate_pin connect $best_net
  estimate_parasitics -placement
  puts [format "CTS %s clock gate moved to %s: macro %+.1f ps to %+.1f ps of its registers' mean" $name [$best_net getName] $offset $best]
}

# REPAIR AFTER THE TREE
# Setup, then hold, at both corners
report_clock_skew
run_hook after_tree

repair_design {*}[hook_args repair_design]
repair_timing -setup -setup_margin $setup_margin {*}[hook_args repair_setup]
repair_hold {*}[hook_args repair_hold]
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_clock_skew
foreach corner {slow fast} {
  report_clock_skew -corner $corner
}
with_output_to_variable wns { report_wns -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
with_output_to_variable hold { report_wns -min -digits 1 }
puts "CTS setup [string trim $wns], [string trim $tns]; hold [string trim $hold] (ps, estimated wires)"
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
with_output_to_variable area { report_design_area }
puts "CTS [string trim $area]"

save_stage 8_cts
