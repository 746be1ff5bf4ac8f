# PIN REGIONS
# The symbol side enters at the north centre, each pair's errors and
# replicas leave below its own partition, and the register and test ports
# use the west end.
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set_io_pin_constraint -region top:[expr {$centre - 200}]-[expr {$centre + 200}] \
  -pin_names [port_names {clk_eng clk_sym rst_eng_n rst_sym_n tx_sym_*}]

foreach name $partition_instances pair {a b c d} {
  set box [[$block findInst $name] getBBox]
  set span [ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]]
  set_io_pin_constraint -region bottom:$span -pin_names [port_names [list slc_err_$pair* replica_$pair*]]
}

set_io_pin_constraint -region left:* \
  -pin_names [port_names {clk_reg rst_reg_n reg_* scan_en test_mode scan_in[*] scan_out[*]}]
