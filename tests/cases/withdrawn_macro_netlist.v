// Netlist that keeps one macro of the withdrawn shape beside an allowed one.
module store_bad (
  input  wire        clk,
  input  wire [7:0]  addr,
  output wire [31:0] data
);

  wire [31:0] spare;

  RM_IHPSG13_2P_64x32_c2 u_allowed (
    .A_CLK(clk), .A_MEN(1'b1), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(addr[5:0]), .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(spare),
    .B_CLK(clk), .B_MEN(1'b0), .B_WEN(1'b0), .B_REN(1'b0), .B_ADDR(6'd0), .B_DIN(32'd0), .B_DLY(1'b1), .B_DOUT()
  );

  \RM_IHPSG13_2P_256x32_c2_bm_bist  \u_store.u_old  (
    .A_CLK(clk), .A_MEN(1'b1), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(addr), .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(data)
  );

endmodule
