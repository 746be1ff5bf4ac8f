// Ping-pong replica buffer of one pair with the top's test enable in front of it.
module replica_context
  import cx_pkg::*;
#(
  parameter bit TEST_MODES = 1'b0         // capture and shift allowed as well as function
) (
  input  logic                       clk_eng,
  input  logic                       rst_eng_n,
  input  logic                       clk_sym,
  input  logic                       rst_sym_n,
  input  logic                       test_mode_pin,
  input  logic                       scan_en_pin,
  input  logic                       engine_blocked,
  input  logic                       blk_start,
  input  logic                       start_bit,
  input  logic                       rep_valid,
  input  logic [COLUMNS*REP_W-1:0]   rep_data,
  input  logic                       sym_blocked,
  input  logic [$clog2(COLUMNS)-1:0] position,
  input  logic                       block_bit,
  output logic                       late_event,
  output logic [REP_W-1:0]           replica
);

  logic test_mode;
  logic scan_en;

  // MODES
  // Function, capture and shift as the integration notes define them: scan_en is high only with
  // test_mode.
  assign test_mode = TEST_MODES ? test_mode_pin : 1'b0;
  assign scan_en = TEST_MODES ? scan_en_pin & test_mode_pin : 1'b0;

  cx_replica_align u_replica (
    .clk_eng        (clk_eng),
    .rst_eng_n      (rst_eng_n),
    .test_enable    (scan_en | test_mode),
    .engine_blocked (engine_blocked),
    .blk_start      (blk_start),
    .start_bit      (start_bit),
    .rep_valid      (rep_valid),
    .rep_data       (rep_data),
    .late_event     (late_event),
    .clk_sym        (clk_sym),
    .rst_sym_n      (rst_sym_n),
    .sym_blocked    (sym_blocked),
    .position       (position),
    .block_bit      (block_bit),
    .replica        (replica)
  );

endmodule
