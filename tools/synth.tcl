lassign $argv lanes out_dir threads sdc_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# Slow corner, LVT ahead of RVT. SLVT stays out of synthesis because of its cap on the cell count.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib]

# CELL CHOICE
# DFFHQx4 has no scan twin, and the layout swaps each DFFHQN for the SDFH of its drive. Scan flops, latches
# and the flops with asynchronous controls come only from the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# REGISTERS
# Every register of the RTL keeps its cell, its name and its polarity, so that the sign-off check of the
# netlist against the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNITS
# Units stay as modules while they are built, so that every cell name starts with its unit's path.
set units {intake history_buffer rls_engine state_store predictor gram codebook eval_lane eval_lane_pair selector result_out cfg_regs}
set kept {}
foreach file $rtl_files {
    set module [file rootname [file tail $file]]
    if {$module in $units} { lappend kept $module }
}
if {[llength $kept]} { set_keep_hierarchy $kept }

# DESIGN
read_rtl -top boldo_rsel -parameter LANES=$lanes $rtl_files
# The constraints read the grade's period from flow/grades.tcl.
read_sdc -read_dir /opt/signoff -read_dir [file normalize flow] $sdc_file

# Port budgets count from the registers' mean clock arrival, which the constraints give only once the tree
# is built. A zero network latency makes synthesis time the ports from the register edge in the same way,
# instead of charging them the depth of its estimated tree.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/boldo_rsel.results.txt
report_estimate > $out_dir/boldo_rsel.estimate.txt
report_checks -path_count 20 > $out_dir/boldo_rsel.paths.txt
report_cell_usage > $out_dir/boldo_rsel.cells.txt
report_self_check > $out_dir/boldo_rsel.self_check.txt
write_register_record -flat $out_dir/boldo_rsel.registers.tsv
write_netlist -flat -paths $out_dir/boldo_rsel.v

# CELLS PER UNIT
# A unit is the instance path up to its first u_ level; cells above every unit count as the top's.
set cells {}
set registers {}
set area {}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set unit top
    if {[regexp {^(.*?u_[^./]*)[./]} [get_full_name $cell] -> path]} { set unit [string map {/ .} $path] }
    dict incr cells $unit
    dict incr registers $unit [string match DFF* [get_property $cell ref_name]]
    dict incr area $unit [expr {round(1000 * [get_property $cell area])}]
}
set report [open $out_dir/boldo_rsel.units.txt w]
puts $report [format "%-32s %8s %9s %10s" unit cells registers area_um2]
set total_cells 0
set total_registers 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
    set unit_area [expr {[dict get $area $unit] / 1000.0}]
    puts $report [format "%-32s %8d %9d %10.1f" $unit [dict get $cells $unit] [dict get $registers $unit] $unit_area]
    incr total_cells [dict get $cells $unit]
    incr total_registers [dict get $registers $unit]
    set total_area [expr {$total_area + $unit_area}]
}
puts $report [format "%-32s %8d %9d %10.1f" total $total_cells $total_registers $total_area]
puts $report [format "LANES %d, standard cells only, worst slack %.1f ps by ideal clocks and fan-out wires" $lanes [worst_slack]]
close $report
