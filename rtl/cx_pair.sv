// Echo and NEXT canceller of one wire pair: coefficient store, filter array and LMS update.
module cx_pair
  import cx_pkg::*;
(
  input  logic                         clk_eng,
  input  logic                         rst_eng_n,
  input  logic                         sym_valid,
  input  logic [4*SYM_W-1:0]           sym_word,
  input  logic                         blk_start,
  input  logic [1:0]                   err_sign,
  input  logic [MU_W-1:0]              mu_echo,
  input  logic [MU_W-1:0]              mu_next,
  input  logic                         freeze,
  input  logic [L_OFFSET_W-1:0]        err_delay,
  output logic                         rep_valid,
  output logic [COLUMNS*REP_W-1:0]     rep_data,
  output logic                         coef_sat,
  output logic                         ready,
  input  logic                         scan_en,
  input  logic                         test_mode,
  // The chains are stitched by the flow, so the scan inputs have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PAIR_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PAIR_CHAINS-1:0]       scan_out
);

  logic                                   test_enable;
  logic [1:0]                             block_sign;
  logic [L_OFFSET_W-1:0]                  block_delay;
  logic                                   read_valid;
  logic [3:0]                             read_row;
  logic [ROWS-1:0]                        select_row;
  logic                                   s1_valid;
  logic                                   s2_valid;
  logic [MU_W-1:0]                        s2_mu;
  logic                                   s3_valid;
  logic                                   s4_valid;
  logic                                   s3_first;
  logic                                   s5_last;
  logic                                   write_enable;
  logic [3:0]                             write_row;
  logic                                   row_saturated;
  logic [OWN_DEPTH-1:0][SYM_W-1:0]        own_history;
  logic [2:0][OTHER_DEPTH-1:0][SYM_W-1:0] other_history;
  logic [SLICE-1:0][SYM_W-1:0]            s2_slice;
  logic [LANES-1:0][SYM_W-1:0]            s2_update;
  logic [LANES-1:0][COEF_W-1:0]           row_data;
  logic [LANES-1:0][COEF_W-1:0]           write_data;
  logic [COLUMNS-1:0][QUAD_W-1:0]         upper_sum;
  logic [COLUMNS-1:0]                     upper_carry;
  logic [COLUMNS-1:0]                     upper_negate;
  logic [COLUMNS-1:0][QUAD_W-1:0]         lower_sum;
  logic [COLUMNS-1:0]                     lower_carry;
  logic [COLUMNS-1:0]                     lower_negate;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // CONTROL
  cx_pair_sequencer u_sequencer (
    .clk           (clk_eng),
    .rst_n         (rst_eng_n),
    .blk_start     (blk_start),
    .err_sign      (err_sign),
    .mu_echo       (mu_echo),
    .mu_next       (mu_next),
    .freeze        (freeze),
    .err_delay     (err_delay),
    .row_saturated (row_saturated),
    .block_sign    (block_sign),
    .block_delay   (block_delay),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .select_row    (select_row),
    .s1_valid      (s1_valid),
    .s2_valid      (s2_valid),
    .s2_mu         (s2_mu),
    .s3_valid      (s3_valid),
    .s4_valid      (s4_valid),
    .s3_first      (s3_first),
    .s5_last       (s5_last),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .rep_valid     (rep_valid),
    .coef_sat      (coef_sat),
    .ready         (ready)
  );

  // COEFFICIENTS
  cx_pair_store u_store (
    .clk          (clk_eng),
    .test_enable  (test_enable),
    .read_enable  (read_valid),
    .read_row     (read_row),
    .row_load     (s1_valid),
    .row_data     (row_data),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  // SYMBOLS
  cx_pair_history u_history (
    .clk           (clk_eng),
    .rst_n         (rst_eng_n),
    .test_enable   (test_enable),
    .sym_valid     (sym_valid),
    .sym_word      (sym_word),
    .blk_start     (blk_start),
    .own_history   (own_history),
    .other_history (other_history)
  );

  cx_pair_select u_select (
    .clk           (clk_eng),
    .test_enable   (test_enable),
    .read_valid    (read_valid),
    .s1_valid      (s1_valid),
    .select_row    (select_row),
    .block_delay   (block_delay),
    .block_sign    (block_sign),
    .own_history   (own_history),
    .other_history (other_history),
    .s2_slice      (s2_slice),
    .s2_update     (s2_update)
  );

  // FILTER ARRAY
  cx_pair_half u_upper (
    .clk         (clk_eng),
    .test_enable (test_enable),
    .copy_load   (s2_valid),
    .sum_load    (s3_valid),
    .row_half    (row_data[3:0]),
    .symbols     (s2_slice[COLUMNS+2:0]),
    .half_sum    (upper_sum),
    .half_carry  (upper_carry),
    .negate_last (upper_negate)
  );

  cx_pair_half u_lower (
    .clk         (clk_eng),
    .test_enable (test_enable),
    .copy_load   (s2_valid),
    .sum_load    (s3_valid),
    .row_half    (row_data[7:4]),
    .symbols     (s2_slice[COLUMNS+6:4]),
    .half_sum    (lower_sum),
    .half_carry  (lower_carry),
    .negate_last (lower_negate)
  );

  cx_pair_accumulate u_accumulate (
    .clk          (clk_eng),
    .rst_n        (rst_eng_n),
    .test_enable  (test_enable),
    .acc_load     (s4_valid),
    .first_next   (s3_first),
    .out_load     (s5_last),
    .upper_sum    (upper_sum),
    .upper_carry  (upper_carry),
    .upper_negate (upper_negate),
    .lower_sum    (lower_sum),
    .lower_carry  (lower_carry),
    .lower_negate (lower_negate),
    .rep_data     (rep_data)
  );

  // UPDATE
  cx_pair_update u_update (
    .clk           (clk_eng),
    .rst_n         (rst_eng_n),
    .test_enable   (test_enable),
    .coef_load     (s2_valid),
    .step_load     (s3_valid),
    .write_load    (s4_valid),
    .row_data      (row_data),
    .update        (s2_update),
    .mu            (s2_mu),
    .row_saturated (row_saturated),
    .write_data    (write_data)
  );

endmodule
