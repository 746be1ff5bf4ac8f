// Per-row choice of the filter slice and of the update symbols from the history.
module cx_pair_select
  import cx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    test_enable,
  input  logic                                    read_valid,
  input  logic                                    s1_valid,
  input  logic [ROWS-1:0]                         select_row,     // one-hot row of cycle r
  input  logic [L_OFFSET_W-1:0]                   block_delay,
  input  logic [1:0]                              block_sign,
  input  logic [OWN_DEPTH-1:0][SYM_W-1:0]         own_history,
  input  logic [2:0][OTHER_DEPTH-1:0][SYM_W-1:0]  other_history,
  output logic [SLICE-1:0][SYM_W-1:0]             s2_slice,
  output logic [LANES-1:0][SYM_W-1:0]             s2_update      // error sign applied
);

  localparam int WINDOW = L_MAX - L_MIN + LANES;   // update symbols that any error delay can reach

  logic [ROWS-1:0][SLICE-1:0][SYM_W-1:0]  row_slice;
  logic [ROWS-1:0][WINDOW-1:0][SYM_W-1:0] row_window;
  logic [SLICE-1:0][SYM_W-1:0]            slice;
  logic [WINDOW-1:0][SYM_W-1:0]           window;
  logic [LANES-1:0][SYM_W-1:0]            update;
  logic [SLICE-1:0][SYM_W-1:0]            s1_slice;
  logic [LANES-1:0][SYM_W-1:0]            s1_update;
  logic                                   s1_clk;
  logic                                   s2_clk;

  // ROW SOURCES
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (r < ECHO_ROWS) begin : g_echo
      assign row_slice[r] = own_history[LANES*r +: SLICE];
      assign row_window[r] = own_history[L_MIN + LANES*r +: WINDOW];
    end else begin : g_next
      localparam int PAIR = (r - ECHO_ROWS) / NEXT_ROWS;
      localparam int OFFSET = LANES * ((r - ECHO_ROWS) % NEXT_ROWS);
      assign row_slice[r] = other_history[PAIR][OFFSET +: SLICE];
      assign row_window[r] = other_history[PAIR][L_MIN + OFFSET +: WINDOW];
    end
  end

  // ROW SELECT
  always_comb begin
    slice = '0;
    window = '0;
    for (int r = 0; r < ROWS; r++) begin
      slice |= {(SLICE*SYM_W){select_row[r]}} & row_slice[r];
      window |= {(WINDOW*SYM_W){select_row[r]}} & row_window[r];
    end
  end

  // ERROR DELAY AND SIGN
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SYM_W-1:0] delayed;
    logic [SYM_W-1:0] signed_symbol;

    assign delayed = window[int'(block_delay) + l];

    always_comb begin
      if (!block_sign[0]) begin
        signed_symbol = '0;
      end else if (block_sign[1]) begin
        signed_symbol = -delayed;
      end else begin
        signed_symbol = delayed;
      end
    end

    assign update[l] = signed_symbol;
  end

  // STAGES 1 AND 2
  cx_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  cx_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_slice <= slice;
    s1_update <= update;
  end

  always_ff @(posedge s2_clk) begin
    s2_slice <= s1_slice;
    s2_update <= s1_update;
  end

endmodule
