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

# CHECKS
require_supplies

write_db $work/pdn.odb
