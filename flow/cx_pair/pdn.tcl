source [file join [file dirname [info script]] .. common.tcl]

read_db $work/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps, which are the partition's supply
# pins for the top, by stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $supply_pin_width -pitch $supply_pin_pitch \
  -offset [expr {$supply_pin_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# MACRO GRID
# The macros' supplies are upright Metal4 stripes. Metal5 straps at a short
# pitch cross both the VDD! and the VDDARRAY! segments of every stripe, and
# the TopMetal1 straps pass over them.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $supply_pin_layer]

# STRAP GRID
# Metal5 straps run across the whole block under the TopMetal1 straps. In
# the core grid they stopped pdngen with channels it could not repair
# (PDN-0179), so they form a grid of their own. The rails and these straps
# are parallel and meet only through TopMetal1. Each strap lies midway
# between two rails, since a strap over a rail touched the Metal5 pad of the
# rail's stacked via (a VDD to VSS short, and M5.b and TopVia1 markers).
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid straps -layers [list $strap_layer $supply_pin_layer]

pdngen

# CHECKS
require_supplies

write_db $work/pdn.odb
