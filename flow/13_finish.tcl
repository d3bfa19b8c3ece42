set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $pnr_dir/12_vt_recovery.odb 1 {slow fast}

# FILL
# Plain fillers only, because decap cells placed after routing can come too close to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# OUTPUTS
# Sign-off extracts on its own and reads the DEF. The database and DEF are written ahead of extraction.
set final_dir [file join [file dirname $pnr_dir] final]
file mkdir $final_dir
save_stage 13_finish
write_def $final_dir/boldo_rsel.def
write_verilog $final_dir/boldo_rsel.v

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/boldo_rsel.spef
read_spef $final_dir/boldo_rsel.spef
with_output_to_variable wns { report_wns -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
with_output_to_variable hold { report_wns -min -digits 1 }
with_output_to_variable hold_tns { report_tns -min -digits 1 }
puts "FINISHED setup [string trim $wns], [string trim $tns]; hold [string trim $hold], [string trim $hold_tns] (ps, extracted, flow constraints)"
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
with_output_to_variable area { report_design_area }
puts "FINISHED [string trim $area]"
