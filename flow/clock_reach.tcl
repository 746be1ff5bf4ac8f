source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
source $root/flow/detailed_route.tcl
set started [clock seconds]

read_db $work/sized.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FAR CLOCK SINKS
# The tree builder hung the spare flops of the west band on a leaf of the
# register tree in the east column, 725 um from its buffer, and sign-off
# read 159 to 169 ps of clock slew at five of them (limit 150 ps, typical
# corner). Every spare flop farther than clock_reach from the buffer that
# drives it is reached through one more buffer at its group's centre. The
# working flops are left alone, since a buffer on their leaves would move
# their latency after timing was closed.
set block [ord::get_db_block]
set far_master [[ord::get_db] findMaster $clock_far_buffer]
set reach [ord::microns_to_dbu $clock_reach]
remove_fillers
set state [layout_state]
global_route -start_incremental
set far_nets 0
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] ne "CLK" ||
        ![string match spare_* [[$term getInst] getName]]} continue
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $x $y $term]
    }
  }
  if {![llength $far]} continue
  incr far_nets
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $far] {
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $reach} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set stage [odb::dbInst_create $block $far_master clock_far_$far_buffers]
    set output [odb::dbNet_create $block clock_far_${far_buffers}_net]
    $output setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm X] connect $output
    foreach sink $group {
      set term [lindex $sink 2]
      $term disconnect
      $term connect $output
    }
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    incr far_buffers
  }
}
puts "clock reach: $far_buffers buffers on $far_nets nets"

# LEGALISE AND ROUTE
if {$far_buffers} {
  legalise_new_cells $state
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set destroyed [destroy_wires [changed_nets $state]]
global_route -end_incremental
route_in_detail clock_reach
set violations [router_violations clock_reach]
if {$violations} {
  error "detailed routing left $violations violations, see $reports/clock_reach_drc.rpt"
}
set antennas [check_antennas -report_file $reports/clock_reach_antennas.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rule after the clock reach ECO"
}
write_db $work/clock_reach.odb
write_figures clock_reach [dict create \
  clock_far_buffers $far_buffers \
  clock_far_nets $far_nets \
  nets_rerouted $destroyed \
  router_violations $violations \
  stage_minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]]
