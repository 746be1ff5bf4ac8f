source [file join [file dirname [info script]] .. common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl

read_db $work/cts.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
defer_partition_hold

# The tree's hold repair, on placement estimates, left delay cells on setup
# paths that the routed wires then missed: eight of them into the FIFO's
# storage read -1.349 ns at global route, where that hold check kept 1.0 ns
# of slack. They are taken out before routing, and hold is repaired again
# on the global route's estimate. Removing buffers from a routed session
# crashes the resizer (GlobalRouter::removeNet).
set hold_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^hold\d+$} [get_name $cell]]} {
    lappend hold_cells $cell
  }
}
if {[llength $hold_cells]} {
  remove_buffers {*}$hold_cells
}
remove_buffer_chains $buffer_chain_limit

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow of the last global route, from the router's final report
proc route_globally {args} {
  utl::teeStringBegin
  global_route -allow_congestion {*}$args
  set log [utl::teeStringEnd]
  set final [string range $log [string last "Final congestion report" $log] end]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $final -> usage overflow]} {
    return {}
  }
  return [list $usage $overflow]
}

proc slow_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

proc fast_hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

# GLOBAL ROUTE
set congestion [route_globally -congestion_report_file $reports/route_congestion.rpt -verbose]
if {![llength $congestion]} {
  error "no congestion report in the global route's log"
}
lassign $congestion usage overflow
estimate_parasitics -global_routing
set first_wns [slow_wns]
puts [format "global route: usage %.1f%%, overflow %d, setup WNS %.3f ns" $usage $overflow $first_wns]

# Setup reads worse on global-route parasitics than on placement ones, so
# the block is repaired once on the routed estimate, and routed again before
# it is judged. Design rules keep a margin: a bus stage into a partition
# read 742 fF and a partition input 4.9 ns of slew at sign-off. The repair
# runs outside incremental routing, whose legaliser keeps to 500 sites and
# 100 rows and failed (DPL-0036) on buffers that the resizer had put over a
# partition.
if {$overflow == 0} {
  report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/route_global_first_setup.rpt
  repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  strengthen_trees $strong_trees $strong_tree_buffer
  estimate_parasitics -global_routing
  # Removing buffers unbuffered a bus net of 1.27 pF (u_bus_centre to the
  # stages), which read -1.396 ns after the next route.
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -setup_margin 0.2
  # Hold buffers stay off paths within 1 ns of a setup miss: the last
  # repair put seven delay cells into the FIFO's write enable, whose hold
  # checks kept 0.27 ns of slack without them, and setup there fell to
  # -1.36 ns once the block was routed again.
  repair_timing -hold -hold_margin $hold_margin -setup_margin 1.0
  join_fences
  detailed_placement -max_displacement $legalise_distance
  set congestion [route_globally -congestion_report_file $reports/route_congestion_repair.rpt]
  if {[llength $congestion]} {
    lassign $congestion usage overflow
  }
  estimate_parasitics -global_routing
}

# ANTENNAS
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
set grt_antennas [check_antennas -report_file $reports/route_grt_antennas.rpt]

# JUDGE
# Detailed routing takes most of the run, so the route stage starts only from
# a global route without overflow and within the slack limit. The top is
# judged at -0.8 ns since the ECO after routing repairs on extracted wires:
# the worst misses here are scan outputs, whose functional budget is a
# tenth of the period (-0.70 ns), and one bus stage (-0.38 ns).
set route_wns_limit -0.8
estimate_parasitics -global_routing
set wns [slow_wns]
write_figures route_global [dict create \
  global_route_usage_pct $usage \
  global_route_overflow $overflow \
  setup_wns_first_route_ns [format %.3f $first_wns] \
  antenna_nets_global_route $grt_antennas]
write_db $work/grt.odb
if {$overflow > 0 || $wns < $route_wns_limit} {
  error [format "global route: overflow %d, setup WNS %.3f ns against %.3f, see grt.odb" \
    $overflow $wns $route_wns_limit]
}
