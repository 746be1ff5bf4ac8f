source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl

read_db $work/cts.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5. Only the supply pins use TopMetal1.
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

# GLOBAL ROUTE
# Buffers can only be removed before the first route of a session, since
# the resizer crashes on removing a routed net (GlobalRouter::removeNet).
remove_buffer_chains $buffer_chain_limit
source $root/flow/$design/crossing.tcl
require_no_crossing {SIGNAL CLOCK}
set congestion [route_globally -congestion_report_file $reports/route_congestion.rpt -verbose]
if {![llength $congestion]} {
  error "no congestion report in the global route's log"
}
lassign $congestion usage overflow
estimate_parasitics -global_routing
set first_wns [slow_wns]
puts [format "global route: usage %.1f%%, overflow %d, setup WNS %.3f ns" $usage $overflow $first_wns]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/route_first_setup.rpt

# Setup reads worse on global-route parasitics than on placement ones, so a
# miss here is repaired once, on the routed estimate, before it is judged.
# Design rules are repaired with a margin every time: the half-sum nets
# across the middle macros and one SRAM data input were left at sign-off
# 17% over their capacitance and 3% over their slew limit.
if {$overflow == 0} {
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  if {$first_wns < 0} {
    repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  split_crossing_nets SIGNAL sg13g2_buf_4 split_buffer
  join_fences
  detailed_placement
  set congestion [route_globally -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt]
  if {[llength $congestion]} {
    lassign $congestion usage overflow
  }
  estimate_parasitics -global_routing
}

# ANTENNAS
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
join_fences
check_placement -verbose
global_connect
set grt_antennas [check_antennas -report_file $reports/route_grt_antennas.rpt]

# JUDGE
# Detailed routing takes most of the run, so it starts only from a global
# route without overflow and within the slack limit.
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
