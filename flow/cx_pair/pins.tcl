# PIN REGIONS
# Every pin lies on the north or south edge within the east column, above or
# below the logic that serves it. The column starts past the macros' halo.
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set column_start [expr {[lindex $core_area 0] + $sram_width + $macro_halo}]
set column_end [lindex $core_area 2]
set column "$column_start-$column_end"

set north_pins {clk_eng rst_eng_n sym_valid sym_word[*] blk_start scan_en test_mode scan_in[*] scan_out[*]}
set south_pins {err_sign[*] mu_echo[*] mu_next[*] freeze err_delay[*] rep_valid rep_data[*] coef_sat ready}

set_io_pin_constraint -region top:$column -pin_names [lmap port [get_ports $north_pins] {get_full_name $port}]
set_io_pin_constraint -region bottom:$column -pin_names [lmap port [get_ports $south_pins] {get_full_name $port}]
