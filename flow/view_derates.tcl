# DERATED TIMING VIEWS
# write_timing_model leaves out the timing derates of the constraints: a
# view written with the early and late derates of 0.95 and 1.05 and one
# written with none are the same file. The top applies its own derates to a
# view's delay arcs (clock to output), as flat timing does to the cells
# behind them, but not to its setup and hold values at the inputs, which
# hold the partition's clock tree and input paths underated. On the routed
# partition, flat timing read hold at the partitions' inputs up to 66 ps
# worse than the top against its views, all of it the derate on the
# partition's clock latency and input paths (u_pair_b/sym_word[3]: 1.136 ns
# of late-derated latency behind the clock pin).
#
# write_derated_model writes the view and then adds to each input's setup
# and hold values what the derates take from that input's worst slack in
# this session. The inputs are timed from the clock's edge at the port
# (input delay 0, no reference register), so that only the partition's own
# paths count.

proc write_derated_model {library file} {
  write_timing_model -library_name $library $file
  set clocks [all_clocks]
  set clock_ports [get_ports -quiet [lmap clock $clocks {get_property [get_property $clock sources] full_name}]]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend inputs $port
    }
  }
  foreach clock $clocks {
    set_input_delay 0.0 -clock $clock $inputs
  }

  set slacks {}
  foreach derated {1 0} {
    if {!$derated} {
      foreach kind {-cell_delay -cell_check -net_delay} {
        set_timing_derate -early $kind 1.0
        set_timing_derate -late $kind 1.0
      }
    }
    foreach port $inputs {
      foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -from $port -path_delay $side]
        if {[llength $paths]} {
          dict set slacks [get_full_name $port] $check $derated [get_property [lindex $paths 0] slack]
        }
      }
    }
  }

  set shifts {}
  dict for {port checks} $slacks {
    dict for {check values} $checks {
      if {[dict exists $values 1] && [dict exists $values 0]} {
        dict set shifts $port $check [expr {[dict get $values 0] - [dict get $values 1]}]
      }
    }
  }
  set changed [add_constraint_shifts $file $shifts]

  set report [open [file rootname $file]_derates.txt w]
  puts $report "# Setup and hold values added to [file tail $file] for the derates (ns), by write_derated_model in flow/view_derates.tcl"
  puts $report "# input setup hold"
  foreach port [lsort [dict keys $shifts]] {
    set line $port
    foreach check {setup hold} {
      if {[dict exists $shifts $port $check]} {
        append line [format " %.4f" [dict get $shifts $port $check]]
      } else {
        append line " none"
      }
    }
    puts $report $line
  }
  close $report
  puts "write_derated_model: $changed constraint values shifted for [dict size $shifts] inputs"
  return $changed
}

# Adds the shift of each input and check to every value of its setup or
# hold groups (recovery or removal for a reset) in the Liberty file. Fails
# on a pin that has a shift and no such group, and on a values line that it
# cannot read.
proc add_constraint_shifts {file shifts} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set pin ""
  set check ""
  set changed 0
  set seen {}
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set check ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold|recovery|removal)_(rising|falling)\s*;} $line -> kind]} {
      # A reset input's recovery and removal are its setup and hold.
      set check [dict get {setup setup hold hold recovery setup removal hold} $kind]
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
      set check ""
    } elseif {$check ne "" && [dict exists $shifts $pin $check] && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
      set shift [dict get $shifts $pin $check]
      set values {}
      foreach value [split $numbers ,] {
        set value [string trim $value]
        if {![string is double -strict $value]} {
          error "add_constraint_shifts: unparsed value '$value' of $pin in $file"
        }
        lappend values [format %.5f [expr {$value + $shift}]]
      }
      set line "$head[join $values {, }]$tail"
      dict set seen $pin $check 1
      incr changed
    }
    lappend out $line
  }
  dict for {pin checks} $shifts {
    dict for {check shift} $checks {
      if {![dict exists $seen $pin $check]} {
        error "add_constraint_shifts: $pin has a $check shift of $shift ns and no $check values in $file"
      }
    }
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $changed
}
