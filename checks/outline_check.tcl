source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] spares.tcl]

load_stage $::env(CHECK_DB) 0
set failures {}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    lappend ::failures $message
  }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {label box} [list die $die core $core] {
  set width [microns [$box dx]]
  set height [microns [$box dy]]
  puts [format "OUTLINE %-4s %8.3f x %7.3f um, %9.1f um2" $label $width $height [expr {$width * $height}]]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "OUTLINE core margins %.3f west, %.3f east, %.3f south, %.3f north um" \
  [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$die xMax] - [$core xMax]}]] \
  [microns [expr {[$core yMin] - [$die yMin]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - $outline_ratio) < 0.001} [format "outline ratio %.4f (%.1f wanted)" $ratio $outline_ratio]
if {[info exists frozen_die_width]} {
  check {abs([microns [$die dx]] - $frozen_die_width) < 0.001} [format "die width %.3f um, the frozen %.3f um" [microns [$die dx]] $frozen_die_width]
}
# The compact's die is held to its limit (flow/settings.tcl, section COMPACT FLOORPLAN).
if {[info exists die_area_limit]} {
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  check {$die_area <= $die_area_limit} [format "die area %.1f um2, at most %.1f um2" $die_area $die_area_limit]
}

# UTILISATION
# Fillers and decaps only take up the space that is left, so they stay out. Taps count, as in the starting
# figure, but are shown apart.
set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set counts {cells 0 taps 0 macros 0 fill 0}
set status {}
set unplaced {}
set spares 0
set loose_spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
    set kind fill
  } else {
    set kind cells
  }
  dict set area $kind [expr {[dict get $area $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr counts $kind
  set placement [$inst getPlacementStatus]
  dict incr status $placement
  if {$placement in {NONE UNPLACED SUGGESTED}} {
    lappend unplaced [$inst getName]
  }
  if {[is_spare $inst]} {
    incr spares
    if {$placement ne "FIRM"} {
      lappend loose_spares "[$inst getName] ($placement)"
    }
  }
}
foreach kind {cells taps macros fill} {
  puts [format "UTILISATION %-6s %7d instances %9.1f um2 %6.2f %%" $kind [dict get $counts $kind] \
    [dict get $area $kind] [expr {100 * [dict get $area $kind] / $core_area}]]
}
set now [expr {([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]
check {$now < $placed_utilisation_limit} [format "utilisation of cells, taps and macros %.2f %%, below %.0f %%" \
  [expr {100 * $now}] [expr {100 * $placed_utilisation_limit}]]

set netlist_area [odb::dbDoubleProperty_find $block "netlist cell area"]
if {$netlist_area eq "NULL"} {
  check 0 "starting utilisation: the database lacks the netlist's cell area"
} else {
  set start [expr {([$netlist_area getValue] + [dict get $area taps] + [dict get $area macros]) / $core_area}]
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

# PLACEMENT
puts "PLACEMENT [join [lmap {placement count} $status { list $count $placement }] {, }]"
check {[llength $unplaced] == 0} "every instance placed ([llength $unplaced] not)[expr {[llength $unplaced] ? ": [join [lrange $unplaced 0 9] {, }]" : ""}]"
check {[llength $loose_spares] == 0} "$spares spare cells placed FIRM ([llength $loose_spares] not)[expr {[llength $loose_spares] ? ": [join [lrange $loose_spares 0 9] {, }]" : ""}]"

# Legality faults by kind. On the global placement's database (OUTLINE_LEGALITY=skip) cells are not yet
# legalised, so legality is left out there and said so.
set legality [expr {!([info exists ::env(OUTLINE_LEGALITY)] && $::env(OUTLINE_LEGALITY) eq "skip")}]
if {!$legality} {
  puts "SKIP placement legality: the database is global placement's, legalised only by later stages"
} else {
  set report $::env(PNR_DIR)/outline_check_placement.rpt
  file delete $report
  set illegal [catch {check_placement -verbose -report_file_name $report} message]
  set faults {}
  if {[file exists $report]} {
    set kind ""
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {^"(\w+)": \{"description"} $line -> name]} {
        set kind $name
      } elseif {$kind ne "" && [string match {\{"shape"*} $line]} {
        dict incr faults $kind
      }
    }
    close $file
  }
  set fault_text [expr {[dict size $faults] ? [join [lmap {kind count} $faults { list $count $kind }] {, }] : "no faults"}]
  check {!$illegal && [dict size $faults] == 0} "placement legal ($fault_text)"
}

if {[llength $failures]} {
  error "outline check: [llength $failures] of the targets missed"
}
puts "OUTLINE CHECK PASS[expr {$legality ? "" : " (placement legality not checked)"}]"
