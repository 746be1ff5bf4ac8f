# VIEW INPUT SLEWS
# Run alone, in a session of its own, this writes the slew at each input of
# the partition when the top's driver beside the pin drives it
# (partition_pin_driver of the top's settings: buf_16 at the clock pin,
# buf_4 elsewhere), on the wires of the SPEF that the views session wrote.
# Sourced by a views session, set_driver_slews runs it and sets the slews
# as input transitions. The views carry no input driver, whose delay the
# model would add to every arc, and without a slew the views saw a sharp
# edge at every pin where the top has the driver's.
if {[info exists ::env(FLOW_SLEWS_OUT)]} {
  source [file join [file dirname [info script]] common.tcl]
  source $root/flow/parasitics.tcl
  source $root/flow/pin_buffers.tcl

  read_db $::env(FLOW_SLEWS_DB)
  source $root/flow/rc.tcl
  set ::clock_tree_built 1
  read_constraints $root/constraints/$design.sdc
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [all_inputs] {
    set kind [expr {[get_full_name $port] in $clock_ports ? "clock" : "data"}]
    set_driving_cell -lib_cell [dict get $partition_pin_driver $kind] -pin X $port
  }
  read_parasitics $::env(FLOW_SLEWS_SPEF)

  set file [open $::env(FLOW_SLEWS_OUT).part w]
  puts $file "# input max_rise max_fall min_rise min_fall (ns), corner [lindex $corners 0]"
  set count 0
  foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    set line $port
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set slew [get_property [get_ports $port] $property]
      if {![string is double -strict $slew]} {
        error "no $property at $port"
      }
      append line [format " %.5f" $slew]
    }
    puts $file $line
    incr count
  }
  puts $file "end of table, $count inputs"
  close $file
  file rename -force $::env(FLOW_SLEWS_OUT).part $::env(FLOW_SLEWS_OUT)
} else {

proc set_driver_slews {database spef_name report} {
  global root corners work
  exec env -u FLOW_VIEWS FLOW_SLEWS_OUT=$report FLOW_SLEWS_DB=$database FLOW_SLEWS_SPEF=$spef_name \
    FLOW_CORNERS=$corners FLOW_DESIGN=$::env(FLOW_DESIGN) \
    openroad -no_init -threads 1 -exit [file join $root flow view_slews.tcl] >& $report.log
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^end of table, (\d+) inputs$} [lindex $lines end] -> count] || $count != [llength $lines] - 2} {
    error "$report is cut short"
  }
  foreach line [lrange $lines 1 end-1] {
    lassign $line port max_rise max_fall min_rise min_fall
    set_input_transition -max -rise $max_rise [get_ports $port]
    set_input_transition -max -fall $max_fall [get_ports $port]
    set_input_transition -min -rise $min_rise [get_ports $port]
    set_input_transition -min -fall $min_fall [get_ports $port]
  }
  puts "view slews: $count inputs from [file tail $report]"
}

}
