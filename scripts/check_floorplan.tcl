set faults 0
set notes {}

proc judge {ok item detail} {
  global faults
  if {$ok} {
    puts "PASS $item"
  } else {
    puts "FAIL $item: $detail"
    incr faults
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# TARGETS
set north_ports {clk_eng rst_eng_n sym_valid sym_word blk_start scan_en test_mode scan_in scan_out}
set south_ports {err_sign mu_echo mu_next freeze err_delay rep_valid rep_data coef_sat ready}
set supply_ports {VDD VSS}
set sram_master RM_IHPSG13_2P_64x32_c2
set orientations {R0 MX R0 MX}
set utilisation_window {0.50 0.65}
set min_halo_um 5.0
set max_back_to_back_gap_um 7.56
set top_signal_layer Metal5
set supply_layer TopMetal1
set chains 4

# INPUTS
foreach variable {CHECK_DB CHECK_SETTINGS} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "FAIL inputs: $variable does not name a file"
    exit 1
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set settings [interp create]
$settings eval [list set root $root]
$settings eval [list set kit $root/build/kit/ihp-sg13g2]
$settings eval [list source $::env(CHECK_SETTINGS)]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne "cx_pair"} {
  puts "FAIL inputs: the database holds [$block getName], not cx_pair"
  exit 1
}
set core [$block getCoreArea]
set die [$block getDieArea]

# ROUTING LAYERS
set layer [$settings eval {set max_routing_layer}]
judge [expr {$layer eq $top_signal_layer}] "settings:max_routing_layer" "$layer, expected $top_signal_layer"
set layer [$settings eval {set supply_pin_layer}]
judge [expr {$layer eq $supply_layer}] "settings:supply_pin_layer" "$layer, expected $supply_layer"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
judge [expr {![llength $high]}] "layers:supply" "[llength $high] supply shapes above $supply_layer, first [lindex $high 0]"

# UTILISATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      dict set macros [$inst getName] $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
lassign $utilisation_window low high
judge [expr {$utilisation >= $low && $utilisation <= $high}] "utilisation" \
  [format "%.3f, outside %.2f to %.2f" $utilisation $low $high]

# MACROS
set names [lsort -dictionary [dict keys $macros]]
judge [expr {[llength $names] == [llength $orientations]}] "macros:count" \
  "[llength $names] instances of $sram_master"
set east 0
foreach name $names orientation $orientations index {0 1 2 3} {
  if {$name eq ""} continue
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  set east [expr {max($east, [$box xMax])}]
  judge [expr {[$inst getOrient] eq $orientation}] "macros:$index:orientation" \
    "$name is [$inst getOrient], expected $orientation"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macros:$index:fixed" \
    "$name is [$inst getPlacementStatus]"
  judge [expr {[$box xMin] == [$core xMin]}] "macros:$index:west" \
    "$name starts at x [um [$box xMin]], the core at [um [$core xMin]]"
  dict set edges $index [list [$box yMin] [$box yMax]]
}
if {[llength $names] == 4} {
  lassign [dict get $edges 0] bottom0 top0
  lassign [dict get $edges 1] bottom1 top1
  lassign [dict get $edges 2] bottom2 top2
  lassign [dict get $edges 3] bottom3 top3
  set gap [expr {$bottom1 - $top2}]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
  judge [expr {$top0 == [$core yMax]}] "macros:0:north" "top at [um $top0], core at [um [$core yMax]]"
  judge [expr {$bottom3 == [$core yMin]}] "macros:3:south" "bottom at [um $bottom3], core at [um [$core yMin]]"
  judge [expr {$gap >= 0 && $gap <= [ord::microns_to_dbu $max_back_to_back_gap_um]}] \
    "macros:1-2:back_to_back" "gap [um $gap] um"
  judge [expr {$top2 <= $middle && $bottom1 >= $middle}] "macros:1-2:middle" \
    "the core's middle [um $middle] is not between them"
}

# BANDS
# The registers of lanes 0 to 3 lie between macros 0 and 1, those of lanes 4
# to 7 between macros 2 and 3, west of the east column. Buffers that the
# resizer adds may serve a band from outside it, so only registers count.
if {[llength $names] == 4} {
  set halo [[dict get $macros [lindex $names 0]] getHalo]
  set column [expr {$east + ($halo eq "NULL" ? 0 : [$halo xMax])}]
  foreach {prefix low high} [list u_upper $top1 $bottom0 u_lower $top3 $bottom2] {
    set outside 0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $prefix/* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
      incr count
      set box [$inst getBBox]
      if {[$box yMin] < $low || [$box yMax] > $high || [$box xMax] > $column} {
        incr outside
      }
    }
    judge [expr {$count > 0 && $outside == 0}] "bands:$prefix" "$outside of $count registers outside the band"
  }
}

# KEEP-OUTS
set min_halo [ord::microns_to_dbu $min_halo_um]
set keepouts {}
foreach name $names {
  set inst [dict get $macros $name]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    judge 0 "keepouts:$name" "no halo"
    continue
  }
  set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  judge [expr {[tcl::mathfunc::min {*}$sides] >= $min_halo}] \
    "keepouts:$name:halo" "halo [lmap side $sides {um $side}] um, at least $min_halo_um"
  set box [$inst getBBox]
  lappend keepouts [list $name [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
proc inside_keepout {box} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set name [inside_keepout [$inst getBBox]]
  if {$name ne ""} {
    lappend intruders "[$inst getName] near $name"
  }
}
judge [expr {![llength $intruders]}] "keepouts:cells" "[llength $intruders] cells, first [lindex $intruders 0]"
set rows {}
foreach row [$block getRows] {
  set name [inside_keepout [$row getBBox]]
  if {$name ne ""} {
    lappend rows "[$row getName] near $name"
  }
}
judge [expr {![llength $rows]}] "keepouts:rows" "[llength $rows] rows, first [lindex $rows 0]"

# PINS
proc edge_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set wrong {}
set supply_wrong {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set base [regsub {\[\d+\]$} $name {}]
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend wrong "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$base in $supply_ports} {
        if {[$layer getName] ne $supply_layer} {
          lappend supply_wrong "$name on [$layer getName]"
        }
        continue
      }
      set edge [edge_of $box]
      if {$base in $north_ports} {
        set expected north
      } elseif {$base in $south_ports} {
        set expected south
      } else {
        set expected none
      }
      if {$edge ne $expected} {
        lappend wrong "$name on the $edge edge, expected $expected"
      } elseif {[$box xMin] < $east} {
        lappend wrong "$name at x [um [$box xMin]], west of the east column"
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend wrong "$name on [$layer getName]"
      }
    }
  }
}
judge [expr {![llength $wrong]}] "pins:sides" "[llength $wrong] pins, first [lindex $wrong 0]"
judge [expr {![llength $supply_wrong]}] "pins:supply" "[llength $supply_wrong] pins, first [lindex $supply_wrong 0]"
foreach port $supply_ports {
  judge [expr {[$block findBTerm $port] ne "NULL"}] "pins:supply:$port" "no block pin"
}

# SCAN CHAINS
# The scan stage buffers scan_en and the ports, and repair adds buffers on
# the links, so both are followed through buffers and inverters. An odd
# count of inverters on a link or on the enable is a fault.
proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_inv_} $master]} {
    return 1
  }
  if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
    return 0
  }
  return ""
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [list "nothing" $inversions]
    }
    set inverts [passes_through $driver]
    if {$inverts eq ""} {
      return [list [$driver getName] $inversions]
    }
    incr inversions $inverts
    set net [[$driver findITerm A] getNet]
  }
  return [list "nothing" $inversions]
}

proc loads_of {net} {
  set found {}
  set visited {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] $inversions]
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set inverts [passes_through $inst]
      if {$inverts eq ""} {
        lappend found [list pin $term $inversions]
      } elseif {[output_of $inst] ne "NULL"} {
        lappend queue [list [output_of $inst] [expr {$inversions + $inverts}]]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
if {![dict size $scan_flops]} {
  lappend notes "no scan flops yet, so the chains were not traced"
} else {
  set loose {}
  set sources {}
  dict for {name seen} $scan_flops {
    set net [[[$block findInst $name] findITerm SCE] getNet]
    if {$net eq "NULL"} {
      set source {nothing 0}
    } elseif {[dict exists $sources $net]} {
      set source [dict get $sources $net]
    } else {
      set source [source_of $net]
      dict set sources $net $source
    }
    lassign $source origin inversions
    if {$origin ne "scan_en" || $inversions % 2} {
      lappend loose "$name from $origin through $inversions inverters"
    }
  }
  judge [expr {![llength $loose]}] "scan:enable" \
    "[llength $loose] scan flops not enabled by scan_en, first [lindex $loose 0]"

  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end "scan_out\[$chain\]"
    set length 0
    set broken ""
    while {$broken eq ""} {
      if {$net eq "NULL"} {
        set broken "stops after $length flops at an unconnected pin"
        break
      }
      set next {}
      set done 0
      foreach load [loads_of $net] {
        lassign $load kind term inversions
        if {$kind eq "port"} {
          if {$term eq $end} {
            set done 1
            set last $inversions
          }
          continue
        }
        set pin [[$term getMTerm] getName]
        set inst [$term getInst]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dll* [[$inst getMaster] getName]])} {
          lappend next [list $inst $inversions]
        }
      }
      if {$done && ![llength $next]} {
        if {$last % 2} {
          set broken "the link into $end is inverted"
        }
        break
      }
      if {![llength $next] || $length > [dict size $scan_flops]} {
        set broken "stops after $length flops at net [$net getName]"
        break
      }
      if {[llength $next] + $done > 1} {
        set broken "forks after $length flops at net [$net getName]"
        break
      }
      lassign [lindex $next 0] inst inversions
      if {$inversions % 2} {
        set broken "the link into [$inst getName] is inverted"
        break
      }
      if {[dict exists $scan_flops [$inst getName]]} {
        dict incr scan_flops [$inst getName]
        incr length
      }
      set net [[$inst findITerm Q] getNet]
    }
    judge [expr {$broken eq ""}] "scan:chain:$chain" $broken
    if {$broken eq ""} {
      lappend notes "chain $chain holds $length scan flops"
    }
  }
  set missed [dict size [dict filter $scan_flops value 0]]
  set doubled [dict size [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
  judge [expr {$missed == 0 && $doubled == 0}] "scan:coverage" \
    "$missed scan flops on no chain, $doubled on more than one"
}

# VERDICT
foreach note $notes {
  puts "NOTE $note"
}
puts [format "utilisation %.3f" $utilisation]
if {$faults} {
  puts "check_floorplan: $faults fault(s)"
  exit 1
}
puts "check_floorplan: clean"
