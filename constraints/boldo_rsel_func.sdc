source [file join [file dirname [info script]] boldo_rsel_func_clocks.sdc]

# SCAN ENABLE
# In functional mode the scan flops take their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boldo_rsel_func_ports.sdc]
