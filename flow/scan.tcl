source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
source $root/flow/spares.tcl

read_db $work/place.odb
source $root/flow/rc.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STRAY CELLS
# The placer draws some accumulator cells into the pin strips west of the
# column, and a few band cells to the far side of the middle macros. Their
# nets then cross those macros, which block Metal1 to Metal4, so no vertical
# track is free and the global route overflows there. The accumulator cells
# move into the south half of the column, 60 um in and spread over 360 um,
# because the legaliser pushed half of those set at its west edge back into
# the strips, and a narrow file of them crowded the junction's wires.
# Band cells return to the edge of their own fence. Placement put some of
# these cells in the fence that they stood in, which they leave.
set macro_boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMax] [$box yMin] [$box yMax]
}]]
set column_left [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 0}]] + [ord::microns_to_dbu $macro_halo]}]
set middle [expr {([lindex $macro_boxes 1 2] + [lindex $macro_boxes 2 1]) / 2}]
set middle_bottom [lindex $macro_boxes 1 1]
# A stray that has neighbours in the column goes to their centre instead:
# an accumulator register set down 310 um from its adder read -0.72 ns at
# the global route.
proc column_neighbours {inst column_left} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
      set box [$neighbour getBBox]
      if {[$box xMin] < $column_left} continue
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {"" ""}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set strays 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [$inst getName]
  if {$x >= $column_left} continue
  if {[string match u_accumulate/* $name]} {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    set x [expr {$column_left + [ord::microns_to_dbu [expr {60 + (23 * $strays) % 360}]]}]
    set y [expr {min([$box yMin], $middle_bottom - [ord::microns_to_dbu [expr {40 + 8 * ($strays % 20)}]])}]
    lassign [column_neighbours $inst $column_left] near_x near_y
    if {$near_x ne ""} {
      set x [expr {max($near_x, $column_left + [ord::microns_to_dbu 60])}]
      set y $near_y
    }
    $inst setLocation $x $y
    incr strays
  } elseif {([string match u_upper/* $name] && $y < $middle) || ([string match u_lower/* $name] && $y > $middle)} {
    set group [$block findGroup [string range [lindex [split $name /] 0] 2 end]]
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set y [expr {$y < $middle ? [$fence yMin] : [$fence yMax] - [$box getDY]}]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
    $inst setLocation [$box xMin] $y
    incr strays
  }
}
puts "scan: $strays stray cells moved"

# SPLIT NETS
# Placement repair left buffers whose loads lie on both sides of the middle
# macros.
source $root/flow/$design/crossing.tcl
split_crossing_nets SIGNAL sg13g2_buf_4 split_buffer

# SYNCHRONISERS
# A chain must not end on a synchroniser's first stage. The partition has
# none, and the stitching below does not keep them apart, so one stops it.
set first_stages {}
foreach inst [$block getInsts] {
  if {[string match *sync_first* [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
if {[llength $first_stages]} {
  error "[llength $first_stages] synchroniser stages found, first [lindex $first_stages 0]"
}

# SCAN FLOPS
# swapMaster refuses a master with more pins, so each flop is rebuilt under
# its own name, centred on its old place and kept in its fence. Every other
# sequential cell stops the stage, because it would stay off the chains.
proc replace_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set group [$inst getGroup]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set grow [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set x [expr {max([[$block getCoreArea] xMin], $x - ($grow / 2 / $step) * $step)}]
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
      dict set pins [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_swap $name]} {
    lappend flops [replace_flop $inst [$db findMaster [dict get $scan_swap $name]]]
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
    lappend unscanned "[$inst getName] ($name)"
  }
}
if {[llength $unscanned]} {
  error "[llength $unscanned] sequential cells have no scan twin, first [lindex $unscanned 0]"
}
puts "scan: [llength $flops] flops replaced"

# SCAN ENABLE
# One buffer from scan_en drives every SCE, and repair_design splits the
# net to the kit's fanout limit.
set enable_port [[$block findBTerm scan_en] getNet]
set enable_net [odb::dbNet_create $block scan_enable]
set enable_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] scan_enable_root]
[$enable_buffer findITerm A] connect $enable_port
[$enable_buffer findITerm X] connect $enable_net
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
$enable_buffer setLocation [[$pin getBBox] xMin] [expr {[[$pin getBBox] yMin] - 20000}]
$enable_buffer setPlacementStatus PLACED
foreach flop $flops {
  [$flop findITerm SCE] connect $enable_net
}

# CHAIN ORDER
# One path runs through every flop in horizontal strips, west to east and
# back, from the north edge down, and is cut into chains of equal length.
# Consecutive flops then never lie on opposite sides of a macro, which leaves
# no vertical track over it.
set strip [ord::microns_to_dbu $scan_strip]
set keyed {}
foreach flop $flops {
  lassign [centre $flop] x y
  set band [expr {-($y / $strip)}]
  lappend keyed [list $band [expr {($band % 2) ? -$x : $x}] $flop]
}
set path [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {([llength $path] * $chain) / $scan_chains}]
  set last [expr {([llength $path] * ($chain + 1)) / $scan_chains - 1}]
  lappend chains [lrange $path $first $last]
}

# STITCHING
# scan_out is tied low in the RTL. The tie cell goes and the port joins the
# last flop's output.
set chain 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm Q] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach term [$tied getITerms] {
    set tie [$term getInst]
    if {[[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $port connect $previous
  odb::dbNet_destroy $tied
  incr chain
}

set file [open $work/scan_chains.txt w]
set chain 0
foreach order $chains {
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
  foreach flop $order {
    puts $file "  [$flop getName]"
  }
  incr chain
}
close $file

# CONSTRAINTS
read_constraints $root/constraints/$design.sdc

# PORT BUFFERS
# Every port that switches gets a buffer of its own, the scan ports too.
buffer_ports -inputs -outputs

# REPAIR AND LEGALISE
global_connect
estimate_parasitics -placement
repair_design
set spares [add_spares $spare_pitch $spare_keepout $spare_min_share $spare_clocks $reports/spares.txt]
join_fences
global_connect
detailed_placement
check_placement -verbose
require_supplies

write_db $work/scan.odb

# FIGURES
estimate_parasitics -placement
write_figures scan [dict merge $spares [dict create scan_flops [llength $flops] \
  scan_chain_lengths [join [lmap order $chains {llength $order}] /]]]
