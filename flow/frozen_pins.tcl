# FROZEN PINS
# The level's signal pins are placed exactly as in the committed pins and
# outline file (make frozen-pins), which holds release 1.0's pins, so that
# the neighbours' pin order stays valid whatever the placement does. Supply
# pins are left to the grid.
proc read_frozen_pins {def} {
  set file [open $def]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set inside 0
  set name ""
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^PINS \d+ ;} $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {$line eq "END PINS"} break
    if {[regexp {^- (\S+) \+ NET \S+(.*)$} $line -> pin rest]} {
      set name [expr {[string match "*+ SPECIAL*" $rest] ? "" : $pin}]
      set shape {}
    } elseif {$name eq "" || $line eq "+ PORT"} {
      continue
    } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
      if {[llength $shape]} {
        error "frozen pins: $name has more than one shape in $def"
      }
      set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> status x y orient]} {
      if {$orient ne "N" || ![llength $shape]} {
        error "frozen pins: $name has orientation $orient or no shape in $def"
      }
      dict set pins $name [list $status $x $y {*}$shape]
      set name ""
    } else {
      error "frozen pins: unparsed line in $def: $line"
    }
  }
  if {![dict size $pins]} {
    error "frozen pins: no signal pin in $def"
  }
  return $pins
}

proc place_frozen_pins {def} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set pins [read_frozen_pins $def]
  dict for {name pin} $pins {
    lassign $pin status x y layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "frozen pins: $name of $def is no port of the design"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "frozen pins: no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus $status
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "frozen pins: [llength $missing] ports have no pin in $def, first [lindex $missing 0]"
  }
  puts "frozen pins: [dict size $pins] pins placed from [file tail $def]"
}
