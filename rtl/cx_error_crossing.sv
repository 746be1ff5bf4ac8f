// Slicer error crossing of one pair, below its partition.
module cx_error_crossing
  import cx_pkg::*;
(
  input  logic             clk_sym,
  input  logic             rst_sym_n,
  input  logic             test_enable,
  input  logic [ERR_W-1:0] slc_err,
  input  logic             block_last,      // the next clk_sym edge samples a block's last symbol
  input  logic             block_bit,
  input  logic             clk_eng,
  input  logic             rst_eng_n,
  input  logic             blocked,         // symbol side in reset or not up
  input  logic             start_in,        // a block start enters this partition's bus stage
  output logic [1:0]       err_sign,        // valid with the partition's blk_start
  output logic             start_bit,       // block bit of that block
  output logic             err_event,
  output logic [ERR_W-1:0] err_magnitude
);

  logic             hold_clk;
  logic [ERR_W-1:0] hold_err;
  logic             hold_bit;
  logic [ERR_W-1:0] copy_err;

  // HOLD REGISTER
  cx_clock_gate u_hold_gate (
    .clk         (clk_sym),
    .enable      (block_last),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      hold_err <= '0;
      hold_bit <= 1'b0;
    end else begin
      hold_err <= slc_err;
      hold_bit <= block_bit;
    end
  end

  // ENGINE COPY
  // The hold register is stable from its load until the next block's last symbol, and the start
  // follows the FIFO's pointer synchronizer, so the copy samples settled data.
  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      copy_err <= '0;
      start_bit <= 1'b0;
      err_event <= 1'b0;
    end else begin
      err_event <= start_in;
      if (start_in) begin
        copy_err <= hold_err;
        start_bit <= hold_bit;
      end else if (blocked) begin
        copy_err <= '0;
        start_bit <= 1'b0;
      end
    end
  end

  assign err_sign = {copy_err[ERR_W-1], |copy_err};
  assign err_magnitude = copy_err[ERR_W-1] ? -copy_err : copy_err;

endmodule
