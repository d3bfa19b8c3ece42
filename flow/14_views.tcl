set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with several loaded a fast view can take the slow corner's delays.
set corner $::env(CORNER)
set final_dir [file join [file dirname $pnr_dir] final]
set ::clock_tree_built 1
read_lefs
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
# The parent drives the block's pins with its own cells. The timing model would count the driving cell
# that the constraints put on the clock ports into every arc, so set_driving_cell is skipped while the
# constraints are read for the views.
rename set_driving_cell boundary_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename boundary_set_driving_cell set_driving_cell
read_spef $final_dir/boldo_rsel.spef

# TIMING VIEW
write_timing_model -library_name boldo_rsel_$corner $final_dir/boldo_rsel_$corner.lib
puts "VIEWS wrote boldo_rsel_$corner.lib"

# ABSTRACT AND CONSTRAINTS
# Written once, by the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/boldo_rsel.lef
  write_sdc -no_timestamp $final_dir/boldo_rsel.sdc
  puts "VIEWS wrote boldo_rsel.lef and boldo_rsel.sdc"

  # M7 BANDS
  # The abstract covers each layer over the whole outline. The block puts no metal into the three M7
  # bands, which the parent's vertical buses take, so the M7 obstruction is cut to the spans between them.
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
      lappend bands [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set die [$block getDieArea]
  set die_width [microns [$die xMax]]
  set die_height [microns [$die yMax]]
  set rectangles ""
  set left 0.0
  foreach band [lsort -real -index 0 $bands] {
    append rectangles [format "     RECT  %.4f 0 %.4f %.4f ;\n" $left [lindex $band 0] $die_height]
    set left [lindex $band 1]
  }
  append rectangles [format "     RECT  %.4f 0 %.4f %.4f ;\n" $left $die_width $die_height]
  set whole [format "    LAYER %s ;\n     RECT  0 0 %g %g ;\n" $band_layer $die_width $die_height]
  set lef [open $final_dir/boldo_rsel.lef]
  set text [read $lef]
  close $lef
  if {[llength $bands] != [llength $band_centres] || [string first $whole $text] < 0} {
    error "VIEWS FAIL: [llength $bands] $band_layer bands in the database, or no whole-outline $band_layer obstruction in the abstract"
  }
  set text [string map [list $whole "    LAYER $band_layer ;\n$rectangles"] $text]
  set lef [open $final_dir/boldo_rsel.lef w]
  puts -nonewline $lef $text
  close $lef
  puts "VIEWS $band_layer obstruction of the abstract leaves [llength $bands] bands open"
}
