source [file join [file dirname [info script]] common.tcl]

read_db $work/pdn.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
read_constraints $root/constraints/$design.sdc
require_constrained $reports/place_check_setup.txt

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
# The pins are release 1.0's (floorplan). A first pass without them seeds
# the cells as the pins were first chosen, and the second places the cells
# against the pins.
global_placement -skip_io -density $place_density
global_placement -density $place_density -timing_driven -routability_driven

# CELLS BESIDE THEIR LOADS
if {[info exists placed_beside]} {
  set block [ord::get_db_block]
  foreach {prefix module} $placed_beside {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match $module/* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      error "no cell of $module to place $prefix beside"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set moved 0
    foreach inst [$block getInsts] {
      if {[string match $prefix/* [$inst getName]]} {
        $inst setLocation $x $y
        incr moved
      }
    }
    if {!$moved} {
      error "no cell matches $prefix"
    }
    puts "placed beside $module: $moved cells of $prefix"
  }
}

# REPAIR AND LEGALISE
estimate_parasitics -placement
repair_design
join_fences
global_connect
detailed_placement
check_placement -verbose
require_supplies

write_db $work/place.odb

# TIMING
estimate_parasitics -placement
set slow [sta::find_scene slow]
set worst [sta::worst_slack_scene $slow max]
set total [sta::total_negative_slack_scene_cmd $slow max]
report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# UTILISATION
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area_dbu [expr {double([$core dx]) * [$core dy]}]
set utilisation [expr {($cell_area + $macro_area) / $core_area_dbu}]
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set file [open $reports/place_figures.txt w]
puts $file [format "cells %d" $cells]
puts $file [format "cell_area_um2 %.0f" [expr {$cell_area / $micron2}]]
puts $file [format "utilisation %.3f" $utilisation]
puts $file [format "setup_wns_slow_ns %.3f" [sta::time_sta_ui $worst]]
puts $file [format "setup_tns_slow_ns %.3f" [sta::time_sta_ui $total]]
close $file

# CONGESTION
# A global route of the placed database, kept out of place.odb, gives the
# usage and overflow by layer.
file delete -force $reports/place_congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set log [utl::teeStringEnd]
set final [string range $log [string last "Final congestion report" $log] end]
regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $final -> usage overflow
set file [open $reports/place_figures.txt a]
puts $file [format "global_route_usage_pct %.1f" $usage]
puts $file [format "global_route_overflow %d" $overflow]
close $file
