source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
source $root/flow/detailed_route.tcl
source $root/flow/parasitics.tcl
source $root/flow/upsize.tcl
set started [clock seconds]

# FLOW_ECO_SOURCE names the routed database, route.odb unless given.
set source route
if {[info exists ::env(FLOW_ECO_SOURCE)]} {
  set source $::env(FLOW_ECO_SOURCE)
}
read_db $work/$source.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTED WIRES
# The routed wires are extracted in a session of their own, so that this
# one keeps the router's patches.
read_parasitics $source

# Drivers whose nets are only partly extracted, as STA pins. Such a net
# has a load that its wires do not reach. Cells named after a net of a
# module (clock buffers such as clkbuf_0_u_store/row_clk) hold a slash that
# the SPEF writer leaves unescaped, so their pins find no wire and are left
# out of the count.
proc open_drivers {} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) partially unannotated drivers\.} $log -> count]} {
    error "no count of partly annotated drivers in the annotation report"
  }
  set section [string range $log [string first "partially unannotated drivers" $log] end]
  set listed 0
  set loads [dict create]
  foreach line [lrange [split $section \n] 1 end] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      incr listed
    } elseif {[regexp {^  (\S+)$} $line -> load] && ![string match {*\\/*} $load]} {
      dict lappend loads $driver $load
    }
  }
  if {$listed != $count} {
    error "annotation report lists $listed of $count partly annotated drivers"
  }
  return [dict keys $loads]
}

# BEFORE
set open_before [open_drivers]
write_figures eco_before [dict merge [electrical_figures] [dict create open_nets [llength $open_before]]]
set file [open $reports/eco_before_figures.txt]
set before [read $file]
close $file

# REPAIR
remove_fillers
set state [layout_state]
global_route -start_incremental
# FLOW_ECO_DESIGN_RULES 0 leaves design rules alone. At the top the antenna
# diodes count against the fanout limit here, though not at sign-off, and
# repair_design split eight reset and scan-enable nets behind sg13g2_buf_1,
# which it sized on nets without extracted wires: setup fell from -0.039 to
# -0.815 ns. The buffers of those trees are strengthened after the repair,
# as at the global route.
# Nets that the repair changes are read on estimates, not extracted wires,
# so it keeps a margin of 10%: the last partition ECO left four half-sum
# nets up to 17% over the capacitance limit at sign-off.
# The repair runs without the wire-length limit of the earlier stages, so
# that only the slew and load of the extracted wires decide where a buffer
# goes. With the limit it buffered long top nets by length, sized the new
# buffers on estimated wires, and left the FIFO's read-pointer paths 2.53 ns
# short until the sizing stage (44a10ca, run j).
if {![info exists ::env(FLOW_ECO_DESIGN_RULES)] || $::env(FLOW_ECO_DESIGN_RULES)} {
  repair_design -slew_margin 10 -cap_margin 10
  strengthen_trees $strong_trees $strong_tree_buffer
  upsize_rule_violators
}
# Buffer removal left a fanout of 14 at a split buffer in the last trial.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
# FLOW_ECO_SETUP_MARGIN keeps hold buffers off paths within that much of a
# setup miss, for the same reason.
set hold_options {}
if {[info exists ::env(FLOW_ECO_SETUP_MARGIN)]} {
  lappend hold_options -setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set repair_minutes [expr {([clock seconds] - $started) / 60.0}]
if {[catch {legalise_new_cells $state} message]} {
  puts "eco: legalising with every other cell locked failed ($message), again with cells within 20 um free"
  legalise_new_cells $state 20
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# REROUTE
# Every net whose pins changed or moved loses its wires, and so does each
# net that the extraction found open.
set rerouted [changed_nets $state]
set block [ord::get_db_block]
foreach name $open_before {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 $slash-1]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $name 0 $slash-1]]]
  }
  if {$slash < 0 || $inst eq "NULL"} {
    error "no cell for the open net at $name"
  }
  lappend rerouted [[$inst findITerm [string range $name $slash+1 end]] getNet]
}
set destroyed [destroy_wires $rerouted]
global_route -end_incremental
puts "eco: wires of $destroyed nets routed again"
set routing_started [clock seconds]
route_in_detail eco

set round 0
while {[check_antennas] > 0 && $round < $antenna_route_rounds} {
  antenna_round eco
  incr round
}
set route_minutes [expr {([clock seconds] - $routing_started) / 60.0}]

# CHECKS
set violations [router_violations eco]
if {$violations} {
  error "detailed routing left $violations violations, see $reports/eco_drc.rpt"
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
write_db $work/eco_unchecked.odb

# AFTER
# The database is written before extraction rewrites the wires, and takes
# its final name once the extracted wires reach every pin.
write_parasitics eco
read_parasitics eco
set open_after [open_drivers]
if {[llength $open_after]} {
  error "[llength $open_after] nets are open after the ECO, first at [lindex $open_after 0]"
}
set after [electrical_figures]
dict for {key value} $before {
  dict set after ${key}_before $value
}
write_figures eco [dict merge $after [dict create \
  open_nets 0 \
  nets_rerouted $destroyed \
  router_violations $violations \
  antenna_nets $antennas \
  antenna_rounds $round \
  repair_minutes [format %.1f $repair_minutes] \
  route_minutes [format %.1f $route_minutes] \
  eco_minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]]]
file rename -force $work/eco_unchecked.odb $work/eco.odb
