source [file join [file dirname [info script]] .. common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl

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
proc route_in_detail {} {
  global reports route_iterations min_routing_layer max_routing_layer
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -output_maze $reports/route_maze.log \
    -droute_end_iter $route_iterations \
    -verbose 1
}
route_in_detail

# A diode that the routed nets still need takes the place of fill, so the
# fill is removed for each round and placed again.
set round 0
while {[check_antennas] > 0 && $round < $antenna_route_rounds} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_placement -max_displacement $legalise_distance
  filler_placement $fill_cells
  global_connect
  route_in_detail
  incr round
}

write_db $work/route.odb

# FIGURES
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
write_figures route [dict create \
  router_violations $violations \
  antenna_nets [check_antennas -report_file $reports/route_antennas.rpt] \
  antenna_rounds $round]
