# SIGN-OFF'S REFERENCES FOR HOLD AT THE PORTS
# The SDC times every port against the register nearest the mean clock
# arrival (at_mean_arrival). A session with both corners loaded picks the
# register nearest the mean at both, while sign-off times the fast corner in
# a session of its own and picks the register nearest the fast mean alone.
# Each data input of reference_ports (flow/DESIGN/references.tcl) therefore
# gets a second minimum delay of zero against the register that sign-off
# picks at the fast corner, and hold is checked against the earlier of the
# two.

# The register whose rising clock arrival at the named corner lies nearest
# that corner's mean over every register of the clock, ties by name.
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "corner_reference: no arrival of $clock at the $corner corner"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "corner_reference: no register of $clock is clocked on a rising edge"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc add_fast_references {} {
  global reference_ports
  set added {}
  dict for {clock patterns} $reference_ports {
    set pin [corner_reference $clock fast]
    set_input_delay -min 0.0 -clock $clock -reference_pin $pin -add_delay [get_ports $patterns]
    lappend added "$clock [sta::get_full_name $pin]"
  }
  puts "fast-corner references: [join $added {, }]"
  return $added
}
