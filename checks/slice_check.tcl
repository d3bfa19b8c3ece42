source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow slices.tcl]

load_stage $::env(CHECK_DB) 0
set failures {}
set checked 0

proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 40} {
    puts "FAIL $message"
  }
}

# Each strip's layout comes from the property that the slice stage left with it: box, bit pitch, bits
# a column, columns a band, band pitch and the height of the first bit over the band's foot. A bit's slot
# is its place in that layout, counted column by column in the table's direction, and a register's bits
# must take consecutive slots in bit order.
dict for {table spec} $slice_tables {
  lassign [slice_registers $block $spec] slices missing
  foreach name $missing {
    fail "$name is listed in the $table table but not in the design"
  }
  dict for {instance registers} $slices {
    set property [odb::dbStringProperty_find $block "slice $table $instance"]
    if {$property eq "NULL"} {
      fail "$instance has no slice layout"
      continue
    }
    lassign [$property getValue] left bottom right top pitch column_bits band_columns band_pitch band_offset

    set band_x {}
    dict for {register bits} $registers {
      dict for {bit inst} $bits {
        set box [$inst getBBox]
        set band [expr {int(floor(([microns [$box yMin]] - $bottom) / $band_pitch + 1e-6))}]
        dict set band_x $band [microns [$box xMin]] 1
      }
    }
    set column_order {}
    dict for {band xs} $band_x {
      set xs [lsort -real [dict keys $xs]]
      if {[dict get $spec flow] eq "west"} {
        set xs [lreverse $xs]
      }
      foreach x $xs {
        dict set column_order $band $x [lsearch -exact -real $xs $x]
      }
    }

    set last_slot -1
    dict for {register bits} $registers {
      set offset ""
      dict for {bit inst} $bits {
        incr checked
        set box [$inst getBBox]
        set x [microns [$box xMin]]
        set y [microns [$box yMin]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
          fail "$instance/$register\[$bit\] is [$inst getPlacementStatus], not fixed"
        }
        if {$x < $left - 1e-3 || [microns [$box xMax]] > $right + 1e-3 || $y < $bottom - 1e-3 || [microns [$box yMax]] > $top + 1e-3} {
          fail "$instance/$register\[$bit\] at [format {%.3f %.3f} $x $y] lies outside its strip"
        }
        set band [expr {int(floor(($y - $bottom) / $band_pitch + 1e-6))}]
        set row [expr {($y - $bottom - $band_offset - $band * $band_pitch) / $pitch}]
        if {abs($row - round($row)) > 1e-3 || round($row) < 0 || round($row) >= $column_bits} {
          fail "$instance/$register\[$bit\] at [format {%.3f %.3f} $x $y] is off the bit pitch"
          continue
        }
        set slot [expr {($band * $band_columns + [dict get $column_order $band $x]) * $column_bits + round($row)}]
        if {$offset eq ""} {
          set offset [expr {$slot - $bit}]
          set first_slot $slot
        } elseif {$slot - $bit != $offset} {
          fail "$instance/$register\[$bit\] is out of bit order"
        }
      }
      if {$offset ne "" && $first_slot <= $last_slot} {
        fail "$instance/$register is out of the table's order"
      }
      set last_slot [expr {$offset + [tcl::mathfunc::max {*}[dict keys $bits]]}]
    }
    puts "SLICE $instance: [dict size $registers] registers checked"
  }
}

if {[llength $failures]} {
  error "slice check: [llength $failures] faults in $checked bits"
}
puts "SLICE CHECK PASS: $checked bits of [dict size $slice_tables] tables in their slices and order"
