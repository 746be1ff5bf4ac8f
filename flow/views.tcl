source [file join [file dirname [info script]] common.tcl]
source $root/flow/partition_lef.tcl

# One session writes the views of one corner, named in FLOW_CORNERS, so that
# no view takes another corner's delays. The constraints then leave out the
# input drivers (FLOW_VIEWS), which the model would add to every arc.
if {[llength $corners] != 1} {
  error "views.tcl needs exactly one corner in FLOW_CORNERS"
}
set corner [lindex $corners 0]

read_db $work/final.odb
source $root/flow/rc.tcl
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/rcx_patterns.rules

# VIEWS
set views $work/views
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "typ"} {
  write_partition_lef $views/$design.lef
}
