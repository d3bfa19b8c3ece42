source [file join [file dirname [info script]] boldo_rsel_func_clocks.sdc]
source [file join [file dirname [info script]] boldo_rsel_func_ports.sdc]

# SCAN ENABLE
# Left free here, unlike the sign-off modes, so that placement and repair also fix hold on the shift paths
# from each scan flop's SI pin. Its setup is bounded as in shift mode, not by the functional 470 ps, because
# func mode holds it at 0. Counted from the same input delay, the bound leaves the 3,000 ps that the 5,000 ps
# shift clock gives after the tester's 2,000 ps.
set_max_delay 3470 -from [get_ports scan_en]

# CLOCK TREE
# Once the tree stands, the stages that read these constraints again set ::clock_tree_built first.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
