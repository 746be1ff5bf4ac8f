source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
set db [ord::get_db]

read_db $work/scan.odb
source $root/flow/rc.tcl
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
  -macro_clustering_size $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets
plain_names

# The branch is taken ahead of the row register's clock gate, at the first
# net up the tree with room for two more loads under the fanout limit. Two
# buffers in the column, at the mouths of the bands, feed one buffer beside
# each macro's clock pins, so that no branch crosses a macro and all four
# macros see the same number of stages.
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
while {[llength [$branch getITerms]] > $cts_cluster_size - 1 && [net_driver $branch] ne ""} {
  set branch [[[net_driver $branch] findITerm A] getNet]
}
set buffer [$db findMaster $cts_root_buffer]
source $root/flow/$design/crossing.tcl
lassign [middle_macros] column_left middle_bottom middle_top
set middle [expr {($middle_top + $middle_bottom) / 2}]
set mouths {}
foreach side {north south} y [list [expr {$middle_top + [ord::microns_to_dbu 20]}] [expr {$middle_bottom - [ord::microns_to_dbu 20]}]] {
  set mouth [odb::dbInst_create $block $buffer sram_clock_${side}_buffer]
  set net [odb::dbNet_create $block sram_clock_$side]
  $net setSigType CLOCK
  [$mouth findITerm A] connect $branch
  [$mouth findITerm X] connect $net
  $mouth setLocation [expr {$column_left + [ord::microns_to_dbu 30]}] $y
  $mouth setPlacementStatus PLACED
  dict set mouths $side $net
}
set index 0
foreach macro $macros {
  set leaf [odb::dbInst_create $block $buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  set pin [[$macro findITerm A_CLK] getBBox]
  [$leaf findITerm A] connect [dict get $mouths [expr {[$pin yMin] > $middle ? "north" : "south"}]]
  [$leaf findITerm X] connect $net
  foreach pin_name {A_CLK B_CLK} {
    [$macro findITerm $pin_name] connect $net
  }
  set outside [expr {[$pin yMin] - [[$macro getBBox] yMin] < [[$macro getBBox] yMax] - [$pin yMax] ? -1 : 1}]
  $leaf setLocation [$pin xMin] [expr {[$pin yMin] + $outside * [ord::microns_to_dbu 15]}]
  $leaf setPlacementStatus PLACED
  incr index
}
if {[llength [$sram_clock getITerms]] + [llength [$sram_clock getBTerms]] == 0} {
  odb::dbNet_destroy $sram_clock
}

# The tree's own nets must not cross the middle macros either.
split_crossing_nets CLOCK $cts_split_buffer clock_split

# A split buffer stands at the band's mouth, up to 700 um from its loads,
# which broke the 150 ps clock slew limit at the row register. Loads farther
# than 150 um get one more buffer at their centre.
set far_limit [ord::microns_to_dbu 150]
foreach inst [$block getInsts] {
  if {![string match clock_split_* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {![llength $loads]} continue
  set xs [lmap term $loads {lindex [inst_centre [$term getInst]] 0}]
  set ys [lmap term $loads {lindex [inst_centre [$term getInst]] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [inst_centre $inst] split_x split_y
  if {abs($x - $split_x) + abs($y - $split_y) < $far_limit} continue
  set far [odb::dbInst_create $block $buffer [$inst getName]_far]
  set net [odb::dbNet_create $block [$inst getName]_far_net]
  $net setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  [$far findITerm A] connect $output
  [$far findITerm X] connect $net
  $far setLocation $x $y
  $far setPlacementStatus PLACED
}
join_fences
detailed_placement

# PROPAGATED CLOCK
# The port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
estimate_parasitics -placement

# TREE BALANCE
balance_splits $clock_fanout_limit
balance_gates clk_eng $clock_fanout_limit $gate_balance_threshold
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
# Nets across the middle macros are split ahead of the repair too, which
# otherwise left a half-sum register driving 207 fF to its split buffer.
strengthen_trees $strong_trees $strong_tree_buffer
split_crossing_nets SIGNAL sg13g2_buf_4 split_buffer
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
remove_buffer_chains $buffer_chain_limit
repair_timing -hold -hold_margin $hold_margin
split_crossing_nets SIGNAL sg13g2_buf_4 split_buffer
join_fences
detailed_placement
check_placement -verbose
global_connect
require_supplies

write_db $work/cts.odb
require_no_crossing {SIGNAL CLOCK}

# FIGURES
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -through $read_pins -group_path_count 4 \
  -format full_clock_expanded -digits 3 >> $reports/cts_sram_read.rpt
write_figures cts
