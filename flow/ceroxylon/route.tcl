source [file join [file dirname [info script]] .. common.tcl]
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
global_route

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
route_in_detail route

# ANTENNAS
set round 0
while {[check_antennas] > 0 && $round < $antenna_route_rounds} {
  antenna_round route
  incr round
}

write_db $work/route.odb

# FIGURES
write_figures route [dict create \
  router_violations [router_violations route] \
  antenna_nets [check_antennas -report_file $reports/route_antennas.rpt] \
  antenna_rounds $round]
