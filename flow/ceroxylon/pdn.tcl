source [file join [file dirname [info script]] .. common.tcl]

read_db $work/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails in the strips and the west end rise to TopMetal1 straps, which the
# TopMetal2 supply straps cross over the whole block.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -pitch $supply_pitch \
  -offset [expr {$supply_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_layer]

# PARTITION GRID
# The partitions' supply pins are their TopMetal1 straps, joined from the
# TopMetal2 straps above them.
define_pdn_grid -name partition -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partition -layers [list $strap_layer $supply_layer]

pdngen

# RAILS BESIDE THE PARTITIONS
# The TopMetal1 straps over the strips stop about 6.8 um from a partition's
# edge, so the VDD rail of the row nearest it is joined only in the channels
# and read 1.8% of drop. That row takes no cells above or below a partition.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  set box [$inst getBBox]
  set above ""
  set below ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {[$row_box yMin] >= [$box yMax] && ($above eq "" || [$row_box yMin] < [lindex $above 1])} {
      set above [list [$row_box yMin] [$row_box yMin] [$row_box yMax]]
    }
    if {[$row_box yMax] <= [$box yMin] && ($below eq "" || [$row_box yMax] > [lindex $below 1])} {
      set below [list [$row_box yMin] [$row_box yMax] [$row_box yMax]]
    }
  }
  foreach side [list $above $below] {
    if {$side eq ""} continue
    lassign $side y0 - y1
    odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1
  }
}

# CHECKS
require_supplies

write_db $work/pdn.odb
