# MIDDLE MACROS
# Macros 1 and 2 span the west of the partition back to back. They block
# Metal1 to Metal4 and Metal5 runs horizontally over them, so a net with pins
# on both sides of them, west of the column, has no vertical track and must
# detour through the column. The global router seldom finds a detour that
# long and overflows over the macros instead.
proc middle_macros {} {
  set boxes [lsort -integer -index 1 [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMax] [$box yMin] [$box yMax]
  }]]
  if {[llength $boxes] != 4} {
    error "expected four macros, found [llength $boxes]"
  }
  set column_left [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 0}]] + [ord::microns_to_dbu $::macro_halo]}]
  return [list $column_left [lindex $boxes 1 1] [lindex $boxes 2 2]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the given kinds with loads west of the column across the middle
# macros from their driver, as {net driver far-loads}. A driver in the column
# counts too: the shortest tree to loads on both sides still runs over the
# macros.
proc crossing_nets {kinds} {
  lassign [middle_macros] column_left middle_bottom middle_top
  set middle [expr {($middle_bottom + $middle_top) / 2}]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni $kinds} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        lappend loads $term
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [inst_centre [$driver getInst]] x y
    set north [expr {$y > $middle}]
    set far {}
    foreach term $loads {
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$term getBBox]
        set x [$box xMin]
        set y [$box yMin]
      } else {
        lassign [inst_centre $inst] x y
      }
      if {$x < $column_left && ($y > $middle) != $north} {
        lappend far $term
      }
    }
    if {[llength $far]} {
      lappend found [list $net $driver $far]
    }
  }
  return $found
}

# Each crossing net keeps its near loads, and its far loads move to a buffer
# of their own, 60 um into the column beyond the junction and just past the
# macros on their side. The net then runs east along one band and the new one
# west along the other.
proc split_crossing_nets {kinds master prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  lassign [middle_macros] column_left middle_bottom middle_top
  set north_mouth [expr {$middle_top + [ord::microns_to_dbu 20]}]
  set south_mouth [expr {$middle_bottom - [ord::microns_to_dbu 20]}]
  set middle [expr {($middle_bottom + $middle_top) / 2}]
  set count 0
  foreach entry [crossing_nets $kinds] {
    lassign $entry net driver far
    set name ${prefix}_$count
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_[incr count]
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$net getSigType]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach term $far {
      $term disconnect
      $term connect $output
    }
    lassign [inst_centre [$driver getInst]] x y
    $buffer setLocation [expr {$column_left + [ord::microns_to_dbu 60]}] [expr {$y > $middle ? $south_mouth : $north_mouth}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "split_crossing_nets: $count [join $kinds /] nets split at the middle macros"
  return $count
}

# Nets still crossing, which stop the stage.
proc require_no_crossing {kinds} {
  set left [crossing_nets $kinds]
  if {[llength $left]} {
    error "[llength $left] nets cross the middle macros, first [[lindex $left 0 0] getName]"
  }
}
