source [file join [file dirname [info script]] .. common.tcl]
source $root/flow/parasitics.tcl
source $root/flow/handoff/header.tcl

# One session a mode and corner: the model takes the constants, exceptions
# and clocks of one sign-off mode, and no other corner's delays.
if {[llength $corners] != 1} {
  error "model.tcl needs exactly one corner in FLOW_CORNERS"
}
set corner [lindex $corners 0]
set mode $::env(SIGNOFF_MODE)
set database $work/final.odb
set handoff $::env(HANDOFF_DIR)/$design
set spef $handoff/${design}_$corner.spef
if {![file exists $spef]} {
  error "no $spef: corner.tcl writes it first"
}

read_db $database
source $root/flow/rc.tcl

# CONSTRAINTS
# The model is cut at the clock pins, so the port delays keep the clock's
# edge instead of a reference register (::clock_tree_built unset). The
# delays below are replaced for the search of the setup and hold values,
# which OpenSTA allows only without a reference pin. Each input takes the
# slew of its driver, taken by corner.tcl, and not the driver, whose delay
# the model would add to every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints $root/constraints/$design.sdc
set models $::env(HANDOFF_DIR)/models
set channel [open $models/${design}_${corner}_slews.txt]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || $line eq ""} continue
  lassign $line port max_rise max_fall min_rise min_fall
  set_input_transition -max -rise $max_rise [get_ports $port]
  set_input_transition -max -fall $max_fall [get_ports $port]
  set_input_transition -min -rise $min_rise [get_ports $port]
  set_input_transition -min -fall $min_fall [get_ports $port]
}
close $channel
set_propagated_clock [all_clocks]
set work $handoff
read_parasitics $design

# TIMING MODEL
set library ${design}_${mode}_$corner
set liberty $handoff/$library.lib
write_timing_model -library_name $library $liberty

# SETUP AND HOLD VALUES
# write_timing_model takes each input's value to a clock from the
# underated delays: data arrival less clock latency plus the library's
# setup (for hold, the reverse), worst over the clock's registers. Each is
# raised here to what the mode's derates give. Every input is launched at
# its own clock with no delay, so that the exceptions apply as in the mode.
# Under a bound with -ignore_clock_latency (resets and crossings) flat
# timing leaves the capturing latency out, and the value does too, because
# the shell or chip that reads the model applies the same bound.
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set launches {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] >= 0} continue
  set paths [find_timing_paths -from $port -path_delay min_max]
  if {[llength $paths]} {
    dict set launches [get_full_name $port] [get_full_name [get_property [lindex $paths 0] startpoint_clock]]
  }
}
dict for {name clock} $launches {
  set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
}

proc check_values {launches bounded_latency} {
  set values {}
  dict for {name launch} $launches {
    foreach {check side} {setup max hold min} {
      foreach path [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        # A path that ends at no clock (a pin left without a load by case
        # analysis) has no check to model.
        if {[get_property $path endpoint_clock] eq "NULL"} continue
        set clock [get_full_name [get_property $path endpoint_clock]]
        set data [sta::time_sta_ui [$path data_arrival_time]]
        set latency [sta::time_sta_ui [$path target_clk_delay]]
        set margin [sta::time_sta_ui [$path margin]]
        if {[$path is_path_delay] && !$bounded_latency} {
          set latency 0.0
        }
        set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {![dict exists $values $name $clock $check] || $value > [dict get $values $name $clock $check]} {
          dict set values $name $clock $check $value
        }
      }
    }
  }
  return $values
}

set derated [check_values $launches 0]
foreach kind {-cell_delay -cell_check -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
set modelled [check_values $launches 1]
set shifts {}
dict for {name clocks} $derated {
  dict for {clock checks} $clocks {
    dict for {check value} $checks {
      if {![dict exists $modelled $name $clock $check]} {
        error "$name has a $check check to $clock with the derates and none without"
      }
      dict set shifts $name $clock $check [expr {$value - [dict get $modelled $name $clock $check]}]
    }
  }
}

# Each shift goes into every value of the pin's setup or hold group (a
# reset's recovery or removal counts as its setup or hold) for that clock.
# The session stops on a shift without its group, on a value that does
# not parse, and where the worst value written differs from the one
# worked out above by more than a picosecond.
set channel [open $liberty]
set lines [split [read $channel] \n]
close $channel
set pin ""
set clock ""
set check ""
set written {}
set changed 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set clock ""
    set check ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold|recovery|removal)_(rising|falling)\s*;} $line -> kind]} {
    set check [dict get {setup setup hold hold recovery setup removal hold} $kind]
  } elseif {[regexp {^\s*timing_type\s*:} $line]} {
    set check ""
  } elseif {$check ne "" && [dict exists $shifts $pin $clock $check] &&
            [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
    set shift [dict get $shifts $pin $clock $check]
    set values {}
    foreach value [split $numbers ,] {
      set value [string trim $value]
      if {![string is double -strict $value]} {
        error "unparsed value '$value' of $pin ($check to $clock) in $liberty"
      }
      if {![dict exists $written $pin $clock $check] || $value > [dict get $written $pin $clock $check]} {
        dict set written $pin $clock $check $value
      }
      lappend values [format %.5f [expr {$value + $shift}]]
    }
    set line "$head[join $values {, }]$tail"
    incr changed
  }
  lappend out $line
}
dict for {name clocks} $shifts {
  dict for {clock checks} $clocks {
    dict for {check shift} $checks {
      if {![dict exists $written $name $clock $check]} {
        error "$name has a $check shift of $shift ns to $clock and no $check values in $liberty"
      }
      set expected [dict get $modelled $name $clock $check]
      if {abs([dict get $written $name $clock $check] - $expected) > 0.001} {
        error "$name: $check value to $clock is [dict get $written $name $clock $check] in $liberty, worked out as $expected"
      }
    }
  }
}
set channel [open $liberty w]
puts -nonewline $channel [join $out \n]
close $channel

# The shifts are listed beside the hand-off, whose folder holds views only.
set report [open $models/${library}_shifts.txt w]
puts $report "# input clock setup hold (ns added to the values of $library.lib)"
foreach name [lsort -dictionary [dict keys $shifts]] {
  dict for {clock checks} [dict get $shifts $name] {
    set line "$name $clock"
    foreach check {setup hold} {
      if {[dict exists $checks $check]} {
        append line [format " %.4f" [dict get $checks $check]]
      } else {
        append line " none"
      }
    }
    puts $report $line
  }
}
close $report
puts "model.tcl: $changed values shifted on [dict size $shifts] inputs"

write_header $liberty [header_lines [info script] $database \
  "mode $mode, corner $corner, constraints/$design.sdc as sign-off reads it," \
  "inputs at their driver's slew (models/${design}_${corner}_slews.txt) and without the driver," \
  "setup and hold values raised as listed in models/${library}_shifts.txt, wires from [file tail $spef]"]
