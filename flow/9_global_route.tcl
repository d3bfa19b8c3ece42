set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $pnr_dir/8_cts.odb 1 {slow fast}
run_hook repair

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose {*}[hook_args global_route]
estimate_parasitics -global_routing
with_output_to_variable wns { report_wns -max -digits 1 }
with_output_to_variable hold { report_wns -min -digits 1 }
puts "ROUTED global, before repair: setup [string trim $wns], hold [string trim $hold] (ps)"

# REPAIR ON ROUTED WIRES
# Legalise and route again around repair
global_route -start_incremental
repair_design {*}[hook_args repair_design]
repair_timing -setup -setup_margin $setup_margin {*}[hook_args repair_setup]
repair_hold {*}[hook_args repair_hold]
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPORT
estimate_parasitics -global_routing
with_output_to_variable wns { report_wns -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
with_output_to_variable hold { report_wns -min -digits 1 }
puts "ROUTED global: setup [string trim $wns], [string trim $tns]; hold [string trim $hold] (ps, global routes)"
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
with_output_to_variable area { report_design_area }
puts "ROUTED [string trim $area]"

save_stage 9_global_route
