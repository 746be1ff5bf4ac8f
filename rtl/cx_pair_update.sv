// Sign-error LMS update of one coefficient row, with saturation.
module cx_pair_update
  import cx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           coef_load,     // the row register holds a row
  input  logic                           step_load,
  input  logic                           write_load,
  input  logic [LANES-1:0][COEF_W-1:0]   row_data,
  input  logic [LANES-1:0][SYM_W-1:0]    update,        // symbol times error sign, per lane
  input  logic [MU_W-1:0]                mu,
  output logic                           row_saturated,
  output logic [LANES-1:0][COEF_W-1:0]   write_data
);

  localparam int STEP_W = SYM_W + (1 << MU_W) - 1;   // level of magnitude 2 shifted by up to 7

  logic [LANES-1:0][COEF_W-1:0] coef_first;
  logic [LANES-1:0][SYM_W-1:0]  symbol;
  logic [MU_W-1:0]              step_mu;
  logic [LANES-1:0][COEF_W-1:0] coef_second;
  logic [LANES-1:0][STEP_W-1:0] step;
  logic [LANES-1:0][STEP_W-1:0] step_next;
  logic [LANES-1:0][COEF_W-1:0] updated;
  logic [LANES-1:0]             clamped;
  logic                         first_clk;
  logic                         second_clk;
  logic                         write_clk;

  // STAGE 3
  cx_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    coef_first <= row_data;
    symbol <= update;
    step_mu <= mu;
  end

  // STEP
  // Unused symbol codes give no step, as in the filter.
  for (genvar l = 0; l < LANES; l++) begin : g_step
    logic valid_level;

    assign valid_level = symbol[l][2] == symbol[l][1] || (symbol[l][1] && !symbol[l][0]);
    assign step_next[l] = valid_level ? STEP_W'($signed(symbol[l])) << step_mu : '0;
  end

  // STAGE 4
  cx_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    coef_second <= coef_first;
    step <= step_next;
  end

  // SUM AND SATURATION
  for (genvar l = 0; l < LANES; l++) begin : g_sum
    logic [COEF_W:0]   sum;
    logic [COEF_W-1:0] result;

    assign sum = (COEF_W+1)'($signed(coef_second[l])) + (COEF_W+1)'($signed(step[l]));
    assign clamped[l] = sum[COEF_W] != sum[COEF_W-1];

    always_comb begin
      if (!clamped[l]) begin
        result = sum[COEF_W-1:0];
      end else if (sum[COEF_W]) begin
        result = {1'b1, {(COEF_W-1){1'b0}}};
      end else begin
        result = {1'b0, {(COEF_W-1){1'b1}}};
      end
    end

    assign updated[l] = result;
  end

  assign row_saturated = |clamped;

  // WRITE DATA
  // The reset value is also the data of the store clear, which writes before any row is valid.
  cx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= updated;
    end
  end

endmodule
