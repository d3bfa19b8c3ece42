source [file join [file dirname [info script]] .. flow common.tcl]

# The start of release 1.1's ECO, as the frozen check reads it
load_stage $::env(ECO_START_DB) 0
write_def $::env(ECO_START_DEF)
