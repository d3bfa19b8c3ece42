source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. checks spares.tcl]

load_stage $::env(CHECK_DB) 0
set unit $::env(SPARE_UNIT)

# CLUSTERS NEAR THE UNIT
# A cluster goes when any of its cells lies within spare_radius of a register of the unit, so that no
# spare is left in reach of any of them.
set registers [dict get [control_registers [list $unit]] $unit]
if {![llength $registers]} {
  error "no register of $unit found"
}
set grid [grid_of $registers $spare_radius]
lassign [spare_cells] spare_clusters
set doomed {}
dict for {cluster kinds} $spare_clusters {
  dict for {kind inst} $kinds {
    lassign [centre $inst] x y
    if {[llength [near $grid $spare_radius $x $y $spare_radius]]} {
      lappend doomed $cluster
      break
    }
  }
}
if {![llength $doomed]} {
  error "no spare cluster within $spare_radius um of a register of $unit"
}

# REMOVAL
# The database refuses to destroy a dont_touch cell or to disconnect a dont_touch net, so the marks come
# off first. The tie nets go after their cells, and their wires with them.
set cells 0
foreach cluster $doomed {
  set nets [lsearch -all -inline -not -exact [lmap side {hi lo} { $block findNet spare_${cluster}_$side }] NULL]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  dict for {kind inst} [dict get $spare_clusters $cluster] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr cells
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
puts "SPARES removed [llength $doomed] of [dict size $spare_clusters] clusters ($cells cells) within $spare_radius um\
  of the [llength $registers] registers of $unit: [join [lrange $doomed 0 9] { }][expr {[llength $doomed] > 10 ? " ..." : ""}]"
write_db $::env(OUT_DB)
