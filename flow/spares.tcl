# SPARE CELLS
# Clusters on a square grid over the core, each at the free row nearest to
# its grid point, for metal-only ECOs after tape-out. Rows within the
# keep-out of a macro carry its pin wiring and get no cluster. The gates have their
# inputs tied low and are dont_touch, so that no repair takes them. A spare
# flop of each clock domain that has flops within one pitch sits on that
# domain's clock root, so the tree builder gives it a leaf like any other
# sink. The flops stay free of dont_touch (a dont_touch sink stops the tree
# builder) and off the scan chains, with data, scan and enable tied low and
# the reset tied high.
set spare_gates {
  inv_0 sg13g2_inv_2
  inv_1 sg13g2_inv_2
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  mux2 sg13g2_mux2_1
  buf sg13g2_buf_4
}
set spare_flop sg13g2_sdfrbpq_1

proc spare_blockages {keepout} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Clock root of each domain: the net from the domain's port that carries the
# most flop clock pins, which is the ungated trunk.
proc spare_clock_roots {clocks} {
  set block [ord::get_db_block]
  set roots {}
  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "spares: no clock port $clock"
    }
    set queue [list [$bterm getNet]]
    set best NULL
    set best_count 0
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set count 0
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} $master]} {
          incr count
        } elseif {[$term isInputSignal] && [regexp {^sg13g2_buf_\d+$} $master]} {
          set next [[$inst findITerm X] getNet]
          if {$next ne "NULL"} {
            lappend queue $next
          }
        }
      }
      if {$count > $best_count} {
        set best $net
        set best_count $count
      }
    }
    if {$best eq "NULL"} {
      error "spares: no flop hangs on the clock $clock"
    }
    dict set roots $clock $best
  }
  return $roots
}

# Flop positions of each domain, taken from the flops on each root's tree.
proc spare_domain_flops {roots} {
  set positions {}
  dict for {clock root} $roots {
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
          dict lappend positions $clock [$inst getLocation]
        } elseif {[regexp {^sg13g2_(buf_\d+|s?lgcp_1)$} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  return $positions
}

proc spare_connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $pin"
  }
  $term connect $net
}

proc add_spares {pitch_um keepout_um min_share clocks report} {
  global spare_gates spare_flop
  set db [ord::get_db]
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu $pitch_um]
  set core [$block getCoreArea]
  set boxes [spare_blockages [ord::microns_to_dbu $keepout_um]]
  set roots [spare_clock_roots $clocks]
  set flop_positions [spare_domain_flops $roots]

  # ROWS
  # Each grid point takes the nearest row within half a pitch that has a
  # free spot at the point's x, or lies inside it.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box dy]]
  }
  set sites {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set best ""
      set best_distance [expr {$pitch / 2}]
      foreach row $rows {
        lassign $row row_y row_x0 row_x1 height
        set distance [expr {abs($row_y + $height / 2 - $y)}]
        if {$distance > $best_distance || $x < $row_x0 || $x >= $row_x1} continue
        if {[spare_inside $x [expr {$row_y + $height / 2}] $boxes]} continue
        set best [list $x $row_y]
        set best_distance $distance
      }
      if {$best ne ""} {
        lappend sites $best
      }
    }
  }
  if {![llength $sites]} {
    error "spares: no free row under any grid point"
  }

  # CLUSTERS
  set index 0
  set cells 0
  set area 0.0
  set flops {}
  foreach site $sites {
    lassign $site x y
    set prefix spare_$index
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo]
    set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
    spare_connect $tie_low L_LO $low
    spare_connect $tie_high L_HI $high
    set members [list $tie_low $tie_high]
    foreach {name master_name} $spare_gates {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $low
        }
      }
      lappend members $inst
    }
    foreach clock $clocks {
      set present 0
      foreach position [expr {[dict exists $flop_positions $clock] ? [dict get $flop_positions $clock] : {}}] {
        lassign $position flop_x flop_y
        if {abs($flop_x - $x) <= $pitch && abs($flop_y - $y) <= $pitch} {
          set present 1
          break
        }
      }
      if {!$present} continue
      set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_flop_$clock]
      spare_connect $flop D $low
      spare_connect $flop SCD $low
      spare_connect $flop SCE $low
      spare_connect $flop RESET_B $high
      spare_connect $flop CLK [dict get $roots $clock]
      lappend members $flop
      lappend flops $flop
    }
    set offset 0
    foreach inst $members {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set master [$inst getMaster]
      set offset [expr {$offset + [$master getWidth]}]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr cells
    }
    incr index
  }

  # The supply pins are joined before dont_touch is set, because
  # global_connect skips dont_touch cells.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [lsearch -exact $flops $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }

  # SPACING AND SHARE
  set gap 0
  foreach site $sites {
    lassign $site x y
    set nearest ""
    foreach other $sites {
      if {$other eq $site} continue
      lassign $other other_x other_y
      set distance [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      set gap [expr {max($gap, $nearest)}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set share [expr {$area / $cell_area}]
  set file [open $report w]
  puts $file "cluster x_um y_um"
  set index 0
  foreach site $sites {
    lassign $site x y
    puts $file [format "spare_%d %.2f %.2f" $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
  }
  close $file
  set figures [dict create spare_clusters [llength $sites] spare_cells $cells spare_flops [llength $flops] \
    spare_area_um2 [format %.0f [expr {$area / $micron2}]] spare_share [format %.4f $share] \
    spare_nearest_max_um [format %.1f [ord::dbu_to_microns [expr {round($gap)}]]]]
  puts "spares: $figures"
  if {[llength $sites] > 1 && $gap > $pitch} {
    error "spares: a cluster lies [ord::dbu_to_microns [expr {round($gap)}]] um from its nearest neighbour, over the pitch"
  }
  if {$share < $min_share} {
    error "spares: [format %.2f [expr {100 * $share}]]% of the cell area, under [expr {100 * $min_share}]%"
  }
  return $figures
}
