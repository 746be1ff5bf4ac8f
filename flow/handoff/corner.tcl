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
  # The top's models are written per mode by model.tcl. write_timing_model
  # would add the constraints' input driver to every arc, and the chip that
  # reads the model adds its own, so the models are written with the
  # driver's slew at each input instead. The slews are taken here, where the
  # driver is still set.
  read_constraints $root/constraints/$design.sdc
  read_parasitics $design
  set models $::env(HANDOFF_DIR)/models
  file mkdir $models
  set file [open $models/${design}_${corner}_slews.txt w]
  puts $file "# input max_rise max_fall min_rise min_fall (ns), $corner corner, driver of constraints/$design.sdc"
  foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    set line $port
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      append line [format " %.5f" [get_property [get_ports $port] $property]]
    }
    puts $file $line
  }
  close $file
}
