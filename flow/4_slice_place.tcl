source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] slices.tcl]
# A file named by SLICE_TABLES edits the slice tables after they are read; the slice self-test gives one
# whose table overflows its strip.
if {[info exists ::env(SLICE_TABLES)] && $::env(SLICE_TABLES) ne ""} {
  source $::env(SLICE_TABLES)
}

load_stage $pnr_dir/3_scan_swap.odb 0

# UNIT REGIONS
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set macro_bottom [microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [microns [[$inst getBBox] yMin]])}]
  }
}
set region_top [expr {$macro_bottom - $slice_top_gap}]

# A cell counts for the unit whose path starts its name. Cells without one join the unit that most of
# their neighbours on small nets belong to, round by round.
set unit_of {}
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [string map {. /} [$inst getName]]
  set unit ""
  dict for {candidate instances} $slice_units {
    foreach instance $instances {
      if {[string match $instance* $name]} {
        set unit $candidate
      }
    }
  }
  if {$unit eq ""} {
    lappend open $inst
  } else {
    dict set unit_of $inst $unit
  }
}
for {set round 0} {$round < 30 && [llength $open]} {incr round} {
  set still_open {}
  set joined {}
  foreach inst $open {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      lappend joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend still_open $inst
    }
  }
  if {![llength $joined]} {
    break
  }
  dict for {inst unit} $joined {
    dict set unit_of $inst $unit
  }
  set open $still_open
}

set unit_area {}
dict for {unit instances} $slice_units {
  dict set unit_area $unit 0.0
}
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts "REGION [llength $open] cells belong to no unit"

# The east strip spans the height below the macro row. The rest is cut into bands, south to north, each
# as tall as its units' share of the area, and each band into its units, west to east, alike.
proc area_of {units} {
  tcl::mathop::+ 0.0 {*}[lmap unit $units { dict get $::unit_area $unit }]
}
set total_area [area_of [dict keys $unit_area]]
set height [expr {$region_top - $core_bottom}]
set band_right [expr {$core_right - ($core_right - $core_left) * [area_of $slice_east] / $total_area}]
set regions {}
dict set regions $slice_east [list $band_right $core_bottom $core_right $region_top]

# A band named in slice_table_bands is as tall as its tables' strips need: for each instance, a column of
# its table's bits at its rows a bit and the strip's margins, in whole rows, and one row more because a
# strip's foot is raised onto the row grid. The other bands share the rest by area.
set table_height {}
set band_row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
dict for {band tables} $slice_table_bands {
  set sized 0.0
  foreach table $tables {
    set spec [dict get $slice_tables $table]
    set strips [dict size [lindex [slice_registers $block $spec] 0]]
    set strip_height [expr {[dict get $spec column_bits] * [dict get $spec rows] * $band_row_height + 2 * $slice_margin}]
    set strip_height [expr {(ceil($strip_height / $band_row_height - 1e-6) + 1) * $band_row_height}]
    set sized [expr {$sized + $strips * $strip_height}]
    puts [format "REGION band %s sized from table %s: %d strips of %.2f um, %.2f um" $band $table $strips \
      $strip_height [expr {$strips * $strip_height}]]
  }
  dict set table_height $band $sized
}
set shared_height [expr {$height - [tcl::mathop::+ 0.0 {*}[dict values $table_height]]}]
set shared_area [expr {$total_area - [area_of $slice_east]}]
dict for {band units} $slice_bands {
  if {[dict exists $table_height $band]} {
    set shared_area [expr {$shared_area - [area_of $units]}]
  }
}
set y $core_bottom
foreach {band units} $slice_bands {
  if {[dict exists $table_height $band]} {
    set band_top [expr {$y + [dict get $table_height $band]}]
  } else {
    set band_top [expr {$y + $shared_height * [area_of $units] / $shared_area}]
  }
  set x $core_left
  foreach unit $units {
    set unit_right [expr {$x + ($band_right - $core_left) * [area_of $unit] / [area_of $units]}]
    dict set regions $unit [list $x $y $unit_right $band_top]
    set x $unit_right
  }
  set y $band_top
}
dict for {unit box} $regions {
  puts "REGION $unit [format {%.1f %.1f %.1f %.1f} {*}$box] for [format %.0f [dict get $unit_area $unit]] um2"
}

# SITES
# Rows alternate in orientation, and the taps stand in a checkerboard that no slice column may cut.
set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}

proc clear_of_taps {x width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach tap $::taps {
      lassign $tap left right
      if {$x < $right - 1e-6 && $x + $width > $left + 1e-6} {
        set x [expr {$::core_left + ceil(($right - $::core_left) / $::site_width - 1e-6) * $::site_width}]
        set moved 1
      }
    }
  }
  return $x
}

# PLACEMENT
# Each register is a column, bit 0 at the south and a bit every row or two (the table's rows), so that
# bit n of every register of a table lies on one row and the arithmetic between them stays short. A
# register longer than the column runs on into the next. Columns follow the table's order in its
# direction, in bands spread evenly over the strip, enough of them to hold the flops to slice_density and
# leave the logic room between the columns. Each band is centred in its share of the strip, so that its
# logic has room above and below and the lowest band keeps clear of the unit underneath. A column moves
# east off any tap in its way.
#
# Tables of one unit share its region, one strip an instance in table order, each as tall as its share of
# the region by its table's column height with the strip's margins, in whole rows and one row more.
set strip_weights {}
dict for {table spec} $slice_tables {
  set weight [expr {int(ceil(([dict get $spec column_bits] * [dict get $spec rows] * $band_row_height + 2 * $slice_margin) / $band_row_height - 1e-6)) + 1}]
  foreach instance [dict keys [lindex [slice_registers $block $spec] 0]] {
    dict lappend strip_weights [dict get $spec unit] $table/$instance $weight
  }
}

set placed 0
set missing {}
dict for {table spec} $slice_tables {
  lassign [slice_registers $block $spec] slices table_missing
  set missing [concat $missing $table_missing]
  lassign [dict get $regions [dict get $spec unit]] left bottom right top
  set weights [dict get $strip_weights [dict get $spec unit]]
  set total_weight [tcl::mathop::+ {*}[dict values $weights]]
  set pitch [expr {[dict get $spec rows] * $row_height}]
  dict for {instance registers} $slices {
    set below 0
    foreach {key weight} $weights {
      if {$key eq "$table/$instance"} {
        break
      }
      incr below $weight
    }
    set strip_left [expr {$left + $slice_margin}]
    set strip_right [expr {$right - $slice_margin}]
    set strip_bottom [expr {$bottom + ($top - $bottom) * $below / $total_weight + $slice_margin}]
    set strip_top [expr {$bottom + ($top - $bottom) * ($below + $weight) / $total_weight - $slice_margin}]
    set strip_bottom [expr {$core_bottom + ceil(($strip_bottom - $core_bottom) / $row_height - 1e-6) * $row_height}]
    set column_bits [expr {min([dict get $spec column_bits], int(($strip_top - $strip_bottom) / $pitch))}]

    set slot 0
    set slots {}
    set widest 0.0
    dict for {register bits} $registers {
      set length [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
      set slot [expr {($slot + $column_bits - 1) / $column_bits * $column_bits}]
      dict for {bit inst} $bits {
        dict set slots $inst [expr {$slot + $bit}]
        set widest [expr {max($widest, [microns [[$inst getMaster] getWidth]])}]
      }
      incr slot $length
    }
    set columns [expr {($slot + $column_bits - 1) / $column_bits}]

    set band_height [expr {$column_bits * $pitch}]
    # Bands spread the columns to slice_density where the strip has room. A column's area is its pitch
    # times the table's rows a bit, and no band may pack its flops denser than slice_density_limit: the
    # table then overflows its strip, and the stage stops.
    set strip_width [expr {$strip_right - $strip_left}]
    set bands_held [expr {int(($strip_top - $strip_bottom) / $band_height)}]
    set bands [expr {int(ceil($columns * $widest / $slice_density / $strip_width))}]
    set bands [expr {max(1, min($bands, $bands_held))}]
    set bands_needed [expr {int(ceil($columns * $widest / ($slice_density_limit * [dict get $spec rows]) / $strip_width))}]
    if {$bands_needed > max(1, $bands_held)} {
      error [format "slices of %s overflow their strip: %d columns of %d bits need %d bands at a flop density of %.2f, and the %.2f um strip holds %d" \
        $instance $columns $column_bits $bands_needed $slice_density_limit [expr {$strip_top - $strip_bottom}] $bands_held]
    }
    set band_columns [expr {($columns + $bands - 1) / $bands}]
    set column_pitch [expr {floor(($strip_right - $strip_left) / $band_columns / $site_width) * $site_width}]
    set band_pitch [expr {floor(($strip_top - $strip_bottom) / $bands / $row_height) * $row_height}]
    if {$band_pitch < $band_height} {
      error [format "slices of %s need %d bands of %.1f um in a %.1f um strip" $instance $bands $band_height \
        [expr {$strip_top - $strip_bottom}]]
    }
    set band_offset [expr {floor(($band_pitch - $band_height) / 2 / $row_height) * $row_height}]

    set column_x {}
    for {set band 0} {$band < $bands} {incr band} {
      set x_free $strip_left
      for {set column 0} {$column < $band_columns} {incr column} {
        set x [expr {max($strip_left + $column * $column_pitch, $x_free)}]
        set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
        set x [clear_of_taps $x [expr {$widest + $site_width}]]
        lappend column_x $x
        set x_free [expr {$x + $widest + $site_width}]
      }
      if {$x_free > $right} {
        error "slices of $instance run [format %.2f [expr {$x_free - $right}]] um past their strip"
      }
    }
    dict for {inst slot} $slots {
      set column [expr {$slot / $column_bits}]
      set x [lindex $column_x $column]
      if {[dict get $spec flow] eq "west"} {
        set x [lindex $column_x [expr {$column / $band_columns * $band_columns + $band_columns - 1 - $column % $band_columns}]]
      }
      set y [expr {$strip_bottom + $band_offset + $column / $band_columns * $band_pitch + $slot % $column_bits * $pitch}]
      $inst setOrient [dict get $row_orient [dbu $y]]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
      incr placed
    }

    # The strip and its layout go with the database, so the slice check can read them at any later stage.
    odb::dbStringProperty_create $block "slice $table $instance" [format {%.3f %.3f %.3f %.3f %.3f %d %d %.3f %.3f} \
      $strip_left $strip_bottom $strip_right $strip_top $pitch $column_bits $band_columns $band_pitch $band_offset]
    set columns_held [expr {int(max(1, $bands_held) * $strip_width * $slice_density_limit * [dict get $spec rows] / $widest)}]
    puts [format "SLICES %s: %d registers, %d columns of %d bits, %.2f um apart, in %d bands each raised %.2f um; the strip holds %d columns" \
      $instance [dict size $registers] $columns $column_bits $column_pitch $bands $band_offset $columns_held]
  }
}

# SRAM CLOCK GATES
# Each macro's clock comes from the clock gate in its wrapper, which drives nothing else. The gate takes the
# drive that one macro clock pin needs, and stands on the row beside that pin, west of the macro, clear of
# the taps.
set gate_master [[ord::get_db] findMaster $sram_clock_gate]
foreach macro [concat [macros_of $history_macro] [macros_of $state_macro]] {
  set clock_pin [$macro findITerm clk]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$macro getName]: its clock pin is not driven by a clock gate"
  }
  $gate swapMaster $gate_master
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set width [microns [$gate_master getWidth]]
  set x [expr {[microns [[$macro getBBox] xMin]] - $site_width - $width}]
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach tap $taps {
      lassign $tap left right
      if {$x < $right - 1e-6 && $x + $width > $left + 1e-6} {
        set x [expr {$core_left + floor(($left - $width - $core_left) / $site_width + 1e-6) * $site_width}]
        set moved 1
      }
    }
  }
  set y [expr {$core_bottom + floor(([microns $pin_y] - $core_bottom) / $row_height) * $row_height}]
  $gate setOrient [dict get $row_orient [dbu $y]]
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus FIRM
  puts [format "SRAM GATE %s %s at %.3f %.3f, %.2f um from its macro's clock pin" [$gate getName] $sram_clock_gate \
    $x $y [expr {abs([microns $pin_x] - $x - $width) + abs([microns $pin_y] - $y)}]]
}

# A listed register that the netlist lacks does not stop the stage, because the slice check fails on it.
puts "SLICES placed $placed flops"
foreach name $missing {
  puts "SLICES listed but not in the netlist: $name"
}

save_stage 4_slice_place
