// Ports of the two-port SRAM; its outputs take no part in scan shift.
module RM_IHPSG13_2P_64x32_c2 (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [5:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT
);
  assign A_DOUT = '0;
  assign B_DOUT = '0;
endmodule
