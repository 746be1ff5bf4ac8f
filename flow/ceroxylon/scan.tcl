source [file join [file dirname [info script]] .. common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
source $root/flow/spares.tcl

read_db $work/place.odb
source $root/flow/rc.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# swapMaster refuses a master with more pins, so each flop is rebuilt under
# its own name, centred on its old place. Every other sequential cell stops
# the stage, because it would stay off the chains.
proc replace_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set grow [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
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
  if {[$master isBlock]} continue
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

# CLOCK DOMAINS
# Each flop's clock is followed back through buffers and clock gates to its
# port, whose name is the domain.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set domain_flops {}
foreach flop $flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  if {![dict exists $scan_domains $port]} {
    error "[$flop getName] is clocked from '$port', which has no chain"
  }
  dict lappend domain_flops $port $flop
}

# CHAIN ORDER
# A chain starts at the south-west corner, climbs the west end in strips,
# runs east along the north strip and comes back along the south strip, so
# that both its ends lie at the west edge, where the scan ports are. Flops
# in a channel join the strip nearer to them.
set west 1e12
set bottom 1e12
set top 0
foreach name $partition_instances {
  set box [[$block findInst $name] getBBox]
  set west [expr {min($west, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set top [expr {max($top, [$box yMax])}]
}
set middle [expr {($bottom + $top) / 2}]
set strip [ord::microns_to_dbu $scan_strip]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loop_order {flops} {
  global west middle strip
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    if {$x < $west} {
      set band [expr {$y / $strip}]
      lappend keyed [list 0 $band [expr {($band % 2) ? -$x : $x}] $flop]
    } elseif {$y >= $middle} {
      lappend keyed [list 1 0 $x $flop]
    } else {
      lappend keyed [list 2 0 [expr {-$x}] $flop]
    }
  }
  foreach index {2 1 0} {
    set keyed [lsort -integer -index $index $keyed]
  }
  return [lmap entry $keyed {lindex $entry 3}]
}

# SYNCHRONISERS
# A synchroniser's first stage must feed its second stage and nothing else,
# in shift as in functional mode. Each first stage is therefore stitched
# straight ahead of its own second stage, so that it never ends a chain and
# its scan output goes to the same flop as its data output.
proc second_stage {flop} {
  set loads {}
  foreach term [[[$flop findITerm Q] getNet] getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  set term [lindex $loads 0]
  if {[llength $loads] != 1 || [[$term getMTerm] getName] ne "D"} {
    error "synchroniser stage [$flop getName] does not drive exactly one flop"
  }
  return [$term getInst]
}

set chain_orders {}
set first_stage_count 0
dict for {port chain} $scan_domains {
  set first_stages {}
  set others {}
  foreach flop [dict get $domain_flops $port] {
    if {[string match *sync_first* [$flop getName]]} {
      dict set first_stages [[second_stage $flop] getName] $flop
    } else {
      lappend others $flop
    }
  }
  set order {}
  foreach flop [loop_order $others] {
    set name [$flop getName]
    if {[dict exists $first_stages $name]} {
      lappend order [dict get $first_stages $name]
      dict unset first_stages $name
      incr first_stage_count
    }
    lappend order $flop
  }
  if {[dict size $first_stages]} {
    error "[dict size $first_stages] synchroniser stages of $port have their second stage in another domain"
  }
  dict set chain_orders $chain $order
}
puts "scan: $first_stage_count synchroniser first stages stitched ahead of their second stage"

# SCAN ENABLE
# One buffer from scan_en drives every SCE, and repair_design splits the
# net to the kit's fanout limit.
set enable_port [$block findBTerm scan_en]
set enable_net [odb::dbNet_create $block scan_enable]
set enable_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] scan_enable_root]
[$enable_buffer findITerm A] connect [$enable_port getNet]
[$enable_buffer findITerm X] connect $enable_net
set pin [[lindex [$enable_port getBPins] 0] getBBox]
$enable_buffer setLocation [expr {[$pin xMax] + [ord::microns_to_dbu 20]}] [$pin yMin]
$enable_buffer setPlacementStatus PLACED
foreach flop $flops {
  [$flop findITerm SCE] connect $enable_net
}

# STITCHING
# The top's scan inputs have no load in the RTL and its scan outputs are
# tied low. The tie cell goes and the port joins the last flop's output.
dict for {chain order} $chain_orders {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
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
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach term [$tied getITerms] {
      set tie [$term getInst]
      if {[[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }
  $port connect $previous
}

set file [open $work/scan_chains.txt w]
dict for {chain order} $chain_orders {
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
  foreach flop $order {
    puts $file "  [$flop getName]"
  }
}
close $file

# CONSTRAINTS
read_constraints $root/constraints/$design.sdc

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports skips
# test_mode, which the flow holds low, so it gets its buffer by hand.
buffer_ports -inputs -outputs
set test_net [get_nets [[[$block findBTerm test_mode] getNet] getName]]
set test_loads [get_pins -of_objects $test_net -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $test_loads -buffer_name test_mode_input -net_name test_mode_buffered

# A port buffer starts on its pin, outside the core, where join_fences does
# not look. The west end is fenced for the register block, so the buffers of
# the west-edge ports join that fence, whose rows are the only ones in reach.
set west_fence [$block findGroup register_block]
set core_left [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[lindex [$inst getLocation] 0] < $core_left && [$inst getGroup] eq "NULL"} {
    $west_fence addInst $inst
  }
}

# REPAIR AND LEGALISE
# The resizer leaves a constant net alone, and the flow holds test_mode low,
# so its wire to the reset synchronisers is repaired with the case lifted.
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
set spares [add_spares $spare_pitch $spare_keepout $spare_min_share $spare_clocks $reports/spares.txt]
global_connect
join_fences
detailed_placement -max_displacement $legalise_distance
check_placement -verbose
require_supplies

write_db $work/scan.odb

# FIGURES
estimate_parasitics -placement
set lengths {}
dict for {chain order} $chain_orders {
  lappend lengths [llength $order]
}
write_figures scan [dict merge $spares [dict create scan_flops [llength $flops] scan_chain_lengths [join $lengths /]]]
