source [file join [file dirname [info script]] .. flow common.tcl]

load_stage $::env(ECO_START_DB) 0
set patch_file $::env(ECO_PATCH)
set start_chains $::env(ECO_START_CHAINS)

# START
proc instance_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_cells [instance_snapshot]
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

global_route -start_incremental

# PATCH
# Names from the netlist keep their brackets escaped in the database, as the flow's own cells do, so that
# the DEF writes them as one name.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}
proc plain_name {name} {
  string map {\\ ""} $name
}
proc find_inst {name} {
  $::block findInst [db_name $name]
}

set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] $master
  }
}
proc master_of {name} {
  if {![dict exists $::masters $name]} {
    error "no master $name"
  }
  return [dict get $::masters $name]
}

proc net_named {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}

# An input port is read behind its port buffer, so that the port keeps one load.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

proc pin_net {inst_name pin} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name "${inst_name}_$pin"]]
    $iterm connect $net
  }
  return $net
}

proc resolve {kind args} {
  switch $kind {
    net { net_named [lindex $args 0] }
    pin { pin_net {*}$args }
    port { port_net [lindex $args 0] }
    default { error "unknown reference $kind" }
  }
}

set new_flops {}
set new_cells {}
set changed_inputs {}
set lines [split [string trim [read [open $patch_file]]] \n]

# New registers are scan flops from the start, of the drive that synthesis chose.
foreach line $lines {
  set words [split $line " "]
  if {[lindex $words 0] ne "register"} {
    continue
  }
  lassign $words - name master clock
  if {[find_inst $name] ne "NULL"} {
    continue
  }
  set family [regsub {_.*} $master ""]
  set scan_master [master_of [regsub $family $master [dict get $scan_swap $family]]]
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  [$inst findITerm QN] connect [odb::dbNet_create $block [db_name "${name}_qn"]]
  lappend new_flops [list $inst $clock]
}

foreach line $lines {
  set words [split $line " "]
  if {[lindex $words 0] eq "cell"} {
    lassign $words - name master
    lappend new_cells [odb::dbInst_create $block [master_of $master] [db_name $name]]
  }
}

foreach line $lines {
  set words [split $line " "]
  if {[lindex $words 0] ne "connect"} {
    continue
  }
  set net [resolve {*}[lrange $words 3 end]]
  set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      continue
    }
    lappend changed_inputs $old
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# DEAD GATES
# A gate whose output drives nothing goes, and so on up its inputs. Registers, macros and ports stay.
set removed {}
proc sweep {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DLL* [$master getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other [$iterm getNet]
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
          return
        }
      }
    }
    lappend ::removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach input [lsort -unique $inputs] {
      touch $input
      sweep $input
    }
  }
  dict unset ::touched_nets [$net getName]
  odb::dbNet_destroy $net
}
foreach net [lsort -unique $changed_inputs] {
  sweep $net
}

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that it shares nets with, repeated so that
# cells deep in a cone follow their neighbours. Legalisation then moves only the new cells.
set placed {}
proc neighbours_mean {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $::placed [$neighbour getName]] || [dict exists $::start_cells [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
set new_insts [concat [lmap flop $new_flops { lindex $flop 0 }] $new_cells]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set mean [neighbours_mean $inst]
    if {$mean ne ""} {
      $inst setLocation {*}$mean
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# A new flop takes the clock leaf and the scan enable of the nearest flop of its own clock.
set chains {}
set chain_file [open $start_chains]
foreach line [split [read $chain_file] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    lappend chains [list [lindex $words 2] [lindex $words 3] {}]
  } elseif {[llength $words] == 2} {
    set chain [lindex $chains end]
    lset chain 2 [concat [lindex $chain 2] [list [list [plain_name [lindex $words 0]] [lindex $words 1]]]]
    lset chains end $chain
  }
}
close $chain_file

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc nearest_flop {inst clock {needs_clk_successor 0}} {
  set best ""
  set best_distance inf
  for {set chain 0} {$chain < [llength $::chains]} {incr chain} {
    set entries [lindex $::chains $chain 2]
    for {set index 0} {$index < [llength $entries]} {incr index} {
      lassign [lindex $entries $index] name kind
      if {$kind ne $clock} {
        continue
      }
      if {$needs_clk_successor && [lindex $entries [expr {$index + 1}] 1] ne "clk"} {
        continue
      }
      set other [find_inst $name]
      if {$other eq "NULL"} {
        continue
      }
      set d [distance $inst $other]
      if {$d < $best_distance} {
        set best [list $chain $index $other]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no $clock flop for [$inst getName]"
  }
  return $best
}

# The scan enable comes from the nearest flop whose net of the scan_en tree has room for one more pin,
# since the tree is built to scan_enable_loads pins a net.
proc loads {net} {
  llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}
proc nearest_enable {inst clock} {
  set best ""
  set best_distance inf
  foreach chain $::chains {
    foreach entry [lindex $chain 2] {
      lassign $entry name kind
      set other [find_inst $name]
      if {$kind ne $clock || $other eq "NULL"} {
        continue
      }
      set net [[$other findITerm SE] getNet]
      set d [distance $inst $other]
      if {$d < $best_distance && [loads $net] < $::scan_enable_loads} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no scan_en net with room for [$inst getName]"
  }
  return $best
}

foreach flop $new_flops {
  lassign $flop inst clock
  lassign [nearest_flop $inst $clock] - - reference
  set clock_net [[$reference findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  set enable_net [nearest_enable $inst $clock]
  [$inst findITerm SE] connect $enable_net
  touch $enable_net
}

# SCAN CHAINS
# New cfg_clk flops join the tail of the chain that carries the lockup latch, so no chain gains a clock
# change. A new clk flop joins the chain at its nearest clk flop that a clk flop follows.
proc link {from_inst to_inst} {
  set net [pin_net [$from_inst getName] QN]
  set si [$to_inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    touch [$si getNet]
    $si disconnect
  }
  $si connect $net
  touch $net
}
foreach flop $new_flops {
  lassign $flop inst clock
  if {$clock eq "cfg_clk"} {
    set cfg_chain -1
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      if {[lindex $chains $chain 2 end 1] eq "cfg_clk"} {
        set cfg_chain $chain
      }
    }
    if {$cfg_chain < 0} {
      error "no chain ends on cfg_clk flops"
    }
    set last [find_inst [lindex $chains $cfg_chain 2 end 0]]
    set buffer [$block findInst "scan_out_buffer_$cfg_chain"]
    link $last $inst
    set tail_net [pin_net [$inst getName] QN]
    set buffer_input [$buffer findITerm A]
    touch [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $tail_net
    touch $tail_net
    set entries [lindex $chains $cfg_chain 2]
    lappend entries [list [plain_name [$inst getName]] cfg_clk]
    lset chains $cfg_chain 2 $entries
  } else {
    lassign [nearest_flop $inst clk 1] chain index previous
    set entries [lindex $chains $chain 2]
    set next [find_inst [lindex $entries [expr {$index + 1}] 0]]
    link $previous $inst
    link $inst $next
    lset chains $chain 2 [linsert $entries [expr {$index + 1}] [list [plain_name [$inst getName]] clk]]
  }
}

set chain_out [open $pnr_dir/6_scan_stitch.chains w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] scan_in scan_out entries
  set flops [llength [lsearch -all -inline -not -index 1 $entries lockup]]
  puts $chain_out "chain $chain $scan_in $scan_out $flops"
  foreach entry $entries {
    lassign $entry name kind
    puts $chain_out "  [db_name $name] $kind"
  }
}
close $chain_out
global_connect

# ROUTING
# Every net whose pins changed loses its wires and is routed again, incrementally.
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $pnr_dir/10_eco_patch.drc -droute_end_iter 64 -verbose 1 {*}[hook_args detail_route]

# REPORT
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO patch: [llength $new_flops] new flops, [llength $new_cells] new gates, [llength $removed] gates removed, $moved start cells moved, $resized resized, $rerouted nets routed again"
foreach name [lsort $removed] {
  puts "ECO removed $name"
}

# The ECO stage reads its input under the detailed route's name.
save_stage 10_detail_route
