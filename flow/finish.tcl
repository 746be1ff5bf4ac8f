source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
source $root/flow/parasitics.tcl

# The top's final database comes from its port-hold stage
# (FLOW_FINAL_SOURCE port_hold), the partition's from sizing.
set source sized
if {[info exists ::env(FLOW_FINAL_SOURCE)]} {
  set source $::env(FLOW_FINAL_SOURCE)
}
read_db $work/$source.odb
source $root/flow/rc.tcl
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
if {[info exists repair_references] && $repair_references} {
  source $root/flow/$design/references.tcl
  add_fast_references
}

# CHECKS
global_connect
check_placement -verbose
require_supplies
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires"
}

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches from the session.
write_db $work/final.odb
write_def $work/final.def
write_verilog -remove_cells $fill_cells $work/final.v

# FIGURES
# Extraction alone leaves the timer without any wire load, so the
# extracted wires reach it through the SPEF of each corner.
write_parasitics final
read_parasitics final
write_figures final [dict create antenna_nets $antennas parasitics extracted]
