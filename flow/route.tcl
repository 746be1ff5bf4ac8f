source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
source $root/flow/detailed_route.tcl

read_db $work/grt.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
route_in_detail route
write_db $work/route.odb

# ANTENNAS
# A round that fails leaves the first route in route.odb.
set round 0
set antenna_failure ""
while {[check_antennas] > 0 && $round < $antenna_route_rounds} {
  if {[catch {antenna_round route} message]} {
    set antenna_failure $message
    break
  }
  incr round
  write_db $work/route.odb
}
if {$antenna_failure ne ""} {
  puts "antenna round [expr {$round + 1}] failed, route.odb keeps round $round: $antenna_failure"
  write_figures route [dict create antenna_rounds $round antenna_round_failed 1]
  exit
}

# FIGURES
write_figures route [dict create \
  router_violations [router_violations route] \
  antenna_nets [check_antennas -report_file $reports/route_antennas.rpt] \
  antenna_rounds $round]
