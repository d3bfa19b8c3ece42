set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $pnr_dir/9_global_route.odb 1 {slow fast}

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/10_detail_route.drc -droute_end_iter 64 -verbose 1 {*}[hook_args detail_route]

# REPORT
set markers 0
if {[file exists $pnr_dir/10_detail_route.drc]} {
  set report [open $pnr_dir/10_detail_route.drc]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "ROUTED detailed: $markers violations left"
save_stage 10_detail_route
