# FAST-CORNER REFERENCES
# The partition's flow read hold at scan_in[1] 31 ps better than sign-off
# (release 1.0, u_upper/half_sum[210]), from the choice of reference
# register alone.
source $root/flow/references.tcl
set reference_ports [dict create \
  clk_eng {rst_eng_n sym_valid sym_word[*] blk_start scan_en test_mode scan_in[*]
           err_sign[*] mu_echo[*] mu_next[*] freeze err_delay[*]}]
