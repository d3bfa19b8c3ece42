set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, a fast view can take the slow corner's delays.
set corner $::env(CORNER)
set final_dir [file join [file dirname $pnr_dir] final]
set ::clock_tree_built 1
read_lefs
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $pnr_dir/12_finish.odb
set block [ord::get_db_block]
read_sdc $::env(VIEWS_SDC)
read_spef $final_dir/boldo_rsel.spef

# TIMING VIEW
write_timing_model -library_name boldo_rsel_$corner $final_dir/boldo_rsel_$corner.lib
puts "VIEWS wrote boldo_rsel_$corner.lib"

# ABSTRACT AND CONSTRAINTS
# Both are the same at every corner, so the slow session writes them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/boldo_rsel.lef
  write_sdc -no_timestamp $final_dir/boldo_rsel.sdc
  puts "VIEWS wrote boldo_rsel.lef and boldo_rsel.sdc"
}
