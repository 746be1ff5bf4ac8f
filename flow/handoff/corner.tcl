source [file join [file dirname [info script]] .. common.tcl]
source $root/flow/parasitics.tcl
source $root/flow/handoff/header.tcl

# One session a corner, so that the top's timing model takes no other
# corner's delays.
if {[llength $corners] != 1} {
  error "corner.tcl needs exactly one corner in FLOW_CORNERS"
}
set corner [lindex $corners 0]
set database $work/final.odb
set handoff $::env(HANDOFF_DIR)/$design
file mkdir $handoff

read_db $database
source $root/flow/rc.tcl
set ::clock_tree_built 1

# EXTRACTED WIRES
# write_parasitics writes into the work folder, which points at the
# hand-off from here on.
set work $handoff
write_parasitics $design
set spef $handoff/${design}_$corner.spef
write_header $spef [header_lines [info script] $database \
  "corner $corner, extracted capacitance x[dict get $capacitance_scale $corner]"]

# TIMING MODEL
# The partition's model is the routed view that the top is timed against.
set liberty $handoff/${design}_$corner.lib
if {$design eq "cx_pair"} {
  set view $root/build/flow/cx_pair/views/cx_pair_$corner.lib
  copy_with_header $view $liberty [list \
    "Copied with [relative_path [info script]] from [relative_path $view]," \
    "which flow/views.tcl wrote [source_line $database]" \
    "corner $corner"]
} else {
  # The top's constraints drive every input from a buffer and, unlike the
  # partition's, have no switch to leave it out (FLOW_VIEWS). The model
  # would add that buffer to every input arc, so it is read as a no-op.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  read_constraints $root/constraints/$design.sdc
  read_parasitics $design
  write_timing_model -library_name ${design}_$corner $liberty
  write_header $liberty [header_lines [info script] $database \
    "corner $corner, constraints/$design.sdc as the flow reads it, without input drivers," \
    "wires from [file tail $spef]"]
}
