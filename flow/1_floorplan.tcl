source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design -hier $top_module
set block [ord::get_db_block]
with_output_to_variable sdc_messages { read_sdc $flow_sdc }
puts -nonewline $sdc_messages
set_dont_use $dont_use_cells

# AREA TO PLACE
# Flops are counted at the size of their scan twin, because the swap follows right after the floorplan.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_area [expr {[microns [[[ord::get_db] findMaster $tap_master] getWidth]] * $row_height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set family [regsub {_.*} [$master getName] ""]
  if {[dict exists $scan_swap $family]} {
    set master [[ord::get_db] findMaster [regsub $family [$master getName] [dict get $scan_swap $family]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE
# The tap count depends on the core that the taps fill. Every row piece takes two endcaps (each macro cuts
# the rows it spans once more), and every two tap distances of row take one tap. Two rounds settle it.
set macros [concat [macros_of $history_macro] [macros_of $state_macro]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set core_area [expr {($cell_area + $macro_area) / $core_utilisation}]
foreach round {1 2} {
  set core_width [expr {sqrt($core_area * $outline_ratio)}]
  set core_height [expr {$core_width / $outline_ratio}]
  set rows [expr {$core_height / $row_height}]
  set pieces [expr {$rows + $macro_height / $row_height * [llength $macros]}]
  set taps [expr {2 * $pieces + $rows * $core_width / (2 * $tap_distance)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilisation}]
}

# The die is 1.5:1 and the core keeps the margin on each side. Solve (w - 2m)(w / r - 2m) = core area for w.
set a [expr {1.0 / $outline_ratio}]
set b [expr {-2 * $core_margin * (1 + $a)}]
set c [expr {4 * $core_margin * $core_margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# The outline was fixed at RTL freeze, so the area above now only shows the utilisation it starts at.
puts [format "FLOORPLAN the cell area asks for a die %.3f um wide (%.1f um2 at %.1f:1), the outline is fixed at %.3f um" \
  $die_width [expr {$die_width * $die_width / $outline_ratio}] $outline_ratio $frozen_die_width]
set sites [expr {round(($frozen_die_width - 2 * $core_margin) / $site_width)}]
set die_width [expr {$sites * $site_width + 2 * $core_margin}]
set die_height [expr {round($die_width / $outline_ratio * 1000) / 1000.0}]
set rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# The macro row hangs from the core's top edge in MX, so a pin that the LEF puts at height y lies y below
# that edge. The bottom margin grows by whole rows until the pins fall on the M4 tracks.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_step [expr {[lindex $m4_tracks 1] - $m4_offset}]
set pin_heights {}
foreach inst $macros {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [$mterm getBBox]
      lappend pin_heights [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
  }
}
set margin_rows [expr {round($core_margin / $row_height)}]
set row_dbu [dbu $row_height]
while {1} {
  for {set bottom_rows $margin_rows} {$bottom_rows < $margin_rows + 16} {incr bottom_rows} {
    set top_dbu [expr {($bottom_rows + $rows) * $row_dbu}]
    set off_track 0
    foreach height $pin_heights {
      if {($top_dbu - $height - $m4_offset) % $m4_step} {
        incr off_track
      }
    }
    if {!$off_track} {
      break
    }
  }
  if {$off_track} {
    error "no bottom margin puts the macro pins on the M4 tracks"
  }
  set core_bottom [expr {$bottom_rows * $row_height}]
  set core_top [expr {$core_bottom + $rows * $row_height}]
  if {$die_height - $core_top >= $core_margin / 2} {
    break
  }
  incr rows -1
}
set core_left $core_margin
set core_right [expr {$core_left + $sites * $site_width}]

# Rows on the final core
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts [format "FLOORPLAN cells %.1f um2 with scan flops, macros %.1f um2, about %.0f taps" $cell_area $macro_area $taps]

# MACRO ROW
# West to east: history bank 0 occasions 0 to 2, bank 1 occasions 0 to 2, then the three state macros.
# Every signal pin sits on the macro's west edge. Each macro gets a channel on that side, as wide as its
# pin count needs on M3 tracks at channel_track_share.
set m3_pitch [microns [[[ord::get_db_tech] findLayer M3] getPitch]]
set macro_bottom [expr {$core_top - $macro_height}]
set x $core_left
foreach inst $macros {
  set master [$inst getMaster]
  set pins [llength [$master getMTerms]]
  set channel [expr {ceil($pins * $m3_pitch / $channel_track_share / $site_width) * $site_width}]
  set channel_left $x
  set x [expr {$core_left + ceil(($x + $channel - $core_left) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_bottom] -orientation MX -exact
  $inst setPlacementStatus FIRM

  # The channel stays free of logic but takes clock and hold buffers at its mouth.
  set blockage [odb::dbBlockage_create $block [dbu $channel_left] [dbu $macro_bottom] [dbu $x] [dbu $core_top]]
  $blockage setSoft
  puts [format "MACRO %s %s at %.3f %.3f MX, channel %.3f um for %d pins" [$inst getName] [$master getName] \
    $x $macro_bottom [expr {$x - $channel_left}] $pins]
  set x [expr {$x + [microns [$master getWidth]]}]
}
if {$x > $core_right} {
  error [format "the macro row needs %.1f um of a %.1f um core" [expr {$x - $core_left}] [expr {$core_right - $core_left}]]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# M7 BANDS
# The top runs its vertical buses here. The blockage spans the die, so neither the router nor the grid
# puts M7 metal inside.
set band_layer_object [[ord::get_db_tech] findLayer $band_layer]
foreach centre $band_centres {
  set left [expr {($centre - $band_width / 2) * $die_width}]
  set right [expr {($centre + $band_width / 2) * $die_width}]
  odb::dbObstruction_create $block $band_layer_object [dbu $left] 0 [dbu $right] [dbu $die_height]
}

# PINS
# The pins were fixed at RTL freeze. Each signal pin takes its layer and box from the fixed list, which is
# written from release 1.0's final DEF, so a new netlist keeps the parent's pin map.
set pin_file [open $frozen_pin_file]
set pin_lines {}
foreach line [split [read $pin_file] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend pin_lines $line
  }
}
close $pin_file

# The compact keeps each pin's edge, layer, order and spacing. West and east pins move down with the macro
# row, so that they keep their distance below it; south pins move with the die's width, so that their span
# keeps its share of the edge. Each layer's shift is a whole number of its tracks, so every pin stays on a
# track, and the east edge's pins keep their distance from the full-size east edge.
if {[info exists pin_shift] && $pin_shift} {
  set tech [ord::get_db_tech]
  set south_min ""
  set south_max ""
  foreach line $pin_lines {
    lassign $line name layer_name x1 y1 x2 y2
    if {$y1 == 0} {
      set south_min [expr {$south_min eq "" ? $x1 : min($south_min, $x1)}]
      set south_max [expr {$south_max eq "" ? $x2 : max($south_max, $x2)}]
    }
  }
  set full_width_dbu [dbu $full_die_width]
  set full_height_dbu [dbu [expr {round($full_die_width / $outline_ratio * 1000) / 1000.0}]]
  set die_width_dbu [dbu $die_width]
  set south_mid [expr {($south_min + $south_max) / 2.0}]
  set row_shift [expr {[dbu $macro_bottom] - [dbu $full_macro_bottom]}]
  set shifted {}
  foreach line $pin_lines {
    lassign $line name layer_name x1 y1 x2 y2
    set pitch [[$tech findLayer $layer_name] getPitch]
    if {$y1 == 0} {
      set dx [expr {round($south_mid * ($die_width_dbu - $full_width_dbu) / double($full_width_dbu) / $pitch) * $pitch}]
      lappend shifted [list $name $layer_name [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2]
    } else {
      set dy [expr {round($row_shift / double($pitch)) * $pitch}]
      if {$x2 == $full_width_dbu} {
        set dx [expr {$die_width_dbu - $full_width_dbu}]
      } elseif {$x1 == 0} {
        set dx 0
      } else {
        error "pin $name of the fixed list is on no west, east or south edge"
      }
      lappend shifted [list $name $layer_name [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
    }
  }
  set pin_lines $shifted
  puts [format "FLOORPLAN pins shifted: west and east by the macro row's %.3f um, south by %.3f um" \
    [microns $row_shift] [microns [expr {$south_mid * ($die_width_dbu - $full_width_dbu) / double($full_width_dbu)}]]]
}

set pins_placed 0
foreach line $pin_lines {
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of the fixed list is no port of the netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr pins_placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] is not on the fixed pin list"
  }
}
puts "FLOORPLAN $pins_placed pins placed from the fixed list"

# REPORT
set placed_area [expr {$cell_area + $macro_area}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set placed_area [expr {$placed_area + [microns [[$inst getMaster] getWidth]] * $row_height}]
  }
}
set core_box [$block getCoreArea]
set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set utilisation [expr {$placed_area / $core_area}]
puts "UTILISATION [format %.2f [expr {100 * $utilisation}]] % of [format %.1f $core_area] um2"

# The netlist's own area stays with the database, since later stages add buffers and the clock tree.
odb::dbDoubleProperty_create $block "netlist cell area" $cell_area

save_stage 1_floorplan
