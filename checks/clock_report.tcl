source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] spares.tcl]

# One corner a session
set corner $::env(CORNER)
set with_slvt 1
set ::clock_tree_built 1
read_lefs
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Extracted parasitics reach the timer only through a SPEF file.
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $pnr_dir/clock_report_$corner.spef
  read_spef $pnr_dir/clock_report_$corner.spef
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

set failures {}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    lappend ::failures $message
  }
}

# EACH CLOCK
# Latency is the late arrival at a register's clock pin, derates included. Skew is the spread of the late
# arrivals, and slew the slower edge of the two.
set sinks {}
foreach clock {clk cfg_clk} {
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  foreach pin $pins {
    dict set sinks [get_full_name $pin] $clock
  }
  set low inf
  set high -inf
  set sum 0.0
  set slew_worst 0.0
  set slew_pin ""
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }
  check {$count > 0 && $count == [llength $pins]} "$clock at $corner: $count of [llength $pins] register clock pins timed"
  if {$count == 0} {
    continue
  }
  set skew [expr {$high - $low}]
  puts [format "CLOCK %s %s: %d sinks, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps, worst slew %.1f ps at %s (%s wires)" \
    $clock $corner $count $low $high [expr {$sum / $count}] $skew $slew_worst $slew_pin $wires]
  check {$skew <= $clock_skew_limit} "$clock at $corner: skew [format %.1f $skew] ps within $clock_skew_limit ps"
  if {$corner eq "typical"} {
    check {$slew_worst <= $clock_slew_limit} "$clock at $corner: clock pin slew [format %.1f $slew_worst] ps within $clock_slew_limit ps"
  }
}

# SPARE FLOPS
# A spare flop's CLK is tied to its cluster's lo net, so it is a register on no clock. Every other register
# must be a sink of one of the trees.
lassign [spare_cells] spare_clusters
set spare_flops [spare_flops_of $spare_clusters]
set spare_sinks 0
set spare_faults {}
foreach spare $spare_flops {
  lassign $spare cluster kind inst
  set clock_pin [$inst getName]/CLK
  if {[dict exists $sinks $clock_pin]} {
    incr spare_sinks
    lappend spare_faults "$clock_pin on [dict get $sinks $clock_pin]"
  }
  lappend spare_faults {*}[lsearch -all -inline [spare_tie_faults $inst $cluster $kind] */CLK*]
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name] && ![string match spare_* $name]} {
    lappend unclocked $name
  }
}
puts "CLOCK spares at $corner: [llength $spare_flops] spare flops of [spare_count_of $spare_clusters] spare cells,\
  $spare_sinks of them sinks, [llength $spare_faults] faults; [llength $unclocked] other registers on no clock"
check {[llength $spare_faults] == 0} "spare flops at $corner: none a sink, every CLK on its cluster's lo net\
  ([llength $spare_faults] faults)[expr {[llength $spare_faults] ? ": [join [lrange $spare_faults 0 4] {; }]" : ""}]"
check {[llength $unclocked] == 0} "every register but the spares on clk or cfg_clk at $corner\
  ([llength $unclocked] not)[expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 4] {, }]" : ""}]"

# SRAM CLOCK PINS
# Each macro's clock pin against the registers that launch into the macro and capture its read data, late
# arrivals at rising edges
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}
foreach sram [concat [macros_of $history_macro] [macros_of $state_macro]] {
  set name [$sram getName]
  set clock_pin [get_pins $name/clk]
  set arrival [late_arrival $clock_pin]
  set slew [expr {max([get_property $clock_pin slew_max_rise], [get_property $clock_pin slew_max_fall])}]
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
  set arrivals [lmap pin $neighbours { late_arrival $pin }]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  check {$arrival ne "" && [llength $arrivals] > 0} "$name clock pin and its registers timed at $corner"
  if {$arrival eq "" || ![llength $arrivals]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "SRAM CLOCK %s %s: latency %.1f ps, slew %.1f ps; %d registers in and out at %.1f to %.1f ps (mean %.1f), macro %+.1f ps" \
    $name $corner $arrival $slew [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $mean [expr {$arrival - $mean}]]
  if {$corner eq "typical"} {
    check {$slew <= $clock_slew_limit} "$name at $corner: clock pin slew [format %.1f $slew] ps within $clock_slew_limit ps"
  }
}

# CROSSING REGISTERS
set latency [crossing_latencies]
set difference [expr {[dict get $latency cfg_clk] - [dict get $latency clk]}]
puts [format "CLOCK crossing at %s: clk %.1f ps over %d registers, cfg_clk %.1f ps over %d, difference %.1f ps" \
  $corner [dict get $latency clk] [dict get $latency clk_count] [dict get $latency cfg_clk] [dict get $latency cfg_clk_count] $difference]
check {[dict get $latency clk_count] > 0 && [dict get $latency cfg_clk_count] > 0} "crossing registers found at $corner"
check {abs($difference) <= $crossing_balance_limit} "trees balanced at the crossing registers within $crossing_balance_limit ps at $corner"

if {[llength $failures]} {
  error "clock report: [llength $failures] checks failed at $corner"
}
puts "CLOCK REPORT PASS $corner"
