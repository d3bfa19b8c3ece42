source [file join [file dirname [info script]] boldo_rsel_func_clocks.sdc]
source [file join [file dirname [info script]] boldo_rsel_func_ports.sdc]

# SCAN ENABLE
# Left free here, as in shift mode, so that placement and repair also fix hold on the shift paths from each
# scan flop's SI pin. Its setup is bounded as shift mode times it, not by the functional 470 ps, because
# func mode holds it at 0. Counted from that 470 ps, the bound leaves the tree the 3,000 ps that the
# 5,000 ps shift clock gives after the tester's 2,000 ps, so the placer and repair build it for that budget
# and not for one core period.
set_max_delay 3470 -from [get_ports scan_en]

# CLOCK TREE
# Once the tree stands, the stages that read these constraints again set ::clock_tree_built first.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
