source [file join [file dirname [info script]] .. common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/$design/references.tcl
source $root/flow/figures.tcl
source $root/flow/detailed_route.tcl
source $root/flow/parasitics.tcl
source $root/flow/upsize.tcl
set started [clock seconds]
set port_hold_setup_margin 0.3              ;# ns, as the ECO's FLOW_ECO_SETUP_MARGIN

# PORT HOLD ON EXTRACTED WIRES
# A scripted ECO on the sized, routed top: the data inputs are held to the
# register that sign-off picks as their reference at the fast corner
# (references.tcl), hold is repaired while setup keeps its 0.3 ns, and the
# nets of every added or moved cell are routed again.
read_db $work/sized.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_parasitics sized
set references [add_fast_references]

# PARTITION INPUTS
# Flat timing had read hold into the partitions' input registers 0.13 ns
# worse than the top's run against their views, while the tree reached the
# partitions' clock pins with up to 0.45 ns of slew at the fast corner, and
# this stage repaired those pins with 0.15 ns more uncertainty. Each pin
# now has a driver beside it (cts.tcl, PARTITION PIN DRIVERS), and hold at
# the pins is repaired with the common margin alone.
report_checks -path_delay min -scenes fast -from [all_inputs] -group_path_count 5 \
  -format full_clock_expanded -digits 3 > $reports/port_hold_before.rpt
set before [electrical_figures]

# PIN CHAINS
# Hold repair puts its delay cells on the net between a partition pin's
# driver and the pin (cts.tcl, PARTITION PIN DRIVERS), so that 55 of the
# 140 driven pins hung on a delay cell, whose slow edge the partition's
# views do not see: flat timing and the views then differed by up to
# 33 ps at hold and 128 ps at setup there. Each such chain is turned round
# so that the driver is last: its delay cells take the driver's input and
# the driver drives the pin again. Cells stay where they are; the nets
# whose pins change are routed again below.
proc net_driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
proc chain_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $term
    }
  }
  return $loads
}
proc reorder_pin_chains {} {
  global partition_instances
  set block [ord::get_db_block]
  set chains 0
  set cells 0
  foreach name $partition_instances {
    foreach pin [[$block findInst $name] getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      # From the pin back to its driver, through delay cells and buffers
      # that each feed nothing else.
      set chain {}
      set driver ""
      set net [$pin getNet]
      while {[llength [chain_loads $net]] == 1} {
        set term [net_driver_term $net]
        if {$term eq ""} break
        set inst [$term getInst]
        if {[string match u_pair_*_driver [$inst getName]]} {
          set driver $inst
          break
        }
        if {![regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]]} break
        set chain [linsert $chain 0 $inst]
        set net [[$inst findITerm A] getNet]
      }
      if {$driver eq "" || ![llength $chain]} continue
      # Nets in order from the driver's input to the pin: n0 D n1 H1 n2 ...
      # Hk n(k+1). Afterwards: n0 H1 n1 ... Hk nk D n(k+1).
      set nets [list [[$driver findITerm A] getNet] [[$driver findITerm X] getNet]]
      foreach inst $chain {
        lappend nets [[$inst findITerm X] getNet]
      }
      foreach inst [concat [list $driver] $chain] {
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
      }
      set index 0
      foreach inst $chain {
        [$inst findITerm A] connect [lindex $nets $index]
        [$inst findITerm X] connect [lindex $nets [expr {$index + 1}]]
        incr index
      }
      [$driver findITerm A] connect [lindex $nets $index]
      [$driver findITerm X] connect [lindex $nets end]
      incr chains
      incr cells [llength $chain]
    }
  }
  puts "port_hold: $chains pin chains turned round, $cells delay cells ahead of their drivers"
  return $chains
}

set state [layout_state]
remove_fillers
repair_timing -hold -hold_margin $hold_margin -setup_margin $port_hold_setup_margin
set turned [reorder_pin_chains]
repair_timing -hold -hold_margin $hold_margin -setup_margin $port_hold_setup_margin
incr turned [reorder_pin_chains]
global_route -start_incremental
if {[catch {legalise_new_cells $state} message]} {
  puts "port_hold: legalising with every other cell locked failed ($message), again with cells within 20 um free"
  legalise_new_cells $state 20
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set destroyed [destroy_wires [changed_nets $state]]
global_route -end_incremental
puts "port_hold: wires of $destroyed nets routed again"
route_in_detail port_hold
set round 0
while {[check_antennas] > 0 && $round < $antenna_route_rounds} {
  antenna_round port_hold
  incr round
}
set violations [router_violations port_hold]
if {$violations} {
  error "detailed routing left $violations violations, see $reports/port_hold_drc.rpt"
}
set antennas [check_antennas -report_file $reports/port_hold_antennas.rpt]
write_db $work/port_hold_unchecked.odb

# AFTER
write_parasitics port_hold
read_parasitics port_hold
report_checks -path_delay min -scenes fast -from [all_inputs] -group_path_count 5 \
  -format full_clock_expanded -digits 3 > $reports/port_hold_after.rpt
set after [electrical_figures]
dict for {key value} $before {
  dict set after ${key}_before $value
}
write_figures port_hold [dict merge $after [dict create \
  nets_rerouted $destroyed \
  pin_chains_turned $turned \
  router_violations $violations \
  antenna_nets $antennas \
  antenna_rounds $round \
  port_hold_minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]]]
file rename -force $work/port_hold_unchecked.odb $work/port_hold.odb
