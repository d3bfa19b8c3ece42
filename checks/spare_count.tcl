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

# RULE
foreach setting {spare_control_units spare_radius spare_rule} {
  if {![info exists $setting]} {
    error "spare count: the settings give no $setting"
  }
}
if {![string is double -strict $spare_radius] || $spare_radius <= 0} {
  error "spare count: spare_radius $spare_radius is no distance"
}
if {![dict size $spare_rule]} {
  error "spare count: spare_rule asks for nothing"
}
dict for {class needed} $spare_rule {
  if {![dict exists $spare_rule_kinds $class] || ![string is integer -strict $needed] || $needed < 1} {
    error "spare count: spare_rule asks for $needed of $class, which the count does not know"
  }
}
set groups [lsort -unique [lmap kind [dict keys $spare_kinds] { spare_group $kind }]]
set counted [lsearch -all -inline -not -regexp $groups {^tie}]
set ruled [concat {*}[lmap {class needed} $spare_rule { dict get $spare_rule_kinds $class }]]
set unruled [lmap group $counted { expr {$group in $ruled ? [continue] : $group} }]
set none [dict create {*}[concat {*}[lmap group $counted { list $group 0 }]]]

# FREE SPARES
# A spare is free while its inputs stay on its cluster's tie nets, its output drives nothing and both of
# the cluster's tie cells still drive their nets. Tie cells are not counted, nor are gates that a metal
# change has taken.
lassign [spare_cells] spare_clusters misnamed
set free {}
set used 0
dict for {cluster kinds} $spare_clusters {
  set ties 1
  foreach tie {tiehi tielo} {
    if {![dict exists $kinds $tie] || [llength [spare_tie_faults [dict get $kinds $tie] $cluster $tie]]} {
      set ties 0
    }
  }
  dict for {kind inst} $kinds {
    set group [spare_group $kind]
    if {$group ni {tiehi tielo dff} && [spare_in_use $inst $cluster]} {
      incr used
    } elseif {$ties && $group in $counted && ![llength [spare_tie_faults $inst $cluster $kind]]} {
      lappend free [concat [centre $inst] [list $group]]
    }
  }
}
set free_by_group $none
foreach spare $free {
  dict incr free_by_group [lindex $spare 2]
}
puts "SPARES [spare_count_of $spare_clusters] spare cells in [dict size $spare_clusters] clusters\
  ([llength $misnamed] misnamed), $used in use, [llength $free] free: [join [lmap {group count} $free_by_group { list $group $count }] {, }]"
check {[llength $free] > 0} "free spares found ([llength $free])"

# REGISTERS
# Each register of a control unit counts the free spares whose centres lie within spare_radius of its own.
# A unit's worst register is the one with the least of any class against the rule.
set grid [grid_of $free $spare_radius]
set rule_text [join [lmap {class needed} $spare_rule { list $class $needed }] {, }]
dict for {unit registers} [control_registers $spare_control_units] {
  set below 0
  set worst ""
  set worst_share inf
  foreach register $registers {
    lassign $register x y name
    set counts $none
    foreach spare [near $grid $spare_radius $x $y $spare_radius] {
      dict incr counts [lindex $spare 2]
    }
    set share inf
    set classes {}
    dict for {class needed} $spare_rule {
      set have 0
      foreach group [dict get $spare_rule_kinds $class] {
        incr have [dict get $counts $group]
      }
      set share [expr {min($share, double($have) / $needed)}]
      lappend classes "$class $have"
    }
    if {$share < 1} {
      incr below
    }
    if {$share < $worst_share} {
      set worst_share $share
      set others [lmap group $unruled { list $group [dict get $counts $group] }]
      set worst [format "%s at %.3f %.3f um with %s (%s)" $name $x $y [join $classes {, }] [join $others {, }]]
    }
  }
  if {[llength $registers]} {
    puts "SPARES $unit worst register $worst"
  }
  check {[llength $registers] > 0 && $below == 0} \
    "$unit: [llength $registers] registers, $below with fewer than $rule_text within $spare_radius um"
}

if {[llength $failures]} {
  error "spare count: [llength $failures] of the targets missed"
}
puts "SPARE COUNT PASS"
