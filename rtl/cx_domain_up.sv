// Up flag of one clock domain, lowered as soon as the domain sees its own reset pin low.
module cx_domain_up #(
  parameter int DELAY = 1            // delay stages of the domain's reset synchronizer
) (
  input  logic clk,
  input  logic rst_n,                // the domain's synchronized reset
  input  logic rst_pin_n,            // the domain's raw reset pin
  input  logic ready,                // the domain's own condition for being up
  output logic up
);

  localparam int GUARD = DELAY + 4;
  localparam int GUARD_W = $clog2(GUARD + 1);

  logic               pin_synced;
  logic [GUARD_W-1:0] guard;         // cycles since the pin was last seen low, saturating

  cx_sync u_pin_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_pin_n),
    .q     (pin_synced)
  );

  // The flag stays low from the first sight of the pin until the reset that follows has acted,
  // so a pulse shorter than the reset delay leaves no gap in which a receiver unblocks. When no
  // reset follows (a glitch missed by the reset synchronizer) the guard runs out and the flag returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= GUARD_W'(GUARD);
      up <= 1'b0;
    end else begin
      if (!pin_synced) begin
        guard <= '0;
      end else if (guard != GUARD_W'(GUARD)) begin
        guard <= guard + 1'b1;
      end
      up <= ready && pin_synced && guard == GUARD_W'(GUARD);
    end
  end

endmodule
