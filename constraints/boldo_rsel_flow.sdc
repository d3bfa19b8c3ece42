source [file join [file dirname [info script]] boldo_rsel_func_clocks.sdc]

# SCAN ENABLE
# Left free here, unlike the sign-off modes, so that placement and repair also fix hold on the shift paths
# from each scan flop's SI pin.

source [file join [file dirname [info script]] boldo_rsel_func_ports.sdc]
