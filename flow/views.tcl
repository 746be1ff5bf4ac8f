source [file join [file dirname [info script]] common.tcl]
source $root/flow/partition_lef.tcl
source $root/flow/view_derates.tcl
source $root/flow/parasitics.tcl
source $root/flow/view_slews.tcl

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
# Extraction alone leaves the timer without any wire load: the views had
# carried none, and flat timing read the partitions' input hold 0.3 ns
# worse than the top against them. The wires reach it through a SPEF.
write_parasitics views
set views $work/views
file mkdir $views
set_driver_slews $work/final.odb views $views/${design}_${corner}_slews.txt
read_parasitics views

# VIEWS
write_derated_model ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "typ"} {
  write_partition_lef $views/$design.lef
}
