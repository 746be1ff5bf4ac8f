# SCAN
# The partitions bring chains 0 to 15. The top's own flops form one chain
# for each clock domain.
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_domains {clk_eng 16 clk_sym 17 clk_reg 18}
set scan_strip 30.0                         ;# um, height of one pass in the west end
set scan_enable_buffer sg13g2_buf_8

# SPARES
# Clusters of up to eleven cells (flow/spares.tcl) on a 140 um grid, in the
# rows outside each partition's halo and pin field.
set spare_pitch 140                         ;# um
set spare_keepout 20                        ;# um around each partition
set spare_min_share 0.012
set spare_clocks {clk_eng clk_sym clk_reg}

# CLOCK TREE
# The kit's Liberty limits every net to a fanout of 8, the clock too, so the
# leaf clusters hold 8 sinks at most. The trunks cross the whole strip on
# the upper layers, buffered every 250 um.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_region_clocks {clk_eng clk_sym}
set cts_stage_delay 0.12                   ;# ns, one root buffer at the slow corner
# A clock sink farther than this from the buffer that drives it is reached
# through one more buffer at its group's centre: sign-off read 344.8 ps of
# slew at sinks behind leaf wires of up to 1.47 mm.
set clock_reach 150                         ;# um
set clock_far_buffer sg13g2_buf_4
source [file join [file dirname [info script]] .. pin_buffers.tcl]

# Buffers on wires that cross a partition land over it, up to half its
# height from the nearest free row.
set legalise_distance {1200 700}
set hold_margin 0.05
set buffer_chain_limit 3                    ;# rebuffer cells in a row that are taken out again
set strong_trees {eng_reset_n scan_en}      ;# to every flop, the partitions' pins too
set strong_tree_buffer sg13g2_buf_4
# Settings and status cross up to 4.3 mm of strip. Unbuffered, the detour of
# one such net read 1.58 pF and 13.9 ns of wire at global route. The limit
# sits just below the resizer's optimum for its buffers (1,471 um, RSZ-0065).
set max_wire_length 1400

# SYMBOL BUS
set bus_stage_cells {u_bus_centre/* g_bus\[*\].u_stage/*}
set bus_repeater_buffer sg13g2_buf_4
set bus_repeater_step 450                   ;# um, about 100 fF of wire on the upper layers

# PARTITION ANTENNAS
# Every net across a partition's edge gets a diode at the partition's pin
# and one at each gate that it drives. They were added while the abstract
# had no antenna figures; it now carries its pins' gate and diffusion areas
# (partition_lef.tcl), and no run has been made without the diodes.
set antenna_cell sg13g2_antennanp
set antenna_offset 2.0                      ;# um outside the keep-out

# GLOBAL ROUTE
set route_wns_limit -0.3
set route_slew_margin 15                     ;# percent
set route_cap_margin 20                      ;# percent
set antenna_iterations 5
set antenna_ratio_margin 30

# DETAILED ROUTE
# Decap cells break Metal1 spacing (M1.b) next to some cells, so the rows
# are filled with plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
# Two rounds left two Metal2 nets of the replica block at ratios of 306 and
# 303 after the last ECO.
set antenna_route_rounds 4

# PARTITION HOLD
# Views written before the partition has a clock tree put its outputs 0.23 ns
# after its clock pin at the fast corner, so every replica bit read a hold
# miss of up to 0.59 ns into the gated ping-pong clocks, and 1,688 delay cells
# went into the pin fields. With such views (FLOW_PARTITION_LATENCY none)
# hold across the partitions' edges is left to the routed views.
proc defer_partition_hold {} {
  global partition_instances
  if {[info exists ::env(FLOW_PARTITION_LATENCY)] && $::env(FLOW_PARTITION_LATENCY) eq "none"} {
    set_false_path -hold -from [get_cells $partition_instances]
    set_false_path -hold -to [get_cells $partition_instances]
  }
}
