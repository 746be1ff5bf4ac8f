# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times
# the functional clock with scan_en and test_mode free, so that shift paths
# get hold repair too.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "cx_pair.sdc: unknown mode $mode"
}

# CLOCK clk_eng
set period [dict get {func 7.272 shift 40.0} $mode]
create_clock -name clk_eng -period $period [get_ports clk_eng]
set_clock_uncertainty -setup [dict get {func 0.2182 shift 1.2} $mode] [get_clocks clk_eng]
set_clock_uncertainty -hold 0.05 [get_clocks clk_eng]

# SCAN CONTROLS
# Held per mode at sign-off only: scan_en and test_mode select the scan path
# and open every clock gate in shift, and are low in functional operation.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set test_value [dict get {func 0 shift 1} $mode]
  set_case_analysis $test_value [get_ports scan_en]
  set_case_analysis $test_value [get_ports test_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Timing views for the top are written without drivers (FLOW_VIEWS), because
# the model would count the clock port's driver into every arc.
if {![info exists ::env(FLOW_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every data port is launched or captured by a top-level flop placed at the
# partition's edge, so each side takes 40% of the period and the channel wire
# between them keeps the remaining 20%.
source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk_eng]
set budget [expr {0.4 * $period}]

set north_inputs [get_ports {rst_eng_n sym_valid sym_word[*] blk_start scan_en test_mode scan_in[*]}]
set south_inputs [get_ports {err_sign[*] mu_echo[*] mu_next[*] freeze err_delay[*]}]
set_input_delay {*}$engine -max $budget $north_inputs
set_input_delay {*}$engine -min 0.0 $north_inputs
set_input_delay {*}$engine -max $budget $south_inputs
set_input_delay {*}$engine -min 0.0 $south_inputs

set north_outputs [get_ports {scan_out[*]}]
set south_outputs [get_ports {rep_valid rep_data[*] coef_sat ready}]
set_output_delay {*}$engine -max $budget $north_outputs
set_output_delay {*}$engine -min 0.0 $north_outputs
set_output_delay {*}$engine -max $budget $south_outputs
set_output_delay {*}$engine -min 0.0 $south_outputs
