source [file join [file dirname [info script]] common.tcl]
source $root/flow/partition_lef.tcl
source $root/flow/view_derates.tcl

# One session writes the views of one corner, named in FLOW_CORNERS, so that
# no view takes another corner's delays.
if {[llength $corners] != 1} {
  error "abstract.tcl needs exactly one corner in FLOW_CORNERS"
}
set corner [lindex $corners 0]

read_db $work/$::env(FLOW_VIEW_SOURCE).odb
source $root/flow/rc.tcl
if {$::env(FLOW_VIEW_SOURCE) ni {place scan}} {
  set ::clock_tree_built 1
}
read_constraints $root/constraints/$design.sdc
estimate_parasitics -placement

# VIEWS
set views $work/views
if {[info exists ::env(FLOW_VIEW_DIR)]} {
  set views $work/$::env(FLOW_VIEW_DIR)
}
file mkdir $views
write_derated_model ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "typ"} {
  write_partition_lef $views/$design.lef
}
