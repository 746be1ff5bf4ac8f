module cx_pair (blk_start,
    clk_eng,
    coef_sat,
    freeze,
    ready,
    rep_valid,
    rst_eng_n,
    scan_en,
    sym_valid,
    test_mode,
    err_delay,
    err_sign,
    mu_echo,
    mu_next,
    rep_data,
    scan_in,
    scan_out,
    sym_word);
 input blk_start;
 input clk_eng;
 output coef_sat;
 input freeze;
 output ready;
 output rep_valid;
 input rst_eng_n;
 input scan_en;
 input sym_valid;
 input test_mode;
 input [3:0] err_delay;
 input [1:0] err_sign;
 input [2:0] mu_echo;
 input [2:0] mu_next;
 output [223:0] rep_data;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [11:0] sym_word;

 sg13g2_dfrbpq_9 ready_reg (.D(blk_start),
    .RESET_B(rst_eng_n),
    .CLK(clk_eng),
    .Q(ready));
endmodule
