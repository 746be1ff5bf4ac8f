// Transmit symbol input register and the words it hands to the FIFO.
module cx_symbol_input
  import cx_pkg::*;
(
  input  logic                     clk_sym,
  input  logic                     rst_n,
  input  logic [3:0][SYM_W-1:0]    tx_sym,
  input  logic                     blocked,        // engine pin low, or either side not up
  output logic                     write_enable,
  output logic [4*SYM_W+1:0]       word            // block bit, block-last flag, symbols of pairs d .. a
);

  logic [$clog2(COLUMNS)-1:0] position;
  logic                       block_bit;
  logic                       loaded;
  logic [3:0][SYM_W-1:0]      symbols;
  logic                       last;
  logic                       word_bit;

  // The three unused codes become level 0 here, so no other unit sees them.
  function automatic logic [SYM_W-1:0] level(input logic [SYM_W-1:0] code);
    case (code)
      3'b011,
      3'b100,
      3'b101:  level = '0;
      default: level = code;
    endcase
  endfunction

  cx_symbol_counter u_counter (
    .clk_sym   (clk_sym),
    .rst_n     (rst_n),
    .position  (position),
    .block_bit (block_bit)
  );

  // INPUT REGISTER
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      symbols <= '0;
      last <= 1'b0;
      word_bit <= 1'b0;
    end else begin
      loaded <= 1'b1;
      for (int p = 0; p < 4; p++) begin
        symbols[p] <= level(tx_sym[p]);
      end
      last <= position == $bits(position)'(COLUMNS - 1);
      word_bit <= block_bit;
    end
  end

  assign write_enable = loaded && !blocked;
  assign word = {word_bit, last, symbols};

endmodule
