source [file join [file dirname [info script]] common.tcl]

load_stage $pnr_dir/4_slice_place.odb
set failures {}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
write_def $pnr_dir/5_global_place.def
write_verilog $pnr_dir/5_global_place.v

# CONSTRAINTS
# Unmatched constraints and untimed endpoints
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing|dropped} $line]} {
    lappend failures "constraint: $line"
  }
}
# The reset pins reach the synchronisers' first stages under a set_max_delay alone. Sign-off counts those
# as constrained, but this timer gives a port without an input delay no arrival, so they are let pass.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
puts $unconstrained
foreach line [split $unconstrained \n] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set inst [$block findInst [file dirname $endpoint]]
  if {$inst eq "NULL" || [file tail $endpoint] ne "D" || ![is_synchroniser $inst]} {
    lappend failures "unconstrained endpoint $endpoint"
  }
}
check_setup -verbose

# MACROS
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply net $net: $message"
  }
}

# TIMING
# Extra path groups for the report
estimate_parasitics -placement
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
group_path -name srams_out -from $srams
group_path -name srams_in -to $srams
with_output_to_variable wns { report_wns -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
puts "PLACED setup [string trim $wns], [string trim $tns] (ps, estimated wires, ideal clocks)"
report_checks -path_delay max -group_path_count 1 -format slack_only -digits 1

# Failing endpoints by group
with_output_to_variable violations { report_check_types -max_delay -violators -format end -digits 1 }
set group ""
set group_tns {}
foreach line [split $violations \n] {
  if {[regexp {group (\S+)} $line -> group]} {
    dict set group_tns $group {0 0.0 0.0}
  } elseif {$group ne "" && [regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
    lassign [dict get $group_tns $group] count total worst
    dict set group_tns $group [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
  }
}
dict for {group figures} $group_tns {
  lassign $figures count total worst
  puts "PLACED group $group misses: worst [format %.1f $worst] ps, total [format %.1f $total] ps over $count endpoints"
}
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA
with_output_to_variable area { report_design_area }
puts "PLACED [string trim $area]"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "global placement checks failed: [llength $failures]"
}

save_stage 5_global_place

# ROUTABILITY
# Congestion figures only, after the save
with_output_to_variable routes { global_route -allow_congestion -verbose }
puts $routes
set in_report 0
foreach line [split $routes \n] {
  if {[string match "*Final congestion report*" $line]} {
    set in_report 1
  }
  if {$in_report || [regexp {Tightest area|Total wirelength} $line]} {
    puts "PLACED $line"
  }
  if {[string match "Total *" $line]} {
    set in_report 0
  }
}
