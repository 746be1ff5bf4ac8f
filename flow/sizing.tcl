source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
source $root/flow/detailed_route.tcl
source $root/flow/parasitics.tcl
source $root/flow/upsize.tcl
set started [clock seconds]
set sizing_setup_margin 0.05                ;# ns

# SIZING ON EXTRACTED WIRES
# The ECO's design-rule repair sizes the buffers it adds on estimated wires,
# and sign-off read two of them at 313.6 and 304.5 fF against the 300 fF
# limit once their nets were routed. This stage reads the ECO's extracted
# wires, gives every driver within 5% of a slew or capacitance limit the
# next drive strength, and routes the nets of the resized cells again.
read_db $work/eco.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
if {[info exists repair_references] && $repair_references} {
  source $root/flow/$design/references.tcl
  add_fast_references
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_parasitics eco
set before [electrical_figures]

remove_fillers
set state [layout_state]
global_route -start_incremental
set upsized [upsize_rule_violators]

# SETUP MARGIN
# The partition closed at +0.004 ns of setup at sign-off, and flat timing
# read -0.019 ns on one of its own paths (u_update to
# u_sequencer/block_saturated), whose clock tree there starts from the
# top's slower clock edge. Paths within sizing_setup_margin of a miss are
# repaired, with scan_en and test_mode held as sign-off holds them, since
# their gating checks belong to no functional path.
set_false_path -setup -from [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $sizing_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $sizing_setup_margin
set changed [llength [changed_nets $state]]
puts "sizing: $changed nets changed"

set destroyed 0
set violations 0
set round 0
if {$changed} {
  if {[catch {legalise_new_cells $state} message]} {
    puts "sizing: legalising with every other cell locked failed ($message), again with cells within 20 um free"
    legalise_new_cells $state 20
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set destroyed [destroy_wires [changed_nets $state]]
  global_route -end_incremental
  puts "sizing: wires of $destroyed nets routed again"
  route_in_detail sizing
  while {[check_antennas] > 0 && $round < $antenna_route_rounds} {
    antenna_round sizing
    incr round
  }
  set violations [router_violations sizing]
  if {$violations} {
    error "detailed routing left $violations violations, see $reports/sizing_drc.rpt"
  }
}
if {!$changed} {
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
}
set antennas [check_antennas -report_file $reports/sizing_antennas.rpt]
write_db $work/sized_unchecked.odb

# AFTER
write_parasitics sized
read_parasitics sized
set after [electrical_figures]
dict for {key value} $before {
  dict set after ${key}_before $value
}
write_figures sizing [dict merge $after [dict create \
  drivers_upsized $upsized \
  nets_rerouted $destroyed \
  router_violations $violations \
  antenna_nets $antennas \
  antenna_rounds $round \
  sizing_minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]]]
file rename -force $work/sized_unchecked.odb $work/sized.odb
