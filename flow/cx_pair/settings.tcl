# VIEWS
set sram_master RM_IHPSG13_2P_64x32_c2
set macro_lefs [list $kit/lef/$sram_master.lef]
set macro_liberty [dict create \
  slow $kit/lib/${sram_master}_slow_1p08V_125C.lib \
  typ $kit/lib/${sram_master}_typ_1p20V_25C.lib \
  fast $kit/lib/${sram_master}_fast_1p32V_m55C.lib]

# FLOORPLAN
# The trial synthesis gave 506,000 um2 of cells beside 210,000 um2 of macros,
# so the core holds them at 57%. Width and height keep the top's outline at
# 4:1 with four partitions, three 20 um channels, the 120 um west end and
# the 140 um of north and south strips.
set die_area {0 0 1171.2 1081.08}
set core_area {1.92 3.78 1169.28 1077.3}
set sram_count 4
set macro_halo 10.0
set macro_gap 3.78                          ;# between macros 1 and 2, one row
set pin_strip 30.0                          ;# along each pin edge, for the row register and update
set junction_width 60.0                     ;# um of column beside the middle macros

# PDN
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.2
set strap_pitch 37.8                        ;# ten rows
set strap_offset 20.79                      ;# centres midway between two rails
set macro_strap_pitch 10.0
set supply_pin_layer TopMetal1
set supply_pin_width 2.2
set supply_pin_pitch 45.6

# PLACE
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.62
set layer_adjustments {Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.15}
