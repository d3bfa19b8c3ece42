source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] spares.tcl]

load_stage $::env(CHECK_DB) 0
set failures {}
set tech [ord::get_db_tech]

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    lappend ::failures $message
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# OUTLINE AND UTILISATION
set ratio [expr {$die_width / $die_height}]
check {abs($ratio - $outline_ratio) < 0.001} "outline [format {%.3f x %.3f} $die_width $die_height] um, ratio [format %.4f $ratio]"
if {[info exists frozen_die_width]} {
  check {abs($die_width - $frozen_die_width) < 0.001} [format "die width %.3f um, the frozen %.3f um" $die_width $frozen_die_width]
}
# The compact's die is held to its limit, so that a larger outline fails here, long before sign-off's goal.
if {[info exists die_area_limit]} {
  check {$die_width * $die_height <= $die_area_limit} [format "die area %.1f um2, at most %.1f um2" \
    [expr {$die_width * $die_height}] $die_area_limit]
}

# Fillers and decaps of a routed database only take up the space that is left, so they stay out.
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set fill_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    incr fill_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set netlist_area [odb::dbDoubleProperty_find $block "netlist cell area"]
if {$netlist_area eq "NULL"} {
  check 0 "starting utilisation: the database lacks the netlist's cell area"
} else {
  set start [expr {([$netlist_area getValue] + $macro_area + $tap_area) / $core_area}]
  # The outline was sized for the freeze netlist at core_utilisation and is now frozen. A later netlist,
  # such as either speed grade's, only has to leave the later stages their room on it.
  if {[info exists frozen_die_width]} {
    check {$start < $placed_utilisation_limit} [format "starting utilisation %.2f %% on the frozen outline, below %.0f %%" \
      [expr {100 * $start}] [expr {100 * $placed_utilisation_limit}]]
  } else {
    check {abs($start - $core_utilisation) < 0.005} [format "starting utilisation %.2f %% (%.0f %% wanted)" \
      [expr {100 * $start}] [expr {100 * $core_utilisation}]]
  }
}
set now [expr {($cell_area + $macro_area + $tap_area) / $core_area}]
check {$now < $placed_utilisation_limit} "utilisation now [format %.2f [expr {100 * $now}]] % ($fill_cells fillers and decaps left out)"

# MACRO ROW
# History macros west of the state macros, each in name order, all flipped so that clock, control and
# address pins face the logic. Their tops lie on the core edge and their M4 pins on M4 tracks.
set macros [concat [macros_of $history_macro] [macros_of $state_macro]]
check {[llength $macros] == 9} "[llength $macros] SRAM macros"
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_tracks [$m4_grid getGridY]
set previous_right -1
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check {[$inst getOrient] in {MX R180}} "$name orientation [$inst getOrient]"
  check {[$box yMax] == [$core yMax]} "$name top at the core's north edge"
  check {[$box xMin] > $previous_right} "$name east of the macro before it"
  set previous_right [$box xMax]

  set far_control 0.0
  set far_address 0.0
  set off_track 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[lsearch -sorted -integer $m4_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] < 0} {
      incr off_track
    }
    set height [microns [expr {[$pin_box yMax] - [$box yMin]}]]
    if {$pin in {clk ce_in we_in}} {
      set far_control [expr {max($far_control, $height)}]
    } elseif {[string match addr_in* $pin]} {
      set far_address [expr {max($far_address, $height)}]
    }
  }
  # The 256x32 LEF spreads its eight address pins up to 6.6 um from the edge.
  check {$far_control < 4.0 && $far_address < 7.0} [format "%s clock and control pins within %.2f um, \
    address pins within %.2f um of the row's south edge" $name $far_control $far_address]
  check {$off_track == 0} "$name signal pins on M4 tracks ($off_track off)"
}

# CHANNELS
# Soft blockage beside each macro's pins
set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
set m3_pitch [microns [[$tech findLayer M3] getPitch]]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set pins [llength [[$inst getMaster] getMTerms]]
  set needed [expr {$pins * $m3_pitch / $channel_track_share}]
  set width 0.0
  foreach channel $soft {
    set pin_side [expr {[$inst getOrient] eq "MX" ? [$box xMin] : [$box xMax]}]
    set beside [expr {[$channel xMax] == $pin_side || [$channel xMin] == $pin_side}]
    if {$beside && [$channel yMin] <= [$box yMin] && [$channel yMax] >= [$box yMax]} {
      set width [microns [$channel dx]]
    }
  }
  check {$width >= $needed - 1e-3 && $width < $needed + 2 * $site_width} \
    [format "%s pin channel %.3f um for %d pins (%.3f um needed)" [$inst getName] $width $pins $needed]
}

# M7 BANDS
# Band blockages, with no block metal inside
set m7 [$tech findLayer $band_layer]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
check {[llength $bands] == [llength $band_centres]} "[llength $bands] blockages on $band_layer"
foreach centre $band_centres band $bands {
  if {$band eq ""} {
    continue
  }
  lassign $band left right bottom top
  set expected_left [expr {($centre - $band_width / 2) * $die_width}]
  set expected_right [expr {($centre + $band_width / 2) * $die_width}]
  check {abs($left - $expected_left) < 0.002 && abs($right - $expected_right) < 0.002 && $bottom <= 0 && $top >= $die_height} \
    "$band_layer band [format {%.3f to %.3f} $left $right] um, full height"
}

# Vias count when one of their layers is the band layer. Supply boxes name their block vias by getBlockVia,
# routed shapes by getVia.
proc on_band_layer {shape block_via} {
  if {![$shape isVia]} {
    return [expr {[$shape getTechLayer] eq $::m7}]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  expr {$via ne "NULL" && $::m7 in [list [$via getTopLayer] [$via getBottomLayer]]}
}
set intruders 0
set wire_shapes [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[on_band_layer $box getBlockVia]} {
        lappend shapes [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_shapes begin $wire
    while {[$wire_shapes next $wire_shape]} {
      if {[on_band_layer $wire_shape getVia]} {
        lappend shapes [list [microns [$wire_shape xMin]] [microns [$wire_shape xMax]]]
      }
    }
  }
  foreach shape $shapes {
    foreach band $bands {
      if {[lindex $shape 0] < [lindex $band 1] && [lindex $shape 1] > [lindex $band 0]} {
        incr intruders
      }
    }
  }
}
check {$intruders == 0} "no $band_layer metal of the block inside the bands ($intruders shapes)"

# ROUTING LAYERS
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
check {$top_layer eq "M7" && "$bottom_layer-$top_layer" eq $signal_layers} "signal layers $bottom_layer to $top_layer"

# PIN SIDES
# West and east pins on M4 or M6 below the macro row, south pins on M5, none on the north edge
set row_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pins edge} [list $west_pins west $east_pins east $south_pins south] {
    foreach pattern $pins {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set where [switch $side {
        west { expr {[$box xMin] == [$die xMin] && $layer in $side_layers && [$box yMax] < $row_bottom} }
        east { expr {[$box xMax] == [$die xMax] && $layer in $side_layers && [$box yMax] < $row_bottom} }
        south { expr {[$box yMin] == [$die yMin] && $layer eq $south_layer} }
        default { expr 0 }
      }]
      if {!$where} {
        lappend misplaced $name
      }
    }
  }
}
check {[llength $misplaced] == 0} "pin sides and layers ([llength $misplaced] misplaced) [lrange $misplaced 0 9]"

# TAPS
# Along every row piece no cell stands further than the kit's 30 um from a tap.
set rows_over 0
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [microns [$box xMin]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs [lsort -real [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]]
  set xs [lmap x $xs { expr {$x >= [microns [$box xMin]] - 1e-3 && $x <= [microns [$box xMax]] ? $x : [continue]} }]
  if {![llength $xs]} {
    incr rows_over
    continue
  }
  set edges [concat [microns [$box xMin]] $xs [microns [$box xMax]]]
  set worst [expr {max([lindex $xs 0] - [microns [$box xMin]], [microns [$box xMax]] - [lindex $xs end])}]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set worst [expr {max($worst, ($right - $left) / 2)}]
  }
  if {$worst > 30.0} {
    incr rows_over
  }
}
check {$rows_over == 0} "every row piece within 30 um of a tap ($rows_over over)"

# SCAN
# Placement may buffer scan_en, so each SE pin is traced back through buffers and inverter pairs.
set enable_nets {}
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {[string match *INV $kind]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set plain 0
set scan 0
set off_enable 0
set synchronisers 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_swap [regsub {_.*} $master ""]]} {
    incr plain
  } elseif {[lsearch -exact [dict values $scan_swap] [regsub {_.*} $master ""]] >= 0} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr off_enable
    } else {
      if {![dict exists $enable_nets $enable]} {
        dict set enable_nets $enable [from_scan_enable $enable]
      }
      if {![dict get $enable_nets $enable]} {
        incr off_enable
      }
    }
    if {[is_synchroniser $inst]} {
      incr synchronisers
    }
  }
}
check {$plain == 0 && $scan > 0} "scan flops: $scan swapped, $plain plain flops left"
check {$off_enable == 0} "every scan flop's SE on scan_en ($off_enable not)"
check {$synchronisers == 2 * [llength $synchroniser_instances]} "$synchronisers synchroniser flops recognisable"

# The flow constraints give scan_en the shift mode's 3 ns, so only the slew and capacitance limits make the
# placer buffer it. No net of its tree may load more pins than a repaired net.
set tree_nets [list [$block findNet scan_en]]
set tree_cells 0
set tree_levels 0
set widest_load 0
while {[llength $tree_nets]} {
  set next {}
  foreach net $tree_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest_load [expr {max($widest_load, $loads)}]
  }
  if {[llength $next]} {
    incr tree_levels
  }
  set tree_nets $next
}
check {$widest_load <= $scan_enable_loads} \
  "scan_en tree of $tree_cells buffers and inverters in $tree_levels levels, at most $widest_load pins on a net"

# SPARE CELLS
# Spares come in after stitching, so the placed database has none. Each cluster holds every kind once, on
# its kind's family, with gates and tie cells dont_touch and flops not.
lassign [spare_cells] spare_clusters misnamed
set spare_faults {}
dict for {cluster kinds} $spare_clusters {
  set missing [lmap kind [dict keys $spare_kinds] { expr {[dict exists $kinds $kind] ? [continue] : $kind} }]
  if {[llength $missing]} {
    lappend spare_faults "$cluster lacks [join $missing {, }]"
  }
  dict for {kind inst} $kinds {
    set master [[$inst getMaster] getName]
    if {[spare_family $master] ne [dict get $spare_kinds $kind]} {
      lappend spare_faults "[$inst getName] is $master"
    }
    set flop [expr {[spare_group $kind] eq "dff"}]
    if {[$inst isDoNotTouch] == $flop} {
      lappend spare_faults "[$inst getName] [expr {$flop ? "is" : "is not"}] dont_touch"
    }
    lappend spare_faults {*}[spare_tie_faults $inst $cluster $kind]
  }
}
set shown [lrange [concat $misnamed $spare_faults] 0 4]
check {[llength $misnamed] == 0 && [llength $spare_faults] == 0} \
  "[spare_count_of $spare_clusters] spare cells in [dict size $spare_clusters] clusters\
  ([llength [spare_flops_of $spare_clusters]] flops) named, tied and kept ([llength $misnamed] misnamed,\
  [llength $spare_faults] faults)[expr {[llength $shown] ? ": [join $shown {; }]" : ""}]"

if {[llength $failures]} {
  error "floorplan check: [llength $failures] of the targets missed"
}
puts "FLOORPLAN CHECK PASS"
