source [file join [file dirname [info script]] common.tcl]
source $root/flow/parasitics.tcl

set source $::env(FLOW_EXTRACT_SOURCE)
read_db $work/$source.odb
write_parasitics $source
