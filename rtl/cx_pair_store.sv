// Coefficient store of four two-port macros with the row register at their read pins.
module cx_pair_store
  import cx_pkg::*;
(
  input  logic                           clk,
  input  logic                           test_enable,
  input  logic                           read_enable,
  input  logic [3:0]                     read_row,
  input  logic                           row_load,      // read data arrives this cycle
  output logic [LANES-1:0][COEF_W-1:0]   row_data,
  input  logic                           write_enable,
  input  logic [3:0]                     write_row,
  input  logic [LANES-1:0][COEF_W-1:0]   write_data
);

  logic [LANES-1:0][COEF_W-1:0] read_data;
  logic                         row_clk;

  // MACROS
  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    cx_sram_2p64x32 u_macro (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    ({2'b00, read_row}),
      .read_data    (read_data[2*k+1:2*k]),
      .write_enable (write_enable),
      .write_addr   ({2'b00, write_row}),
      .write_data   (write_data[2*k+1:2*k])
    );
  end

  // ROW REGISTER
  // Nothing but this register may load the read pins, because the macro leaves under 2 ns of the cycle.
  cx_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= read_data;
  end

endmodule
