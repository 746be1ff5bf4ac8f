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
