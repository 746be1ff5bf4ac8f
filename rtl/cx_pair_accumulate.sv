// Sum of the two halves, column accumulators, rounding and the replica register.
module cx_pair_accumulate
  import cx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             acc_load,      // the half sums hold a row
  input  logic                             first_next,    // the row entering the half sums is row 0
  input  logic                             out_load,      // the accumulators hold row 15
  input  logic [COLUMNS-1:0][QUAD_W-1:0]   upper_sum,
  input  logic [COLUMNS-1:0]               upper_carry,
  input  logic [COLUMNS-1:0]               upper_negate,
  input  logic [COLUMNS-1:0][QUAD_W-1:0]   lower_sum,
  input  logic [COLUMNS-1:0]               lower_carry,
  input  logic [COLUMNS-1:0]               lower_negate,
  output logic [COLUMNS-1:0][REP_W-1:0]    rep_data
);

  localparam int LOW_W = QUAD_W / 2;                // split point of the half sums and accumulators
  localparam int HIGH_W = ACC_W - LOW_W;
  localparam int ROUND_W = ACC_W - REP_SHIFT;

  logic [COLUMNS-1:0][ACC_W-1:0] acc;
  logic [COLUMNS-1:0]            acc_carry;         // pending carry into bit LOW_W
  logic [COLUMNS-1:0][ACC_W-1:0] acc_next;
  logic [COLUMNS-1:0]            acc_carry_next;
  logic [COLUMNS-1:0][REP_W-1:0] replica;
  logic                          acc_clk;
  logic                          out_clk;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic               first;
    logic [ACC_W-1:0]   base;
    logic               base_carry;
    logic [ACC_W-1:0]   upper;
    logic [ACC_W-1:0]   lower;
    logic [ACC_W-1:0]   partial_sum;
    logic [ACC_W-1:0]   partial_carry;
    logic [LOW_W:0]     low;
    logic [HIGH_W-1:0]  carry_count;
    logic [HIGH_W-1:0]  high_sum;
    logic [HIGH_W-1:0]  high_carry;
    logic [ROUND_W-1:0] rounded;
    logic [REP_W-1:0]   limited;

    // ROW 0 FLAG
    // One copy a column, kept apart in synthesis, so that no flag loads more than one accumulator.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= 1'b0;
      end else begin
        first <= first_next;
      end
    end

    // ACCUMULATE
    // The accumulator keeps the carry out of its low part pending, like the half sums, so no
    // ripple path is longer than the high part. The negation ones of lanes 3 and 7 enter as
    // carry-in bits of the low part.
    assign base = first ? '0 : acc[j];
    assign base_carry = !first && acc_carry[j];
    assign upper = ACC_W'($signed(upper_sum[j]));
    assign lower = ACC_W'($signed(lower_sum[j]));
    assign partial_sum = base ^ upper ^ lower;
    assign partial_carry = {(base[ACC_W-2:0] & upper[ACC_W-2:0]) |
                            (base[ACC_W-2:0] & lower[ACC_W-2:0]) |
                            (upper[ACC_W-2:0] & lower[ACC_W-2:0]), upper_negate[j]};

    assign low = partial_sum[LOW_W-1:0] + partial_carry[LOW_W-1:0] + (LOW_W+1)'(lower_negate[j]);

    assign carry_count = {{(HIGH_W-2){1'b0}},
                          (base_carry & upper_carry[j]) | (base_carry & lower_carry[j]) | (upper_carry[j] & lower_carry[j]),
                          base_carry ^ upper_carry[j] ^ lower_carry[j]};
    assign high_sum = partial_sum[ACC_W-1:LOW_W] ^ partial_carry[ACC_W-1:LOW_W] ^ carry_count;
    assign high_carry = {(partial_sum[ACC_W-2:LOW_W] & partial_carry[ACC_W-2:LOW_W]) |
                         (partial_sum[ACC_W-2:LOW_W] & carry_count[HIGH_W-2:0]) |
                         (partial_carry[ACC_W-2:LOW_W] & carry_count[HIGH_W-2:0]), 1'b0};

    assign acc_next[j] = {high_sum + high_carry, low[LOW_W-1:0]};
    assign acc_carry_next[j] = low[LOW_W];

    // ROUND AND SATURATE
    // The pending carry lands at bit LOW_W - REP_SHIFT of the shifted value, the rounding one at bit 0.
    assign rounded = acc[j][ACC_W-1:REP_SHIFT] + ROUND_W'({acc_carry[j], {(LOW_W-REP_SHIFT-1){1'b0}}, acc[j][REP_SHIFT-1]});

    always_comb begin
      if (rounded[ROUND_W-1:REP_W-1] == '0 || rounded[ROUND_W-1:REP_W-1] == '1) begin
        limited = rounded[REP_W-1:0];
      end else if (rounded[ROUND_W-1]) begin
        limited = {1'b1, {(REP_W-1){1'b0}}};
      end else begin
        limited = {1'b0, {(REP_W-1){1'b1}}};
      end
    end

    assign replica[j] = limited;
  end

  // ACCUMULATORS
  cx_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_load),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
    acc_carry <= acc_carry_next;
  end

  // REPLICA REGISTER
  cx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_data <= '0;
    end else begin
      rep_data <= replica;
    end
  end

endmodule
