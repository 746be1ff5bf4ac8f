// Register port handshake with the reset of reg_ack left out, an input that the four-state check must reject.
module cx_reg_port (
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        blocked,         // engine in reset or not up
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        request,         // level to the engine
  output logic        access_we,       // held while request is high
  output logic [9:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        engine_ack,      // level from the engine
  input  logic [15:0] engine_rdata     // held while engine_ack is high
);

  logic ack_synced;

  cx_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_n),
    .d     (engine_ack),
    .q     (ack_synced)
  );

  // HANDSHAKE
  // A new access is forwarded only after the engine has dropped the previous acknowledge, and an
  // acknowledge seen while the engine is blocked is ignored because a reset may have erased that access.
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      reg_rdata <= '0;
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end else if (request) begin
      if (ack_synced && !blocked) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= access_we ? '0 : engine_rdata;
      end
    end else if (reg_req && !ack_synced && !blocked) begin
      request <= 1'b1;
      access_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

endmodule
