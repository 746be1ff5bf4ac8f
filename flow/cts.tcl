source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
set db [ord::get_db]

read_db $work/scan.odb
source $kit/setRC.tcl
set_dont_use $dont_use
read_constraints $root/constraints/$design.sdc

# SRAM CLOCK
# The tree builder balances the macros against the registers with a string
# of delay buffers, which clocks each macro about half a nanosecond after its
# row register and takes that much from the read path. The macros' clock
# pins are left off the tree and fed from the row register's own branch.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
set sram_clock [[[lindex $macros 0] findITerm A_CLK] getNet]
foreach macro $macros {
  foreach pin {A_CLK B_CLK} {
    [$macro findITerm $pin] disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets

# The branch is taken ahead of the row register's clock gate, at the first
# net up the tree with room under the fanout limit. A root buffer in the
# column, level with the middle macros, feeds one buffer beside each macro's
# clock pins, so that no branch has to cross a macro.
set row_gate ""
foreach inst [$block getInsts] {
  if {[string match u_store/u_row_gate/* [$inst getName]] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set row_gate $inst
  }
}
if {$row_gate eq ""} {
  error "no clock gate found for the row register"
}
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
set branch [[$row_gate findITerm CLK] getNet]
while {[llength [$branch getITerms]] > $cts_cluster_size && [net_driver $branch] ne ""} {
  set branch [[[net_driver $branch] findITerm A] getNet]
}
set buffer [$db findMaster $cts_root_buffer]
set sram_root [odb::dbInst_create $block $buffer sram_clock_root_buffer]
[$sram_root findITerm A] connect $branch
set root_net [odb::dbNet_create $block sram_clock_root]
$root_net setSigType CLOCK
[$sram_root findITerm X] connect $root_net
set core [$block getCoreArea]
set column_left [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
$sram_root setLocation [expr {$column_left + [ord::microns_to_dbu [expr {$macro_halo + 20}]]}] \
  [expr {([$core yMin] + [$core yMax]) / 2}]
$sram_root setPlacementStatus PLACED
set index 0
foreach macro $macros {
  set leaf [odb::dbInst_create $block $buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $root_net
  [$leaf findITerm X] connect $net
  foreach pin {A_CLK B_CLK} {
    [$macro findITerm $pin] connect $net
  }
  set pin [[$macro findITerm A_CLK] getBBox]
  set outside [expr {[$pin yMin] - [[$macro getBBox] yMin] < [[$macro getBBox] yMax] - [$pin yMax] ? -1 : 1}]
  $leaf setLocation [$pin xMin] [expr {[$pin yMin] + $outside * [ord::microns_to_dbu 15]}]
  $leaf setPlacementStatus PLACED
  incr index
}
if {[llength [$sram_clock getITerms]] + [llength [$sram_clock getBTerms]] == 0} {
  odb::dbNet_destroy $sram_clock
}
join_fences
detailed_placement

# PROPAGATED CLOCK
# The port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.rpt
write_figures cts_tree

# SRAM READ PATH
# A_DOUT reaches the row register 5.2 to 5.4 ns after the macro's clock, so
# a macro clocked late against its row register eats the margin. The path is
# kept for every macro, with both clock arrivals.
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name =~ A_DOUT*"]
report_checks -scenes slow -path_delay max -through $read_pins -group_path_count 4 \
  -format full_clock_expanded -digits 3 > $reports/cts_sram_read.rpt

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold
# at the fast one in the same pass.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
check_placement -verbose
global_connect
require_supplies

write_db $work/cts.odb

# FIGURES
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -through $read_pins -group_path_count 4 \
  -format full_clock_expanded -digits 3 >> $reports/cts_sram_read.rpt
write_figures cts
