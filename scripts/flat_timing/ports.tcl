# Worst slack at each port of the top to each clock, in one mode at one
# corner (setup at slow, hold at fast). Flat, the top and its partitions are
# read as netlists (design.tcl). With FLAT_TOP_LIBERTY set, the top is that
# timing view, placed in a shell netlist with the same clocks, exceptions
# and port delays. ports.sh runs both and compares them.
set table $::env(FLAT_PORTS)
set delays_file $::env(FLAT_PORT_DELAYS)
set flat [expr {![info exists ::env(FLAT_TOP_LIBERTY)] || $::env(FLAT_TOP_LIBERTY) eq ""}]

if {$flat} {
  # PORT DELAYS
  # The SDC counts each port delay from the clock arrival at a reference
  # register. Its calls are recorded while it is read, and each delay is
  # written out as a time from the clock's edge at the port, with the
  # reference's late arrival for setup and its early one for hold, as the
  # flat paths take it. The shell applies these times.
  set ::port_delay_calls {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      lappend ::port_delay_calls [list COMMAND $args]
      uplevel 1 [list ::recorded_COMMAND {*}$args]
    }]
  }
  source [file join [file dirname [info script]] design.tcl]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ""
    rename ::recorded_$command ::$command
  }

  # The arrivals at the reference registers need a timed design.
  sta::worst_slack_cmd max
  set delays {}
  foreach call $::port_delay_calls {
    lassign $call command arguments
    array unset keys
    array unset flags
    sta::parse_key_args $command arguments keys {-clock -reference_pin} \
      flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
    lassign $arguments value objects
    foreach flag {-rise -fall -clock_fall -source_latency_included -network_latency_included} {
      if {[info exists flags($flag)]} {
        puts "FAIL $command with $flag is not carried to the shell"
        exit 1
      }
    }
    set direction [dict get {set_input_delay input set_output_delay output} $command]
    set clock [get_full_name [get_clocks $keys(-clock)]]
    set sides [expr {[info exists flags(-max)] ? {max} : [info exists flags(-min)] ? {min} : {min max}}]
    foreach side $sides {
      set time $value
      if {[info exists keys(-reference_pin)]} {
        set arrivals [::clock_arrival::edges [lindex [$keys(-reference_pin) vertices] 0] rise $side]
        set found [dict filter $arrivals key [list $clock *]]
        if {[dict size $found] != 1} {
          puts "FAIL [dict size $found] $side arrivals of $clock at [get_full_name $keys(-reference_pin)]: $arrivals"
          exit 1
        }
        set arrival [sta::time_sta_ui [lindex [dict values $found] 0]]
        set time [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      }
      foreach pin [sta::get_port_pins_error objects $objects] {
        set port [get_full_name $pin]
        if {[info exists flags(-add_delay)] && [dict exists $delays $direction $port $side] &&
            [lindex [dict get $delays $direction $port $side] 0] ne $clock} {
          puts "FAIL $port has $side delays on two clocks, which the shell does not carry"
          exit 1
        }
        dict set delays $direction $port $side [list $clock $time]
      }
    }
  }
  set file [open $delays_file.part w]
  set count 0
  dict for {direction ports} $delays {
    dict for {port sides} $ports {
      dict for {side entry} $sides {
        puts $file [format "%s %s %s %s %.6f" $direction $port $side {*}$entry]
        incr count
      }
    }
  }
  puts $file "end of delays, $count lines"
  close $file
  file rename -force $delays_file.part $delays_file
} else {
  source [file join [file dirname [info script]] without_warnings.tcl]
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set kit $::env(FLAT_KIT)
  set work $::env(FLAT_SHELL_DIR)
  file mkdir $work

  # LIBRARIES
  # The standard cells give the constraints' input driver.
  set voltage [dict get {slow 1p08V_125C fast 1p32V_m40C} $corner]
  read_liberty $kit/lib/sg13g2_stdcell_${corner}_${voltage}.lib
  without_warnings "reading the top's timing view" {read_liberty $::env(FLAT_TOP_LIBERTY)}
  set cells [get_lib_cells -quiet */ceroxylon]
  if {[llength $cells] != 1} {
    puts "FAIL $::env(FLAT_TOP_LIBERTY) holds [llength $cells] cells named ceroxylon"
    exit 1
  }

  # SHELL
  # A module with the view's signal pins as its ports, each wired to the
  # pin of the same name. The supply pins stay open.
  set buses {}
  set scalars {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    if {$name in {VDD VSS}} continue
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
      dict lappend buses $bus $index
      dict set directions $bus [get_property $pin direction]
    } elseif {![$pin is_bus]} {
      lappend scalars $name
      dict set directions $name [get_property $pin direction]
    }
  }
  set ports [concat $scalars [dict keys $buses]]
  set shell $work/ceroxylon_shell.v
  set file [open $shell w]
  puts $file "module ceroxylon_shell ([join $ports {, }]);"
  foreach name $ports {
    set range ""
    if {[dict exists $buses $name]} {
      set indices [dict get $buses $name]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $file "  [dict get $directions $name] $range$name;"
  }
  puts $file "  ceroxylon u_ceroxylon ([join [lmap name $ports {format .%s(%s) $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  without_warnings "reading the shell" {read_verilog $shell}
  without_warnings "linking the shell" {link_design -no_black_boxes ceroxylon_shell}

  # CONSTRAINTS
  # The mode's SDC, then the flat run's port delays in place of its own,
  # which have no reference register here.
  set ::SIGNOFF_MODE $mode
  without_warnings "reading $::env(FLAT_SDC)" {source $::env(FLAT_SDC)}
  set file [open $delays_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {![regexp {^end of delays, (\d+) lines$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
    puts "FAIL $delays_file is cut short"
    exit 1
  }
  without_warnings "setting the port delays" {
    foreach line [lrange $::lines 0 end-1] {
      lassign $line direction port side clock time
      set_${direction}_delay -clock [get_clocks $clock] -$side $time [get_ports $port]
    }
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
}

# TABLE
# A row for each port, launching clock and capturing clock. Paths that end
# at no clock (a reset's bound into a pin that case analysis leaves without
# a load) have no check in a timing model and are left out.
suppress_msg 1010
set side [dict get {slow max fast min} $corner]
set clocks [all_clocks]
set clock_ports [get_ports [lmap clock $clocks {get_full_name [get_property $clock sources]}]]
set rows {}
proc keep {direction path} {
  global rows
  if {[get_property $path endpoint_clock] eq "NULL"} return
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set port [get_full_name [expr {$direction eq "input" ? $start : $end}]]
  set key [list $port $direction [get_full_name [get_property $path startpoint_clock]] \
    [get_full_name [get_property $path endpoint_clock]]]
  set slack [get_property $path slack]
  if {![dict exists $rows $key] || $slack < [lindex [dict get $rows $key] 0]} {
    dict set rows $key [list $slack [get_full_name $start] [get_full_name $end]]
  }
}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] >= 0} continue
  foreach clock $clocks {
    foreach path [find_timing_paths -from $port -to $clock -path_delay $side] {
      keep input $path
    }
  }
}
foreach clock $clocks {
  foreach path [find_timing_paths -from $clock -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    keep output $path
  }
}

set file [open $table.part w]
puts $file "# mode $mode, corner $corner, [expr {$flat ? "flat" : "view"}], path_delay $side"
dict for {key value} $rows {
  puts $file [format "%s %s %s %s %.4f %s %s" {*}$key {*}$value]
}
puts $file "end of table, [dict size $rows] rows"
close $file
file rename -force $table.part $table
