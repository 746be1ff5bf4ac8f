source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl

read_db $work/grt.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
proc route_in_detail {} {
  global reports route_iterations
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -output_maze $reports/route_maze.log \
    -droute_end_iter $route_iterations \
    -verbose 1
}
route_in_detail
write_db $work/route.odb

# ANTENNAS
# A diode that the routed nets still need takes the place of fill. Every
# other cell is locked while the diodes are legalised: a round that let the
# legaliser move routed cells stopped the router on open nets (DRT-0206). A
# round that fails leaves the first route in route.odb.
proc antenna_round {} {
  global antenna_cell antenna_ratio_margin fill_cells
  set block [ord::get_db_block]
  remove_fillers
  set before [lmap inst [$block getInsts] {$inst getName}]
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] in $before} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  route_in_detail
}
set round 0
set antenna_failure ""
while {[check_antennas] > 0 && $round < $antenna_route_rounds} {
  if {[catch antenna_round message]} {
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
