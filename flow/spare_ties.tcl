source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl

read_db $work/port_hold.odb

# UNLOADED SPARE TIES
# A cluster with no clock domain in reach has no spare flop, and its tiehi
# then drives nothing. The hand-off's read-back stops on a net without a
# load (spare_75_high and spare_76_high at the top's east end), so such a
# tie cell and its net are removed and the gap is filled again.
set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  if {![string match spare_*_tie* [$inst getName]]} continue
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [$term getNet]
    }
  }
  if {$output ne "" && $output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
  lappend removed [$inst getName]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {$output ne "" && $output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
puts "spare ties: [llength $removed] removed ([join $removed {, }])"
filler_placement $fill_cells
global_connect
check_placement -verbose
require_supplies

write_db $work/spare_ties.odb
write_figures spare_ties [dict create spare_ties_removed [llength $removed]]
