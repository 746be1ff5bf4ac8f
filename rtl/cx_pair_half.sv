// One half of the filter array: four lanes across all columns, with their group copies.
module cx_pair_half
  import cx_pkg::*;
(
  input  logic                             clk,
  input  logic                             test_enable,
  input  logic                             copy_load,    // the row register holds a row
  input  logic                             sum_load,     // the group copies hold a row
  input  logic [3:0][COEF_W-1:0]           row_half,
  input  logic [COLUMNS+2:0][SYM_W-1:0]    symbols,      // slice elements of these four lanes
  output logic [COLUMNS-1:0][QUAD_W-1:0]   half_sum,
  output logic [COLUMNS-1:0]               half_carry,
  output logic [COLUMNS-1:0]               negate_last
);

  // Four columns a group keep every copy within a fan-out of eight.
  localparam int GROUP_COLUMNS = 4;
  localparam int GROUPS = (COLUMNS + GROUP_COLUMNS - 1) / GROUP_COLUMNS;

  logic [COLUMNS-1:0][QUAD_W-1:0] column_sum;
  logic [COLUMNS-1:0]             column_carry;
  logic [COLUMNS-1:0]             column_negate;
  logic                           sum_clk;

  cx_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  // COLUMN GROUPS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = GROUP_COLUMNS * g;
    localparam int LAST = (FIRST + GROUP_COLUMNS - 1 < COLUMNS) ? FIRST + GROUP_COLUMNS - 1 : COLUMNS - 1;

    logic [3:0][COEF_W-1:0] coef_copy;
    logic                   copy_clk;

    cx_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_load),
      .test_enable (test_enable),
      .gated_clk   (copy_clk)
    );

    // The copies carry keep because merging them would undo the fan-out split they exist for.
    (* keep *)
    always_ff @(posedge copy_clk) begin
      coef_copy <= row_half;
    end

    for (genvar j = FIRST; j <= LAST; j++) begin : g_column
      logic [3:0][2:0] symbol_copy;

      // Symbols are decoded to {negate, double, single}, and unused codes to zero.
      for (genvar l = 0; l < 4; l++) begin : g_lane
        logic [SYM_W-1:0] code;
        logic [2:0]       decoded;

        assign code = symbols[COLUMNS-1-j+l];

        (* keep *)
        always_ff @(posedge copy_clk) begin
          decoded <= {code[2] & code[1], code[1] & !code[0], code[0] & (code[2] ~^ code[1])};
        end

        assign symbol_copy[l] = decoded;
      end

      cx_pair_lane_sum u_lane_sum (
        .coef        (coef_copy),
        .symbol      (symbol_copy),
        .sum         (column_sum[j]),
        .sum_carry   (column_carry[j]),
        .negate_last (column_negate[j])
      );
    end
  end

  // HALF SUMS
  always_ff @(posedge sum_clk) begin
    half_sum <= column_sum;
    half_carry <= column_carry;
    negate_last <= column_negate;
  end

endmodule
