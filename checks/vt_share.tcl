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

# CELLS BY THRESHOLD VOLTAGE
# The cap counts logic cells, so taps, fillers, decaps and the SRAM macros stay out. The threshold voltage
# is the last part of the master's name (INVx1_ASAP7_75t_SL is SLVT). Spares stay out of the share too,
# and every one must be RVT.
set slvt_limit 0.35
set counts {L 0 R 0 SL 0}
set left_out {}
set unknown {}
set spares_off_rvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[is_spare $inst]} {
    dict incr left_out spares
    if {![string match *_ASAP7_75t_R $name]} {
      lappend spares_off_rvt "[$inst getName] ($name)"
    }
  } elseif {[$master isBlock]} {
    dict incr left_out macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr left_out taps
  } elseif {[string match DECAP* $name]} {
    dict incr left_out decaps
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    dict incr left_out fillers
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $name
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "VT left out: [join [lmap {kind count} $left_out { list $count $kind }] {, }]"
foreach {vt label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $vt]
  puts [format "VT %-4s %7d cells %6.2f %%" $label $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
set unknown [lsort -unique $unknown]
check {[llength $unknown] == 0} "every cell has a threshold voltage ([llength $unknown] masters unknown)[expr {[llength $unknown] ? ": [lrange $unknown 0 9]" : ""}]"
check {$total > 0} "$total standard cells counted"
set spares [expr {[dict exists $left_out spares] ? [dict get $left_out spares] : 0}]
check {[llength $spares_off_rvt] == 0} "$spares spare cells, every one RVT ([llength $spares_off_rvt] not)[expr {[llength $spares_off_rvt] ? ": [join [lrange $spares_off_rvt 0 4] {, }]" : ""}]"
set share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
check {$share <= $slvt_limit} [format "SLVT share %.2f %% of %d cells, at most %.0f %%" [expr {100 * $share}] $total [expr {100 * $slvt_limit}]]

if {[llength $failures]} {
  error "vt share check: [llength $failures] of the targets missed"
}
puts "VT SHARE CHECK PASS"
