// Product select and carry-save sum of four lanes for one column.
module cx_pair_lane_sum
  import cx_pkg::*;
(
  input  logic [3:0][COEF_W-1:0] coef,
  input  logic [3:0][2:0]        symbol,     // decoded {negate, double, single}
  output logic [QUAD_W-1:0]      sum,        // without the low half's carry out
  output logic                   sum_carry,  // carry into the high half, worth 2^(QUAD_W/2)
  output logic                   negate_last
);

  localparam int LOW_W = QUAD_W / 2;

  logic [3:0][QUAD_W-1:0] operand;
  logic [QUAD_W-1:0]      sum_first;
  logic [QUAD_W-1:0]      carry_first;
  logic [QUAD_W-1:0]      sum_second;
  logic [QUAD_W-1:0]      carry_second;
  logic [LOW_W:0]         low;

  // PRODUCT SELECT
  // A negative product is taken as its ones' complement here. The missing ones of lanes 0 to 2
  // enter the free low carry bits below, and lane 3's is added by the accumulator.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [QUAD_W-1:0] magnitude;

    always_comb begin
      if (symbol[l][0]) begin
        magnitude = QUAD_W'($signed(coef[l]));
      end else if (symbol[l][1]) begin
        magnitude = QUAD_W'($signed({coef[l], 1'b0}));
      end else begin
        magnitude = '0;
      end
    end

    assign operand[l] = magnitude ^ {QUAD_W{symbol[l][2]}};
  end

  // CARRY-SAVE LAYERS
  assign sum_first = operand[0] ^ operand[1] ^ operand[2];
  assign carry_first = {(operand[0][QUAD_W-2:0] & operand[1][QUAD_W-2:0]) |
                        (operand[0][QUAD_W-2:0] & operand[2][QUAD_W-2:0]) |
                        (operand[1][QUAD_W-2:0] & operand[2][QUAD_W-2:0]), symbol[0][2]};

  assign sum_second = sum_first ^ carry_first ^ operand[3];
  assign carry_second = {(sum_first[QUAD_W-2:0] & carry_first[QUAD_W-2:0]) |
                         (sum_first[QUAD_W-2:0] & operand[3][QUAD_W-2:0]) |
                         (carry_first[QUAD_W-2:0] & operand[3][QUAD_W-2:0]), symbol[1][2]};

  // CARRY-PROPAGATE ADD
  // The carry between the halves is passed on unresolved to keep the ripple path to half the width.
  assign low = sum_second[LOW_W-1:0] + carry_second[LOW_W-1:0] + (LOW_W+1)'(symbol[2][2]);
  assign sum = {sum_second[QUAD_W-1:LOW_W] + carry_second[QUAD_W-1:LOW_W], low[LOW_W-1:0]};
  assign sum_carry = low[LOW_W];
  assign negate_last = symbol[3][2];

endmodule
