set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/handoff/header.tcl

set database $root/build/flow/ceroxylon/final.odb
set handoff $::env(HANDOFF_DIR)/ceroxylon
set sdc $handoff/ceroxylon_func.sdc
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# CLOCKS
# Each port's clock is the one of its input or output delay in the
# functional constraints of the hand-off, and a clock port's is its own.
# The written SDC is read in an interpreter of its own that knows only the
# commands naming a clock and a port.
set parser [interp create -safe]
$parser eval {
  set clocks {}
  proc unknown {args} {}
  proc get_ports {args} { return [lindex $args end] }
  proc get_clocks {args} { return [lindex $args end] }
  proc get_pins {args} { return {} }
  proc note {ports clock} {
    global clocks
    foreach port $ports {
      if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} {
        dict lappend clocks $port $clock
      }
    }
  }
  proc create_clock {args} {
    note [lindex $args end] [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  }
  proc set_input_delay {args} {
    note [lindex $args end] [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  }
  interp alias {} set_output_delay {} set_input_delay
}
set channel [open $sdc]
$parser eval [read $channel]
close $channel
set clocks [$parser eval {set clocks}]
interp delete $parser

# EDGES
# Signal ports only: the supplies reach the neighbours through the grid.
proc um {dbu} {
  return [format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
set edges {north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $clocks $name]} {
    error "$name has no clock in [relative_path $sdc]"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  dict lappend edges $edge [list $x $y $name [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [join [dict get $clocks $name] " "]]
}

# PIN ORDER
set neighbours {north "transmit PCS" south "receive equalizer"}
dict for {edge ports} $edges {
  if {![llength $ports]} {
    error "no signal port on the $edge edge"
  }
  set path $handoff/pin_order_$edge.csv
  set channel [open $path w]
  puts $channel "index,port,x_um,y_um,layer,direction,clock"
  set index 0
  foreach port [lsort -real -index 0 $ports] {
    lassign $port x y name direction layer clock
    puts $channel [join [list [incr index] $name [um $x] [um $y] $layer $direction $clock] ,]
  }
  close $channel
  write_header $path [header_lines [info script] $database \
    "[string totitle $edge] edge, towards the [dict get $neighbours $edge]: every signal port from west to east," \
    "pin centres in um from the die's lower left corner, clocks from [relative_path $sdc]"]
  puts "pin order: $index ports on the $edge edge in [relative_path $path]"
}
