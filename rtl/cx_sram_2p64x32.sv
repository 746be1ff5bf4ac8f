// Two-port 64x32 coefficient macro, port A reading and port B writing.
module cx_sram_2p64x32
  import cx_pkg::*;
(
  input  logic                   clk,
  input  logic                   read_enable,
  input  logic [SRAM_ADDR_W-1:0] read_addr,
  output logic [SRAM_DATA_W-1:0] read_data,
  input  logic                   write_enable,
  input  logic [SRAM_ADDR_W-1:0] write_addr,
  input  logic [SRAM_DATA_W-1:0] write_data
);

  // Port B output is never read because port B only writes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SRAM_DATA_W-1:0] write_port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_2P_64x32_c2 u_sram (
    .A_CLK  (clk),
    .A_MEN  (read_enable),
    .A_WEN  (1'b0),
    .A_REN  (1'b1),
    .A_ADDR (read_addr),
    .A_DIN  ('0),
    .A_DLY  (1'b1),
    .A_DOUT (read_data),
    .B_CLK  (clk),
    .B_MEN  (write_enable),
    .B_WEN  (1'b1),
    .B_REN  (1'b0),
    .B_ADDR (write_addr),
    .B_DIN  (write_data),
    .B_DLY  (1'b1),
    .B_DOUT (write_port_data)
  );

endmodule
