// Two-port 64x32 macro of the kit, with the access rules of its behavioural model.
module RM_IHPSG13_2P_64x32_c2 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [5:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT
);

  logic [31:0] memory [64];

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= A_DIN;
      if (A_REN) begin
        A_DOUT <= A_DIN;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      memory[B_ADDR] <= B_DIN;
      if (B_REN) begin
        B_DOUT <= B_DIN;
      end
    end else if (B_MEN && B_REN) begin
      B_DOUT <= memory[B_ADDR];
    end
  end

endmodule
