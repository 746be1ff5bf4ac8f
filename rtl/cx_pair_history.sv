// Staging register for the next block and the symbol history of all four pairs.
module cx_pair_history
  import cx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,
  input  logic                                    sym_valid,
  input  logic [4*SYM_W-1:0]                      sym_word,
  input  logic                                    blk_start,
  output logic [OWN_DEPTH-1:0][SYM_W-1:0]         own_history,    // index 0 is the newest symbol
  output logic [2:0][OTHER_DEPTH-1:0][SYM_W-1:0]  other_history   // pairs p+1, p+2, p+3
);

  logic [COLUMNS-1:0][4*SYM_W-1:0]     staging;   // index 0 is the newest word
  logic                                staging_clk;
  logic                                history_clk;
  logic [COLUMNS-1:0][SYM_W-1:0]       new_own;
  logic [2:0][COLUMNS-1:0][SYM_W-1:0]  new_other;

  // STAGING
  cx_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= {staging[COLUMNS-2:0], sym_word};
  end

  // HISTORY
  for (genvar i = 0; i < COLUMNS; i++) begin : g_word
    assign new_own[i] = staging[i][SYM_W-1:0];
    for (genvar q = 0; q < 3; q++) begin : g_pair
      assign new_other[q][i] = staging[i][SYM_W*(q+1) +: SYM_W];
    end
  end

  cx_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (blk_start),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_history <= '0;
    end else begin
      own_history <= {own_history[OWN_DEPTH-COLUMNS-1:0], new_own};
    end
  end

  for (genvar q = 0; q < 3; q++) begin : g_other
    logic [OTHER_DEPTH-1:0][SYM_W-1:0] history;

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        history <= '0;
      end else begin
        history <= {history[OTHER_DEPTH-COLUMNS-1:0], new_other[q]};
      end
    end

    assign other_history[q] = history;
  end

endmodule
