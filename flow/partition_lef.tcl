# The partition's abstract obstructs Metal1 to TopMetal1 over the whole die.
# write_abstract_lef bloats only what is drawn, which reaches the die's side
# edges once the partition is routed and stops 1.92 um short before, so the
# top routed against an earlier abstract put wires on the routed partition's
# Metal2. No pin sits on a side edge.
proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set die [[ord::get_db_block] getDieArea]
  set width [format %.3f [ord::dbu_to_microns [$die xMax]]]
  set file [open $path]
  set text [read $file]
  close $file
  set obstruction [string range $text [string first "\n  OBS" $text] end]
  regsub -all {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $obstruction "RECT 0 \\1 $width \\2 ;" widened
  set text [string replace $text [string first "\n  OBS" $text] end $widened]
  set file [open $path w]
  puts -nonewline $file [add_pin_antennas $text]
  close $file
}

# ANTENNA FIGURES
# write_abstract_lef gives the pins no antenna figures, so the top's antenna
# check saw no gate behind an input and no driver behind an output. Each pin
# takes the gate area of the cells that its net reaches inside and the
# diffusion area of its driver and diodes, from the cells' own LEF figures.
proc antenna_area {figures key kind} {
  if {[dict exists $figures $key $kind]} {
    return [dict get $figures $key $kind]
  }
  return 0.0
}

proc cell_antennas {} {
  global kit macro_lefs
  set figures [dict create]
  foreach path [concat [list $kit/lef/sg13g2_stdcell.lef] $macro_lefs] {
    set file [open $path]
    set macro ""
    set pin ""
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        dict set figures $macro/$pin $kind [expr {[antenna_area $figures $macro/$pin $kind] + $area}]
      }
    }
    close $file
  }
  return $figures
}

proc add_pin_antennas {text} {
  set cells [cell_antennas]
  set pins [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set gate 0.0
    set diff 0.0
    foreach term [$net getITerms] {
      set key "[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]"
      set gate [expr {$gate + [antenna_area $cells $key GATE]}]
      set diff [expr {$diff + [antenna_area $cells $key DIFF]}]
    }
    dict set pins [$bterm getName] [list $gate $diff]
  }
  set lines {}
  set pin ""
  set written 0
  foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
    if {$pin ne "" && [regexp {^    USE (SIGNAL|CLOCK) ;$} $line] && [dict exists $pins $pin]} {
      lassign [dict get $pins $pin] gate diff
      if {$gate > 0} {
        lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      if {$diff > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
      }
      incr written
      set pin ""
    }
  }
  if {$written != [dict size $pins]} {
    error "antenna figures for $written of [dict size $pins] signal pins"
  }
  return [join $lines \n]
}
