# SPARE KINDS
# Every spare is named spare_<cluster>_<kind>, the clusters c000, c001 and on. The table gives the master
# family of each kind, and the flops take the design's scan flop.
set spare_flop_family [lindex [lsort -unique [lmap master [dict values $scan_swap] { regsub {x[0-9p]+$} $master "" }]] 0]
set spare_kinds [dict create \
  and2_0 AND2 and2_1 AND2 or2_0 OR2 or2_1 OR2 nand2_0 NAND2 nand2_1 NAND2 nor2_0 NOR2 nor2_1 NOR2 \
  ao21 AO21 xor2 XOR2 inv_0 INV inv_1 INV buf BUF \
  dff_0 $spare_flop_family dff_1 $spare_flop_family tiehi TIEHI tielo TIELO]

# The kinds that each class of the spare rule counts
set spare_rule_kinds {two_input {and2 or2 nand2 nor2} inverter {inv} buffer {buf}}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# and2_1 is of group and2, tiehi of group tiehi
proc spare_group {kind} {
  regsub {_[0-9]+$} $kind ""
}

proc spare_family {master} {
  if {[regexp {^([A-Z0-9]+?)x[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> family]} {
    return $family
  }
  return ""
}

# The block's spares as a dict of cluster, kind and instance, and the spare_* names that fit no kind
proc spare_cells {} {
  set clusters {}
  set misnamed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {[regexp {^spare_(c[0-9]{3,})_(\w+)$} $name -> cluster kind] && [dict exists $::spare_kinds $kind]} {
      dict set clusters $cluster $kind $inst
    } else {
      lappend misnamed $name
    }
  }
  return [list $clusters $misnamed]
}

proc spare_count_of {clusters} {
  set count 0
  dict for {cluster kinds} $clusters {
    incr count [dict size $kinds]
  }
  return $count
}

proc spare_flops_of {clusters} {
  set flops {}
  dict for {cluster kinds} $clusters {
    dict for {kind inst} $kinds {
      if {[spare_group $kind] eq "dff"} {
        lappend flops [list $cluster $kind $inst]
      }
    }
  }
  return $flops
}

# SPARES IN USE
# A gate that a metal change has taken has every input off its cluster's tie nets and drives a net.
proc spare_in_use {inst cluster} {
  set ties [list spare_${cluster}_hi spare_${cluster}_lo]
  set inputs 0
  set driven 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set driven 1
      }
    } elseif {$net eq "NULL" || [$net getName] in $ties} {
      return 0
    } else {
      incr inputs
    }
  }
  expr {$inputs > 0 && $driven}
}

# SPARE TIES
# A tie cell drives its cluster's hi or lo net, which loads nothing outside the cluster. A gate input sits
# on either of its cluster's nets, a flop input on the lo net, and an output drives nothing.
proc spare_tie_faults {inst cluster kind} {
  set faults {}
  set name [$inst getName]
  set group [spare_group $kind]
  if {$group ni {tiehi tielo dff} && [spare_in_use $inst $cluster]} {
    return {}
  }
  set hi spare_${cluster}_hi
  set lo spare_${cluster}_lo
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$group in {tiehi tielo}} {
      set wanted [expr {$group eq "tiehi" ? $hi : $lo}]
      if {$net_name ne $wanted} {
        lappend faults "$name/$pin on $net_name instead of $wanted"
        continue
      }
      foreach load [$net getITerms] {
        if {![string match spare_${cluster}_* [[$load getInst] getName]]} {
          lappend faults "$wanted loads [[$load getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend faults "$wanted reaches a port"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$name/$pin drives $net_name"
      }
    } else {
      set allowed [expr {$group eq "dff" ? [list $lo] : [list $hi $lo]}]
      if {$net_name ni $allowed} {
        lappend faults "$name/$pin on $net_name instead of [join $allowed { or }]"
      }
    }
  }
  return $faults
}

# PLACES
proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Registers of each control unit, found by instance name prefix, as lists of x, y and name
proc control_registers {units} {
  set found [dict create]
  foreach unit $units {
    dict set found $unit {}
  }
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    foreach unit $units {
      if {[string match "${unit}\[./\]*" $name]} {
        dict lappend found $unit [concat [centre $inst] [list $name]]
        break
      }
    }
  }
  return $found
}

# Items that start with x and y, binned on a square grid
proc grid_of {items size} {
  set grid [dict create]
  foreach item $items {
    lassign $item x y
    dict lappend grid [expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}] $item
  }
  return $grid
}

proc near {grid size x y radius} {
  set found {}
  set reach [expr {int(ceil($radius / double($size)))}]
  set column [expr {int(floor($x / $size))}]
  set row [expr {int(floor($y / $size))}]
  for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
    for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
      if {![dict exists $grid $i,$j]} {
        continue
      }
      foreach item [dict get $grid $i,$j] {
        if {hypot([lindex $item 0] - $x, [lindex $item 1] - $y) <= $radius + 1e-6} {
          lappend found $item
        }
      }
    }
  }
  return $found
}
