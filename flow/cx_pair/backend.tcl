# SCAN
set scan_chains 4
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_strip 30.0                         ;# um, height of one pass of a chain
set scan_enable_buffer sg13g2_buf_8

# SPARES
# Clusters of nine cells (flow/spares.tcl) on a 130 um grid come to about
# 1.5% of the cell area. The rows between each SRAM and its fence carry the
# macro's pin wiring. A first run put clusters there, and a half-sum net
# across the middle macros then routed at twice its length (0.39 pF, -0.86
# ns at the global route), so the keep-out spans halo and pin strip.
set spare_pitch 130                         ;# um
set spare_keepout 40                        ;# um around each SRAM
set spare_min_share 0.012
set spare_clocks {clk_eng}

# CLOCK TREE
# The kit's Liberty limits every net to a fanout of 8, the clock too, so the
# leaf clusters hold 8 sinks at most and the trunk is buffered every 100 um.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_gate_cluster_size 4                 ;# clock gates, which the builder takes for macros
set cts_gate_cluster_diameter 100           ;# um, so that no cluster spans both bands
set cts_split_buffer sg13g2_buf_8
set clock_fanout_limit 8
set clock_reach 150                         ;# um, a spare flop from its clock buffer
set clock_far_buffer sg13g2_buf_4
set gate_balance_threshold 0.15              ;# ns, a gated tree's mid-spread over the register mean
set strong_trees {rst_eng_n scan_en}
set strong_tree_buffer sg13g2_buf_4
set hold_margin 0.05
# The sizing stage also repairs hold at the inputs against sign-off's
# fast-corner reference register (flow/references.tcl), and the final
# stage reports against it.
set repair_references 1
set buffer_chain_limit 3                    ;# rebuffer cells in a row that are taken out again

# Setup read 1.0 ns worse on the global route's wires than on placement's
# estimate after the tree, and the hold buffers, legalisation and antenna
# diodes that follow the repair at global route took another 0.8 ns. Both
# repairs keep a margin for what comes after them.
set cts_setup_margin 0.6
set route_setup_margin 0.3
set route_slew_margin 15                     ;# percent
set route_cap_margin 20                      ;# percent

# GLOBAL ROUTE
set route_wns_limit -0.3
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30

# DETAILED ROUTE
# Decap cells break Metal1 spacing (M1.b) next to some cells, so the rows
# are filled with plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set antenna_route_rounds 2
