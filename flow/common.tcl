set root [file normalize [file join [file dirname [info script]] ..]]
set design $::env(FLOW_DESIGN)
set kit $root/build/kit/ihp-sg13g2
set work $root/build/flow/$design
set reports $work/reports
file mkdir $reports
source $root/flow/$design/settings.tcl

# LIBRARIES
# Stages time the slow and the fast corner together. A session that writes
# timing views loads one corner alone (FLOW_CORNERS), so that no view takes
# another corner's delays.
set cell_liberty [dict create \
  slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $cell_liberty $corner]
  foreach file [dict get $macro_liberty $corner] {
    read_liberty -corner $corner $file
  }
}

# CELLS
# The platform's list, set in each stage once a design is loaded: the clock
# gates stay where the RTL placed them, and the resizer never picks one.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Yosys ties constant pins, the reset pins of flops without a reset among
# them, to one tie cell each. Every load gets its own tie cell, so that no
# tie net spans the block. The new cells are left unplaced for the placer.
proc repair_ties {} {
  foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      $inst setPlacementStatus NONE
    }
  }
}

# Yosys leaves a buffer on most nets. They are removed after synthesis and
# the resizer buffers again at placement, where wire loads are known. The
# cell count and area without them go to the reports.
proc remove_abc_buffers {} {
  global reports
  remove_buffers
  set block [ord::get_db_block]
  set cells 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set area [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
  set file [open $reports/synth_cells.txt w]
  puts $file [format "cells %d\narea_um2 %.0f" $cells $area]
  close $file
  puts [format "standard cells without ABC buffers: %d, %.0f um2" $cells $area]
}

# Metal1 to Metal5 follow the cells' grid of 0.48 um across and 0.42 um up,
# which the platform's tracks miss.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# An STA warning while the constraints are read means a name that matches
# nothing or a command that did not apply, so the stage stops on it.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "reading $sdc gave [llength $warnings] warning(s):\n[join $warnings \n]"
  }
}

# CHECKS
proc require_constrained {report} {
  utl::teeStringBegin
  set clean [check_setup -verbose]
  set log [utl::teeStringEnd]
  set file [open $report w]
  puts $file $log
  close $file
  if {!$clean} {
    error "check_setup is not clean, see $report"
  }
}

# Macros inside the core, on the grid and apart
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {[$other getName] > $name &&
          [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
          [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
}

# Every supply pin must be on a net, and each supply net must reach every
# pin from the block's own supply pins.
proc require_supplies {} {
  global reports
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pin(s) on no net, first [lindex $loose 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/grid_$net.rpt
  }
}

# Buffers that the resizer adds belong to no fence. Each one that was placed
# inside a fence joins it, so that legalisation keeps it there.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend fences [lindex [$region getGroups] 0] [lindex [$region getBoundaries] 0]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {group boundary} $fences {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_fences: $joined cells joined a fence"
}

# A reset or scan enable reaches every flop through the buffer tree that
# repair_design builds, mostly of sg13g2_buf_1, whose slew at fanout 8 took
# about 0.6 ns a stage. Each buffer of the tree below the named ports or nets
# that is weaker than the given master is swapped for it.
proc strengthen_trees {names master} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $master]
  set queue {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [$block findNet $name]}]
    if {$net eq "NULL" || $net eq ""} {
      error "no net named $name"
    }
    lappend queue $net
  }
  set swapped 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_\d+$} $name]} continue
      if {[[$inst getMaster] getWidth] < [$strong getWidth]} {
        $inst swapMaster $strong
        incr swapped
      }
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  puts "strengthen_trees: $swapped buffers swapped for $master"
}

# The tree builder names its buffers and nets after the clock net that they
# serve, with the slash of a module's net escaped (clkbuf_0_u_store\/row_clk).
# The SPEF writer drops the escape, so no session found their wires again
# (STA-1648), and the gated trees were timed on pin loads alone. Such names
# take an underscore for the slash.
proc plain_names {} {
  set renamed 0
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
      $object rename [string map {"\\/" _} $name]
      incr renamed
    }
  }
  puts "plain_names: $renamed cells and nets renamed"
}

# Setup repair can string dozens of rebuffer cells one after another on a
# path that it then fails to mend: a chain of 35 put 4 ns into one
# accumulator input at the partition's global route. Chains of the given
# length or more, each buffer the only load of the one before, are removed.
proc remove_buffer_chains {length} {
  set block [ord::get_db_block]
  set next [dict create]
  set chained [dict create]
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      dict set next [$inst getName] [[[lindex $loads 0] getInst] getName]
      dict set chained [[[lindex $loads 0] getInst] getName] 1
    }
  }
  set names {}
  dict for {head successor} $next {
    if {[dict exists $chained $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $length} {
      lappend names {*}$chain
    }
  }
  puts "remove_buffer_chains: [llength $names] buffers in chains of $length or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}
