source [file join [file dirname [info script]] common.tcl]

load_stage $pnr_dir/5_global_place.odb 0

# CLOCK DOMAINS
# Before the tree, a flop's clock net leads back to a clock port through clock gates alone.
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set flops {}
set cfg_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch -- $root {
    clk { lappend flops $entry }
    cfg_clk { lappend cfg_flops $entry }
    default { error "scan flop [$inst getName] has no clock port behind it ($root)" }
  }
  if {[is_synchroniser $inst] && [string match *stage1* [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}

# ORDER
# One serpentine through strips of rows covers the die, and each chain takes the next stretch of it.
set strip_height [dbu $scan_strip_height]
proc serpentine {entries strip_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set strip [expr {$y / $strip_height}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along [$inst getName] $inst]
  }
  lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] { lindex $item 3 }
}
set clk_order [serpentine $flops $strip_height]
set cfg_order [serpentine $cfg_flops $strip_height]

# CHAINS
# Lengths differ by one flop at most. The configuration domain's flops end the chain whose clk flops lie
# nearest to them, behind a lockup latch.
set total [expr {[llength $clk_order] + [llength $cfg_order]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set cfg_x 0
set cfg_y 0
foreach inst $cfg_order {
  lassign [$inst getLocation] x y
  set cfg_x [expr {$cfg_x + $x / double([llength $cfg_order])}]
  set cfg_y [expr {$cfg_y + $y / double([llength $cfg_order])}]
}
set start 0
set best_chain 0
set best_distance inf
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [lindex $lengths $chain]
  set end [expr {min($start + $length, [llength $clk_order]) - 1}]
  lassign [[lindex $clk_order $end] getLocation] x y
  set distance [expr {abs($x - $cfg_x) + abs($y - $cfg_y)}]
  if {$distance < $best_distance} {
    set best_chain $chain
    set best_distance $distance
  }
  set start [expr {$start + $length}]
}
set cfg_chain $best_chain
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $cfg_chain} {
    set length [expr {$length - [llength $cfg_order]}]
  }
  lappend chains [lrange $clk_order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
}
if {$start != [llength $clk_order]} {
  error "chain lengths leave [expr {[llength $clk_order] - $start}] clk flops out"
}

# A chain must not end on a synchroniser's first stage, whose output may still be settling.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {[[lindex $members end] getName] in $first_stages} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    lset chains $chain $members
  }
}
if {[llength $cfg_order] && [[lindex $cfg_order end] getName] in $first_stages} {
  set cfg_order [linsert [lrange $cfg_order 0 end-1] end-1 [lindex $cfg_order end]]
}

# STITCH
# SDFH has QN only, so the chain inverts at every flop. The lockup latch is open while clk is low and takes
# the clock of the flop before it, so the cfg_clk flop behind it samples the value of the previous cycle.
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}
proc drive_si {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

set latch_master [[ord::get_db] findMaster $lockup_latch]
set scan_out_buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set chain_file [open $pnr_dir/6_scan_stitch.chains w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set members [lindex $chains $chain]
  set previous $in_net
  set entries {}
  foreach inst $members {
    drive_si $inst $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    lappend entries "[$inst getName] clk"
    set last_inst $inst
  }
  if {$chain == $cfg_chain && [llength $cfg_order]} {
    set last [lindex $members end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous
    lappend entries "[$latch getName] lockup"
    foreach inst $cfg_order {
      drive_si $inst $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
      lappend entries "[$inst getName] cfg_clk"
      set last_inst $inst
    }
  }

  # The scan output leaves its tie cell and the port buffer behind it, which drive nothing else then. A
  # buffer beside the last flop keeps the port's load off that flop's functional net.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $tie_net
  set buffer [odb::dbInst_create $block $scan_out_buffer_master "scan_out_buffer_$chain"]
  lassign [$last_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [expr {[llength $entries] - ($chain == $cfg_chain && [llength $cfg_order])}]"
  foreach entry $entries {
    puts $chain_file "  $entry"
  }
}
close $chain_file

# Unused loop nets of the swap
foreach net [$block getNets] {
  if {[string match *_scan_loop [$net getName]] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

# REPORT
set counts {}
foreach chain $chains {
  lappend counts [llength $chain]
}
lset counts $cfg_chain [expr {[lindex $counts $cfg_chain] + [llength $cfg_order]}]
set shortest [tcl::mathfunc::min {*}$counts]
set longest [tcl::mathfunc::max {*}$counts]
puts "SCAN stitched [llength $clk_order] clk and [llength $cfg_order] cfg_clk flops into $scan_chains chains of $shortest to $longest flops, one lockup latch in chain $cfg_chain"
if {$longest > 1.1 * $shortest} {
  error "scan chains differ by more than 10%: $shortest to $longest"
}

save_stage 6_scan_stitch
write_verilog $pnr_dir/6_scan_stitch.v
