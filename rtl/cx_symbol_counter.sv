// Symbol-side block phase, kept in a copy beside each unit that needs it.
module cx_symbol_counter
  import cx_pkg::*;
(
  input  logic                       clk_sym,
  input  logic                       rst_n,
  output logic [$clog2(COLUMNS)-1:0] position,    // of the symbol sampled on the next edge
  output logic                       block_bit    // low bit of that symbol's block number
);

  localparam int POSITION_W = $clog2(COLUMNS);

  logic block_end;

  assign block_end = position == POSITION_W'(COLUMNS - 1);

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      block_bit <= 1'b0;
    end else begin
      position <= block_end ? '0 : position + 1'b1;
      if (block_end) begin
        block_bit <= !block_bit;
      end
    end
  end

endmodule
