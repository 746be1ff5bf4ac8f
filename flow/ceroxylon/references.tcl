# FAST-CORNER REFERENCES
# In the 79be879 layout the flow's clk_sym reference arrived 0.888 ns after
# the clock edge at the fast corner and sign-off's 0.761 ns, so the flow
# read +0.124 ns of hold at slc_err_a[7] where sign-off read -0.003 ns.
source $root/flow/references.tcl
set reference_ports [dict create \
  clk_sym {tx_sym_* slc_err_* scan_in[17]} \
  clk_eng {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
           scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
           scan_in[16] scan_en} \
  clk_reg {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[18]}]

