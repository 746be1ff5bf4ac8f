set root [file normalize [file join [file dirname [info script]] .. ..]]
set kit $root/build/kit/ihp-sg13g2
set views $::env(READ_BACK_VIEWS)
set netlist $::env(READ_BACK_NETLIST)
set work $::env(READ_BACK_WORK)
file mkdir $work
set faults 0

proc judge {ok item detail} {
  global faults
  if {$ok} {
    puts "PASS $item"
  } else {
    puts "FAIL $item: $detail"
    incr faults
  }
}

# A committed view over 1 MB is gzipped, and is unpacked into the work
# folder for the readers.
proc view {level name} {
  global views work
  set path $views/$level/$name
  if {[file exists $path]} {
    return $path
  }
  if {![file exists $path.gz]} {
    error "no view $path or $path.gz"
  }
  exec gzip -dc $path.gz > $work/$name
  return $work/$name
}

proc first {names} {
  return [join [lrange [lsort $names] 0 4] ", "][expr {[llength $names] > 5 ? " ..." : ""}]
}

# LIBRARIES
set corners {slow typ fast}
set cell_liberty [dict create \
  slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef [view cx_pair cx_pair.lef]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $cell_liberty $corner]
  read_liberty -corner $corner [view cx_pair cx_pair_$corner.lib]
}

# LINK
# The top's netlist, with the partition as a black box of the views above.
utl::teeStringBegin
set failed [catch {
  read_verilog $netlist
  link_design ceroxylon
} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
judge [expr {!$failed && ![llength $warnings]}] link \
  [expr {$failed ? $message : "[llength $warnings] warning(s), first [lindex $warnings 0]"}]
if {$failed} {
  puts "read-back: FAIL, the netlist does not link"
  exit 1
}
set block [ord::get_db_block]

# PINS
# Each abstract's signal and supply pins against its Liberty cell at every
# corner, and the top's against the ports of its netlist. The timing models
# declare VDD and VSS as plain input pins, so a supply pin is matched by
# name alone.
proc lef_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set direction supply
    }
    dict set pins [$mterm getName] $direction
  }
  return $pins
}

proc liberty_pins {cell} {
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} continue
    set direction [get_property $pin direction]
    if {[$pin is_pwr_gnd]} {
      set direction supply
    }
    dict set pins [get_name $pin] $direction
  }
  return $pins
}

proc compare_pins {item expected found what} {
  set missing [lmap name [dict keys $expected] {expr {[dict exists $found $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $found] {expr {[dict exists $expected $name] ? [continue] : $name}}]
  set turned {}
  dict for {name direction} $expected {
    if {$direction eq "supply"} continue
    if {[dict exists $found $name] && [dict get $found $name] ne $direction} {
      lappend turned "$name $direction/[dict get $found $name]"
    }
  }
  set detail {}
  if {[llength $missing]} { lappend detail "[llength $missing] missing in $what ([first $missing])" }
  if {[llength $extra]} { lappend detail "[llength $extra] only in $what ([first $extra])" }
  if {[llength $turned]} { lappend detail "[llength $turned] of other direction ([first $turned])" }
  judge [expr {![llength $detail]}] $item [join $detail "; "]
}

set pair [[ord::get_db] findMaster cx_pair]
foreach corner $corners {
  set cell [get_lib_cells -quiet cx_pair_$corner/cx_pair]
  if {![llength $cell]} {
    judge 0 pins:cx_pair:$corner "no cell cx_pair in cx_pair_$corner.lib"
    continue
  }
  compare_pins pins:cx_pair:$corner [lef_pins $pair] [liberty_pins $cell] "the Liberty"
}

read_lef -library [view ceroxylon ceroxylon.lef]
set top [[ord::get_db] findMaster ceroxylon]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set signal_pins [dict filter [lef_pins $top] script {name direction} {expr {$direction ne "supply"}}]
compare_pins pins:ceroxylon:netlist $signal_pins $ports "the netlist"
foreach mode {func shift} {
  foreach corner $corners {
    set library ceroxylon_${mode}_$corner
    read_liberty -corner $corner [view ceroxylon $library.lib]
    set cell [get_lib_cells -quiet $library/ceroxylon]
    if {![llength $cell]} {
      judge 0 pins:ceroxylon:$mode:$corner "no cell ceroxylon in $library.lib"
      continue
    }
    compare_pins pins:ceroxylon:$mode:$corner [lef_pins $top] [liberty_pins $cell] "the Liberty"
  }
}

# CONNECTIONS
# A pin that the netlist names but the abstract lacks is dropped at link
# without a message, so every partition pin must be on a net and every net
# must have a driver and a load.
set instances 0
set loose {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $pair} continue
  incr instances
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {$instances == 4 && ![llength $loose]}] connections:partitions \
  "$instances partitions, [llength $loose] pins on no net ([first $loose])"
set undriven {}
set unloaded {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {!$drivers} { lappend undriven [$net getName] }
  if {!$loads} { lappend unloaded [$net getName] }
}
judge [expr {![llength $undriven]}] connections:drivers "[llength $undriven] nets without a driver ([first $undriven])"
judge [expr {![llength $unloaded]}] connections:loads "[llength $unloaded] nets without a load ([first $unloaded])"

# CONSTRAINTS
# Every object that the hand-off SDC names must be found in the netlist.
foreach mode {func shift} {
  utl::teeStringBegin
  set failed [catch {read_sdc [view ceroxylon ceroxylon_$mode.sdc]} message]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
  judge [expr {!$failed && ![llength $warnings]}] sdc:ceroxylon:$mode \
    [expr {$failed ? $message : "[llength $warnings] warning(s), first [lindex $warnings 0]"}]
}

# ANTENNA FIGURES
# The top's router and antenna check need the gate and diffusion area
# behind each signal pin of an abstract.
foreach level {cx_pair ceroxylon} {
  set bare {}
  set signal 0
  set channel [open [view $level $level.lef]]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set name [lindex $words 1]
        set supply 0
        set figures 0
      }
      USE {
        if {[lindex $words 1] in {POWER GROUND}} { set supply 1 }
      }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        incr figures
      }
      END {
        if {[info exists name] && [lindex $words 1] eq $name} {
          if {!$supply} {
            incr signal
            if {!$figures} { lappend bare $name }
          }
          unset name
        }
      }
    }
  }
  close $channel
  judge [expr {$signal > 0 && ![llength $bare]}] antenna:$level \
    "[llength $bare] of $signal signal pins without gate or diffusion area ([first $bare])"
}

puts "read-back: [expr {$faults ? "FAIL, $faults item(s)" : "PASS"}]"
exit [expr {$faults ? 1 : 0}]
