// Reset synchronizer with a delay line and a test-mode bypass.
module cx_reset_sync #(
  parameter int DELAY = 1
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic             pin_synced;
  logic [DELAY-1:0] delay_stage;

  // Entry into reset is delayed like the release, so the domain changes state only on its own clock.
  cx_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_pin_n),
    .q     (pin_synced)
  );

  // DELAY LINE
  always_ff @(posedge clk) begin
    delay_stage[0] <= pin_synced;
    for (int i = 1; i < DELAY; i++) begin
      delay_stage[i] <= delay_stage[i-1];
    end
  end

  assign rst_n = test_mode ? rst_pin_n : delay_stage[DELAY-1];

endmodule
