# DETAILED ROUTE
# An old report is removed first, so that a route that stops early cannot
# be judged by it.
proc route_in_detail {stage} {
  global reports route_iterations
  file delete $reports/${stage}_drc.rpt
  detailed_route \
    -output_drc $reports/${stage}_drc.rpt \
    -output_maze $reports/${stage}_maze.log \
    -droute_end_iter $route_iterations \
    -verbose 1
}

# Markers in the router's last report
proc router_violations {stage} {
  global reports
  if {![file exists $reports/${stage}_drc.rpt]} {
    error "the router wrote no $reports/${stage}_drc.rpt"
  }
  set file [open $reports/${stage}_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Masters and places of the cells and the pins of each net, by name
proc layout_state {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getOrigin]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return [dict create masters $masters places $places pins $pins]
}

proc net_pins {net} {
  set names [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
  lappend names {*}[lmap term [$net getBTerms] {$term getName}]
  return [lsort $names]
}

# Nets whose pins changed since the given layout state, or sit on a cell
# that was added, resized or moved since then
proc changed_nets {state} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state masters $name] &&
        [dict get $state masters $name] eq [[$inst getMaster] getName] &&
        [dict get $state places $name] eq [$inst getOrigin]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set name [$net getName]
    if {![dict exists $state pins $name] || [dict get $state pins $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return [dict values $changed]
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Every placed cell that still has its master of the given layout state is
# locked while the legaliser runs and placed again after it, so that only
# cells added or resized since then move. A legaliser that moved routed
# cells left their wires behind, and the router kept them as open nets. In a
# full fence a resized flop found no site among locked cells (DPL-0017), so
# a second pass frees the cells within the given distance (um) of every
# added or resized one, and changed_nets then reroutes those that moved.
proc legalise_new_cells {state {free_distance 0}} {
  global legalise_distance
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $free_distance]
  set new {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state masters $name] || [dict get $state masters $name] ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      lappend new [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $state masters $name] ||
        [dict get $state masters $name] ne [[$inst getMaster] getName]} continue
    if {$reach > 0} {
      set box [$inst getBBox]
      if {[near_any [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $new $reach]} continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  join_fences
  set failed [catch {
    if {[info exists legalise_distance]} {
      detailed_placement -max_displacement $legalise_distance
    } else {
      detailed_placement
    }
  } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
  }
}

proc near_any {box boxes reach} {
  lassign $box left bottom right top
  foreach other $boxes {
    lassign $other other_left other_bottom other_right other_top
    if {$right + $reach > $other_left && $other_right + $reach > $left &&
        $top + $reach > $other_bottom && $other_top + $reach > $bottom} {
      return 1
    }
  }
  return 0
}

# ANTENNAS
# A diode that the routed nets still need takes the place of fill, so the
# fill is removed for each round and placed again. The legaliser can move a
# diode off the guide that repair_antennas gave its net, so every net whose
# pins moved is routed again from a new guide.
proc antenna_round {stage} {
  global antenna_cell antenna_ratio_margin fill_cells
  remove_fillers
  set before [layout_state]
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  set placed [layout_state]
  global_route -start_incremental
  legalise_new_cells $before
  set destroyed [destroy_wires [changed_nets $placed]]
  global_route -end_incremental
  puts "antenna round: wires of $destroyed nets with moved pins routed again"
  filler_placement $fill_cells
  global_connect
  route_in_detail $stage
}
