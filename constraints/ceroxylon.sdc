# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times
# the functional clocks with scan_en and test_mode free, so that shift paths
# get hold repair too.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "ceroxylon.sdc: unknown mode $mode"
}

# CLOCKS
set periods [dict get {
  func  {clk_eng 7.272 clk_sym 8.0 clk_reg 40.0}
  shift {clk_eng 40.0 clk_sym 40.0 clk_reg 40.0}
} $mode]
set setup_uncertainty [dict get {
  func  {clk_eng 0.2182 clk_sym 0.24 clk_reg 1.2}
  shift {clk_eng 1.2 clk_sym 1.2 clk_reg 1.2}
} $mode]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# SCAN CONTROLS
# Held per mode at sign-off: scan_en and test_mode select the scan path, open
# every clock gate and bypass the reset synchronisers in shift, and are low
# in functional operation. The flow holds test_mode low too and leaves
# scan_en free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set test_value [dict get {func 0 shift 1} $mode]
  set_case_analysis $test_value [get_ports scan_en]
  set_case_analysis $test_value [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
  # Flow only: scan_en changes between shift and capture with the clocks
  # stopped, and sign-off holds it in both modes. Its setup against the
  # functional clock would only charge the partitions' enable trees to the
  # top, so the flow times it for hold alone.
  set_false_path -setup -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk_eng]
set symbol [at_mean_arrival clk_sym]
set register [at_mean_arrival clk_reg]

# SYMBOL INTERFACE
set_input_delay {*}$symbol -max 3.2 [get_ports {tx_sym_*}]
set_input_delay {*}$symbol -min 0.0 [get_ports {tx_sym_*}]
set_input_delay {*}$symbol -max 3.6 [get_ports {slc_err_*}]
set_input_delay {*}$symbol -min 0.0 [get_ports {slc_err_*}]
set_output_delay {*}$symbol -max 4.0 [get_ports {replica_*}]
set_output_delay {*}$symbol -min 0.0 [get_ports {replica_*}]

# REGISTER INTERFACE
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 18.0 $reg_inputs
set_input_delay {*}$register -min 0.0 $reg_inputs
set_output_delay {*}$register -max 18.0 $reg_outputs
set_output_delay {*}$register -min 0.0 $reg_outputs

# SCAN INTERFACE
# Chains 0 to 16 run on clk_eng, 17 on clk_sym and 18 on clk_reg. In shift
# the tester drives and samples them like a neighbouring register, at 40% of
# the period on each side. In functional mode the ports keep a tenth of the
# period, and sign-off times them in shift only (below).
set scan_share [dict get {func 0.1 shift 0.4} $mode]
set engine_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}
foreach {arguments chains} [list $engine $engine_chains $symbol 17 $register 18] {
  set budget [expr {$scan_share * [dict get $periods [lindex $arguments 1]]}]
  set inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$arguments -max $budget $inputs
  set_input_delay {*}$arguments -min 0.0 $inputs
  set_output_delay {*}$arguments -max $budget $outputs
  set_output_delay {*}$arguments -min 0.0 $outputs
}

# In functional mode scan_en holds every scan input deselected, and the
# testbench drives scan_in with noise in every functional run while it
# checks the replicas bit for bit. Nothing outside samples scan_out then.
# Sign-off's functional mode therefore times no scan data port: a tenth of
# the period had charged the chain ends of the far partitions 0.5 ns in flat
# timing for a transfer that never happens. The flow keeps their hold
# checks, so that hold is repaired on them for shift, whose setup is met by
# a 40 ns period.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "func"} {
    set_false_path -from [get_ports {scan_in[*]}] ;# scan inputs deselected by scan_en held low in functional mode
    set_false_path -to [get_ports {scan_out[*]}]  ;# no functional receiver samples the chain ends
  }
} else {
  set_false_path -setup -from [get_ports {scan_in[*]}] ;# flow only: scan data moves in shift alone, at 40 ns
  set_false_path -setup -to [get_ports {scan_out[*]}]  ;# flow only: scan data moves in shift alone, at 40 ns
}

# Sign-off holds scan_en and test_mode by case analysis, and the flow holds
# test_mode. With scan_en's setup false-pathed above and no hold check
# across the crossings below, the flow times scan_en for hold alone, into
# the clk_eng registers.
set budget [expr {0.4 * [dict get $periods clk_eng]}]
set_input_delay {*}$engine -max $budget [get_ports {scan_en test_mode}]
set_input_delay {*}$engine -min 0.0 [get_ports {scan_en test_mode}]

# RESETS
# The reset pins are asynchronous and enter through cx_reset_sync. Each is
# launched at its own domain's clock only so that every path from it is
# clocked, then bounded to that domain's period with no hold check.
set_input_delay {*}$engine 0.0 [get_ports rst_eng_n]
set_input_delay {*}$symbol 0.0 [get_ports rst_sym_n]
set_input_delay {*}$register 0.0 [get_ports rst_reg_n]

# rst_eng_n is asynchronous: a bound instead of a clocked check
set_max_delay [dict get $periods clk_eng] -ignore_clock_latency -from [get_ports rst_eng_n]
# rst_eng_n is asynchronous: no hold check
set_false_path -hold -from [get_ports rst_eng_n]
# rst_sym_n is asynchronous: a bound instead of a clocked check
set_max_delay [dict get $periods clk_sym] -ignore_clock_latency -from [get_ports rst_sym_n]
# rst_sym_n is asynchronous: no hold check
set_false_path -hold -from [get_ports rst_sym_n]
# rst_reg_n is asynchronous: a bound instead of a clocked check
set_max_delay [dict get $periods clk_reg] -ignore_clock_latency -from [get_ports rst_reg_n]
# rst_reg_n is asynchronous: no hold check
set_false_path -hold -from [get_ports rst_reg_n]

# CROSSINGS
# The three clocks are asynchronous. Every crossing ends in a two-stage
# cx_sync or is held stable by a handshake until its flag has been
# synchronised. Each direction is bounded to the engine period, the fastest
# of the pair, which keeps the bits of a Gray pointer within one cycle of
# each other, and has no hold check.

# symbols, errors and reset levels into the engine: bound
set_max_delay [dict get $periods clk_eng] -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks clk_eng]
# symbols, errors and reset levels into the engine: no hold check
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_eng]
# replica buffer, written flags and reset levels into the symbol side: bound
set_max_delay [dict get $periods clk_eng] -ignore_clock_latency -from [get_clocks clk_eng] -to [get_clocks clk_sym]
# replica buffer, written flags and reset levels into the symbol side: no hold check
set_false_path -hold -from [get_clocks clk_eng] -to [get_clocks clk_sym]
# register request, address and data into the engine: bound
set_max_delay [dict get $periods clk_eng] -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_eng]
# register request, address and data into the engine: no hold check
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_eng]
# register acknowledge, read data and reset levels into the register side: bound
set_max_delay [dict get $periods clk_eng] -ignore_clock_latency -from [get_clocks clk_eng] -to [get_clocks clk_reg]
# register acknowledge, read data and reset levels into the register side: no hold check
set_false_path -hold -from [get_clocks clk_eng] -to [get_clocks clk_reg]
