set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

load_stage $pnr_dir/11_eco.odb 0
save_stage 12_vt_recovery
