# VIEWS
# The partition enters by the abstract and the timing views that the flow
# wrote from its global-routed database, one corner per session. The ECO
# repairs against the routed partition's views (FLOW_PARTITION_VIEWS views),
# which sign-off reads.
set partition cx_pair
set partition_views $root/build/flow/$partition/flow_views
if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
  set partition_views $root/build/flow/$partition/$::env(FLOW_PARTITION_VIEWS)
}
set macro_lefs [list $partition_views/$partition.lef]
set macro_liberty [dict create \
  slow $partition_views/${partition}_slow.lib \
  typ $partition_views/${partition}_typ.lib \
  fast $partition_views/${partition}_fast.lib]

# FLOORPLAN
# Four partitions in a row from west to east (a to d) with 20 um channels,
# the register port in the 120 um west end, the symbol FIFO and bus in the
# north strip and each pair's crossings in the south strip below it. Every
# size is a whole number of sites and rows, so the partitions' own tracks
# and rows line up with the top's.
set west_end 120.0
set channel 20.16
set south_strip 102.06
set north_strip 41.58
set core_offset {4.8 3.78}
set partition_instances {u_pair_a u_pair_b u_pair_c u_pair_d}
set macro_halo 5.0
set register_modules {u_reg_port u_reg_file}
# The rows under each partition's south pins and over its north pins are
# kept free of logic at global placement, so that the pins' wires can turn
# into the strip and the partition diodes find room beside the pins. Without
# this the rows under the south pins were 88 to 99% full after the tree, and
# a diode was legalised 2.4 mm from its pin.
set pin_field_depth {south 15.12 north 7.56}    ;# um beyond the keep-out
set pin_field_margin 10.0

# PDN
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 45.6
set supply_layer TopMetal2
set supply_width 5.0
set supply_pitch 60.0

# PLACE
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_density 0.55
# Metal3 keeps more of its tracks than in the partition, because every
# horizontal wire of a strip shares its 41.6 or 102 um of height.
set layer_adjustments {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# The engine-up synchroniser of the symbol side drives the FIFO's write
# enable, which missed setup by 0.063 ns at sign-off behind 200 fF of wire
# from the reset block. It is placed at the FIFO's centre.
set placed_beside {u_reset/u_engine_in_sym u_fifo}
