source [file join [file dirname [info script]] common.tcl]

load_stage $pnr_dir/6_scan_stitch.odb 0

# MASTERS
# Each kind takes the narrowest cell of its family in the spare flavour that the flow may use. The flops
# take the design's most common scan flop in that flavour, so that a later change can stitch one in.
proc usable {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc narrowest_master {family} {
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![string match $family$::spare_flavour $name] || ![usable $name]} {
        continue
      }
      if {$best eq "" || [$master getWidth] < [$best getWidth]} {
        set best $master
      }
    }
  }
  if {$best eq ""} {
    error "no usable $family cell in the spare flavour"
  }
  return $best
}

set flop_counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict incr flop_counts [regsub {_ASAP7_75t_.*} $name ""]
  }
}
set flop_type [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set flop_master [[ord::get_db] findMaster ${flop_type}$spare_flavour]
if {$flop_master eq "NULL"} {
  error "no ${flop_type}$spare_flavour for the spare flops"
}

set masters [dict create dff $flop_master]
foreach {kind family} $spare_families {
  dict set masters $kind [narrowest_master $family]
}
set buffer [dict get $masters buf]
puts "SPARES masters: [join [lmap {kind master} $masters { list $kind [$master getName] }] {, }]"

# CLUSTER LAYOUT
# Two rows: the flops, ties, buffer and inverters below, the logic gates above. Every cell name is the
# cluster's name and the cell's kind.
set cluster_rows {
  {dff_0 dff_1 tielo tiehi buf inv_0 inv_1}
  {and2_0 and2_1 or2_0 or2_1 nand2_0 nand2_1 nor2_0 nor2_1 ao21 xor2}
}
proc kind_master {cell} {
  dict get $::masters [regsub {_[0-9]+$} $cell ""]
}
set row_widths {}
foreach cells $cluster_rows {
  set width 0
  foreach cell $cells {
    incr width [[kind_master $cell] getWidth]
  }
  lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# ROWS AND FIXED CELLS
# Taps, the slices' fixed columns, port buffers and macros are taken as they stand. Rows stop at the
# macro halos, so a site in a row is clear of them.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [[$row getBBox] xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows]]

set taken {}
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMax]} {
      break
    }
    if {$y + $row_height > [$box yMin]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# STRAP VIA SITES
# The M5 straps drop a via stack onto every rail they cross. A cluster keeps a site clear of each strap
# so that its pins stay open to a later change.
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $spare_strap_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# SITE SEARCH
# Spans are lists of {from to} in database units. A cluster starts where both of its rows fit, on whole
# sites, clear of fixed cells, other clusters and straps, as near to a point as may be.
proc merged {spans} {
  set out {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $out] && $a <= [lindex $out end 1]} {
      lset out end 1 [expr {max([lindex $out end 1], $b)}]
    } else {
      lappend out [list $a $b]
    }
  }
  return $out
}

proc starts_in_row {y width} {
  set taken [merged [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
  set free {}
  foreach segment [dict get $::rows $y] {
    lassign $segment x0 x1
    set at $x0
    foreach span $taken {
      lassign $span a b
      if {$b <= $x0 || $a >= $x1} {
        continue
      }
      if {$a - $at >= $width} {
        lappend free [list $at [expr {$a - $width}]]
      }
      set at [expr {max($at, $b)}]
    }
    if {$x1 - $at >= $width} {
      lappend free [list $at [expr {$x1 - $width}]]
    }
  }
  return $free
}

proc intersected {first second} {
  set out {}
  foreach span $first {
    foreach other $second {
      set a [expr {max([lindex $span 0], [lindex $other 0])}]
      set b [expr {min([lindex $span 1], [lindex $other 1])}]
      if {$a <= $b} {
        lappend out [list $a $b]
      }
    }
  }
  return $out
}

proc strap_free_starts {y0 y1} {
  set blocked {}
  foreach strap $::straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$y0 < $sy1 && $y1 > $sy0} {
      lappend blocked [list [expr {$sx0 - $::site_width - $::cluster_width}] [expr {$sx1 + $::site_width}]]
    }
  }
  set free {}
  set at -1000000000
  foreach span [merged $blocked] {
    lappend free [list $at [lindex $span 0]]
    set at [lindex $span 1]
  }
  lappend free [list $at 1000000000]
  return $free
}

proc cluster_site {px py reach} {
  set best ""
  set best_distance $reach
  set target [expr {$px - $::cluster_width / 2}]
  for {set i 0} {$i < [llength $::row_ys] - 1} {incr i} {
    set y [lindex $::row_ys $i]
    set y_top [lindex $::row_ys [expr {$i + 1}]]
    set dy [expr {abs($y + $::row_height - $py)}]
    if {$y_top != $y + $::row_height || $dy >= $best_distance} {
      continue
    }
    set row_x0 [lindex [dict get $::rows $y] 0 0]
    set starts [intersected [starts_in_row $y [lindex $::row_widths 0]] [starts_in_row $y_top [lindex $::row_widths 1]]]
    set starts [intersected $starts [strap_free_starts $y [expr {$y_top + $::row_height}]]]
    foreach span $starts {
      lassign $span a b
      set a [expr {$row_x0 + $::site_width * int(ceil(($a - $row_x0) / double($::site_width)))}]
      set b [expr {$row_x0 + $::site_width * int(floor(($b - $row_x0) / double($::site_width)))}]
      if {$a > $b} {
        continue
      }
      set x [expr {$row_x0 + $::site_width * round(($target - $row_x0) / double($::site_width))}]
      set x [expr {min(max($x, $a), $b)}]
      set distance [expr {hypot($x - $target, $dy)}]
      if {$distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# CLUSTERS
set clusters {}
proc add_cluster {x y} {
  set index [dict size $::clusters]
  set cluster [format c%03d $index]
  set low [odb::dbNet_create $::block spare_${cluster}_lo]
  set high [odb::dbNet_create $::block spare_${cluster}_hi]
  set cells {}
  foreach cells_of_row $::cluster_rows row_y [list $y [expr {$y + $::row_height}]] {
    set orient [lindex [dict get $::rows $row_y] 0 2]
    set cell_x $x
    foreach cell $cells_of_row {
      set master [kind_master $cell]
      set inst [odb::dbInst_create $::block $master spare_${cluster}_$cell]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set kind [regsub {_[0-9]+$} $cell ""]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin [$mterm getName]
        if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm $pin] connect $low
        } elseif {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm $pin] connect $high
        } elseif {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm $pin] connect [expr {$cell in $::spare_high_inputs ? $high : $low}]
        }
      }
      if {$kind ne "dff"} {
        $inst setDoNotTouch 1
      }
      take $row_y $cell_x [expr {$cell_x + [$master getWidth]}]
      incr cell_x [$master getWidth]
      set centre [list [expr {$cell_x - [$master getWidth] / 2.0}] [expr {$row_y + $::row_height / 2.0}]]
      dict set cells $cell $centre
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  dict set ::clusters $cluster $cells
  return $cluster
}

# Core grid
set core [$block getCoreArea]
set pitch [dbu $spare_grid]
set reach [expr {$pitch / 2}]
set coarse 0
for {set px [expr {[$core xMin] + $pitch / 2}]} {$px < [$core xMax]} {incr px $pitch} {
  for {set py [expr {[$core yMin] + $pitch / 2}]} {$py < [$core yMax]} {incr py $pitch} {
    set site [cluster_site $px $py $reach]
    if {$site ne ""} {
      add_cluster {*}$site
      incr coarse
    }
  }
}
puts "SPARES core grid of $spare_grid um: $coarse clusters"

# CONTROL UNITS
# Clusters go onto a finer grid around the control registers until every register has the rule and the
# reserve of each kind within the planning radius, which stays inside the rule's radius by the drift that
# later legalisation gives a register.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [string match spare_* $name]} {
    continue
  }
  foreach unit $spare_control_units {
    if {[string match $unit.* $name]} {
      set box [$inst getBBox]
      lappend registers [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      break
    }
  }
}
if {[llength $registers] == 0} {
  error "no register of the control units $spare_control_units"
}

set radius [dbu [expr {$spare_radius - $spare_plan_margin}]]
set kinds {two_input {and2 or2 nand2 nor2} inverter {inv} buffer {buf}}
proc shortfall {register} {
  lassign $register name rx ry
  set counts {}
  dict for {cluster cells} $::clusters {
    dict for {cell centre} $cells {
      lassign $centre cx cy
      if {hypot($cx - $rx, $cy - $ry) > $::radius} {
        continue
      }
      set family [regsub {_[0-9]+$} $cell ""]
      dict for {kind families} $::kinds {
        if {$family in $families} {
          dict incr counts $kind
        }
      }
    }
  }
  set missing 0
  dict for {kind need} $::spare_rule {
    set need [expr {$need + [dict get $::spare_reserve $kind]}]
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set missing [expr {max($missing, double($need - $have) / $need)}]
  }
  return $missing
}

set fine_pitch [dbu $spare_control_grid]
set candidates {}
for {set px [expr {[$core xMin] + $fine_pitch / 2}]} {$px < [$core xMax]} {incr px $fine_pitch} {
  for {set py [expr {[$core yMin] + $fine_pitch / 2}]} {$py < [$core yMax]} {incr py $fine_pitch} {
    set near {}
    foreach register $registers {
      if {hypot([lindex $register 1] - $px, [lindex $register 2] - $py) <= $radius} {
        lappend near $register
      }
    }
    if {[llength $near]} {
      lappend candidates [list $px $py $near]
    }
  }
}

set short {}
foreach register $registers {
  set missing [shortfall $register]
  if {$missing > 0} {
    dict set short [lindex $register 0] [list $register $missing]
  }
}
set fine 0
while {[dict size $short]} {
  set best ""
  set best_gain 0
  foreach candidate $candidates {
    set gain 0
    foreach register [lindex $candidate 2] {
      if {[dict exists $short [lindex $register 0]]} {
        set gain [expr {$gain + [lindex [dict get $short [lindex $register 0]] 1]}]
      }
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    dict for {name entry} $short {
      lassign [lindex $entry 0] - rx ry
      puts "SPARES short: $name at [format {%.1f %.1f} [microns $rx] [microns $ry]] ([format %.2f [lindex $entry 1]] of the rule missing)"
    }
    error "[dict size $short] control registers still lack spares and no grid point reaches them"
  }

  # A grid point may take further clusters while they still help its registers.
  set site [cluster_site [lindex $best 0] [lindex $best 1] $fine_pitch]
  if {$site eq ""} {
    set candidates [lsearch -all -inline -not -exact $candidates $best]
    continue
  }
  add_cluster {*}$site
  incr fine
  set helped 0
  foreach register [lindex $best 2] {
    set name [lindex $register 0]
    if {[dict exists $short $name]} {
      set before [lindex [dict get $short $name] 1]
      set missing [shortfall $register]
      if {$missing < $before} {
        set helped 1
      }
      if {$missing > 0} {
        dict set short $name [list $register $missing]
      } else {
        dict unset short $name
      }
    }
  }
  if {!$helped} {
    set candidates [lsearch -all -inline -not -exact $candidates $best]
  }
}
puts "SPARES control grid of $spare_control_grid um: $fine clusters for [llength $registers] registers of $spare_control_units"

# REDUNDANT CLUSTERS
# The greedy cover above leaves clusters that later ones made redundant. Each control-grid cluster, the
# last placed first, is taken out again when every control register still has the rule and the reserve
# of each kind within the planning radius without it. The core grid's clusters stay.
proc kind_of_cell {cell} {
  set family [regsub {_[0-9]+$} $cell ""]
  dict for {kind families} $::kinds {
    if {$family in $families} {
      return $kind
    }
  }
  return ""
}
proc reached_by {register cells} {
  lassign $register name rx ry
  set counts {}
  dict for {cell centre} $cells {
    lassign $centre cx cy
    set kind [kind_of_cell $cell]
    if {$kind ne "" && hypot($cx - $rx, $cy - $ry) <= $::radius} {
      dict incr counts $kind
    }
  }
  return $counts
}
set have {}
foreach register $registers {
  set counts {}
  dict for {cluster cells} $clusters {
    dict for {kind count} [reached_by $register $cells] {
      dict incr counts $kind $count
    }
  }
  dict set have [lindex $register 0] $counts
}
set need {}
dict for {kind rule} $spare_rule {
  dict set need $kind [expr {$rule + [dict get $spare_reserve $kind]}]
}
set removed 0
foreach cluster [lreverse [lrange [dict keys $clusters] $coarse end]] {
  set cells [dict get $clusters $cluster]
  set loss {}
  set keep 0
  foreach register $registers {
    set counts [reached_by $register $cells]
    if {![dict size $counts]} {
      continue
    }
    set name [lindex $register 0]
    dict for {kind count} $counts {
      set left [expr {[dict get $have $name $kind] - $count}]
      if {[dict exists $need $kind] && $left < [dict get $need $kind]} {
        set keep 1
        break
      }
    }
    if {$keep} {
      break
    }
    dict set loss $name $counts
  }
  if {$keep} {
    continue
  }
  dict for {name counts} $loss {
    dict for {kind count} $counts {
      dict set have $name $kind [expr {[dict get $have $name $kind] - $count}]
    }
  }
  set ties [lmap tie {lo hi} { $block findNet spare_${cluster}_$tie }]
  foreach net $ties {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  foreach net $ties {
    odb::dbNet_destroy $net
  }
  dict unset clusters $cluster
  incr removed
}
puts "SPARES $removed control-grid clusters taken out again, each redundant to every control register"

# LEGALISE
# The spares stand fixed, and the design's cells make room around them.
global_connect
detailed_placement
check_placement -verbose

set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
set placed [llength [$block getInsts]]
puts "SPARES [dict size $clusters] clusters, $spare_cells cells ([format %.2f [expr {100.0 * $spare_cells / $placed}]]% of $placed placed cells)"

save_stage 6_1_spares
