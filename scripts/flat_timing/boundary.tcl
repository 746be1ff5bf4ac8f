# Worst slack through each pin of the four partitions at one corner (setup
# at slow, hold at fast), with each partition as its netlist or as its
# timing view (design.tcl). boundary.sh runs both and compares them.
set table $::env(FLAT_BOUNDARY)

source [file join [file dirname [info script]] design.tcl]

# Each search repeats that the clocks have no common period.
suppress_msg 1010
set side [dict get {slow max fast min} $corner]
set file [open $table.part w]
puts $file "# corner $corner, [expr {$views ? "views" : "flat"}], path_delay $side"
set pins 0
foreach partition $partitions {
  foreach pin [lsort [get_pins -of_objects $partition]] {
    set direction [get_property $pin direction]
    # The view lists the supply pins VDD and VSS as inputs; the netlist
    # has no supply ports.
    if {$direction ni {input output} || [get_property $pin lib_pin_name] in {VDD VSS}} continue
    # Against a view an input pin is itself the endpoint of its check.
    if {$views && $direction eq "input"} {
      set paths [find_timing_paths -path_delay $side -to $pin]
    } else {
      set paths [find_timing_paths -path_delay $side -through $pin]
    }
    set name [get_full_name $pin]
    if {![llength $paths]} {
      puts $file "$name $direction none"
    } else {
      set path [lindex $paths 0]
      puts $file [format "%s %s %.4f %s %s" $name $direction [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    incr pins
  }
}
puts $file "end of table, $pins pins"
close $file
file rename -force $table.part $table

# PIN LOADS AND SLEWS
# The load that the top hangs on each partition output is read against the
# views, where the net is the top's alone, and the slew at each input in
# the flat session, where the partition's own wire loads the top's driver
# too. They set the partitions' output loads and the views' input slews.
set file [open $table.pins.part w]
puts $file "# corner $corner, [expr {$views ? "views" : "flat"}], pin direction load_pf slew_ns"
set pins 0
foreach partition $partitions {
  foreach pin [lsort [get_pins -of_objects $partition]] {
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [get_property $pin lib_pin_name] in {VDD VSS}} continue
    set net [get_nets -quiet -of_objects $pin]
    set load none
    if {$net ne ""} {
      sta::redirect_string_begin
      report_net -digits 5 [get_full_name $net]
      set report [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $report -> low - high]} {
        puts "FAIL no total capacitance for [get_full_name $net]"
        exit 1
      }
      set load [format %.4f [expr {$high ne "" ? $high : $low}]]
    }
    # A hierarchical pin has no timing vertex, so in the flat session the
    # slew is read at the net's driver, which sits beside the pin.
    set probe $pin
    if {!$views && $direction eq "input" && $net ne ""} {
      set probe [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    }
    set slew [expr {$probe eq "" ? "nan" : [get_property $probe [dict get {slow slew_max fast slew_min} $corner]]}]
    if {![string is double -strict $slew] || $slew eq "nan" || [string match *inf $slew]} {
      puts "FAIL no slew at [get_full_name $pin]"
      exit 1
    }
    puts $file [format "%s %s %s %.4f" [get_full_name $pin] $direction $load $slew]
    incr pins
  }
}
puts $file "end of table, $pins pins"
close $file
file rename -force $table.pins.part $table.pins
