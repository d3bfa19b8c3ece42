source [file join [file dirname [info script]] common.tcl]

# TYPICAL CORNER
# Sign-off judges the drop at the typical corner with the workload's activity. Here the cells take the
# default activity at the typical libraries, and the SRAMs take ir_macro_power in place of their own
# Liberty figure.
set slow_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
load_stage $pnr_dir/5_global_place.odb
detailed_placement
estimate_parasitics -placement
report_power

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $ir_macro_power $master]
  }
}

# The platform gives M8 and M9 no resistance. Take the kit's 0.401 ohm a square over the 40 nm wire.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# FEED
# Sources every 2 um along the M9 pins
foreach net {VDD VSS} volts [list $ir_supply 0.0] {
  set sources $pnr_dir/ir_sources_$net.csv
  set file [open $sources w]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        for {set y [expr {[microns [$box yMin]] + 1.0}]} {$y < [microns [$box yMax]]} {set y [expr {$y + 2.0}]} {
          puts $file "$x,$y,[microns [$box dx]],$volts"
        }
      }
    }
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  with_output_to_variable report { analyze_power_grid -net $net -vsrc $sources -voltage_file $pnr_dir/ir_$net.csv }
  puts $report
  regexp {Worstcase IR drop: *([0-9.e+-]+)} $report -> worst
  regexp {Average IR drop *: *([0-9.e+-]+)} $report -> average
  puts [format "IR %s worst %.1f mV (%.2f %%), average %.1f mV (%.2f %%)" $net [expr {$worst * 1000}] \
    [expr {100 * $worst / $ir_supply}] [expr {$average * 1000}] [expr {100 * $average / $ir_supply}]]
}
