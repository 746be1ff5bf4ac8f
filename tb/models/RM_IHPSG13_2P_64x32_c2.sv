module RM_IHPSG13_2P_64x32_c2 (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [5:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT
);

  int index = -1;

  // KIT MODEL
  // The kit's own model under the name that the Makefile gives its copy, so that the macro behaves
  // exactly as in the kit and this wrapper only watches its pins.
  RM_IHPSG13_2P_64x32_c2_kit u_kit (
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_REN  (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN  (A_DIN),
    .A_DLY  (A_DLY),
    .A_DOUT (A_DOUT),
    .B_CLK  (B_CLK),
    .B_MEN  (B_MEN),
    .B_WEN  (B_WEN),
    .B_REN  (B_REN),
    .B_ADDR (B_ADDR),
    .B_DIN  (B_DIN),
    .B_DLY  (B_DLY),
    .B_DOUT (B_DOUT)
  );

  // ACCESS REPORTS
  initial
    index = cx_sram_monitor_pkg::add_macro($sformatf("%m"));

  always @(posedge A_CLK)
    if (A_MEN)
      cx_sram_monitor_pkg::port_a(index, A_WEN, A_REN, A_ADDR);

  always @(posedge B_CLK)
    if (B_MEN)
      cx_sram_monitor_pkg::port_b(index, B_WEN, B_REN, B_ADDR);

endmodule
