// Reset synchronizers, up flags and the blocked level of every receiving domain.
module cx_reset_control (
  input  logic clk_eng,
  input  logic clk_sym,
  input  logic clk_reg,
  input  logic rst_eng_pin_n,
  input  logic rst_sym_pin_n,
  input  logic rst_reg_pin_n,
  input  logic test_mode,
  input  logic partitions_ready,     // every partition has cleared its store
  input  logic engine_up_west,       // engine_up after the stages to the west end
  output logic rst_eng_n,
  output logic rst_sym_n,
  output logic rst_reg_n,
  output logic engine_up,
  output logic sym_up,
  output logic sym_blocked,          // clk_sym: engine pin low or engine not up
  output logic sym_engine_down,      // clk_sym: engine not up
  output logic reg_blocked,          // clk_reg: engine pin low or engine not up
  output logic engine_sym_blocked,   // clk_eng: symbol pin low or symbol side not up
  output logic engine_reg_blocked    // clk_eng: register pin low or register side not up
);

  logic       reg_up;
  logic [1:0] engine_in_sym;
  logic [1:0] engine_in_reg;
  logic [1:0] sym_in_engine;
  logic [1:0] reg_in_engine;

  // DOMAIN RESETS
  cx_reset_sync #(.DELAY(20)) u_eng_reset (
    .clk       (clk_eng),
    .rst_pin_n (rst_eng_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_eng_n)
  );

  cx_reset_sync #(.DELAY(4)) u_sym_reset (
    .clk       (clk_sym),
    .rst_pin_n (rst_sym_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_sym_n)
  );

  cx_reset_sync #(.DELAY(1)) u_reg_reset (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_reg_n)
  );

  // UP FLAGS
  cx_domain_up #(.DELAY(20)) u_eng_up (
    .clk       (clk_eng),
    .rst_n     (rst_eng_n),
    .rst_pin_n (rst_eng_pin_n),
    .ready     (partitions_ready),
    .up        (engine_up)
  );

  cx_domain_up #(.DELAY(4)) u_sym_up (
    .clk       (clk_sym),
    .rst_n     (rst_sym_n),
    .rst_pin_n (rst_sym_pin_n),
    .ready     (1'b1),
    .up        (sym_up)
  );

  cx_domain_up #(.DELAY(1)) u_reg_up (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .rst_pin_n (rst_reg_pin_n),
    .ready     (1'b1),
    .up        (reg_up)
  );

  // BLOCKED LEVELS
  // These synchronizers run through their own domain's reset, so a domain knows at its first
  // edge out of reset whether the other side can take a transfer.
  cx_sync #(.WIDTH(2)) u_engine_in_sym (
    .clk   (clk_sym),
    .rst_n (1'b1),
    .d     ({rst_eng_pin_n, engine_up}),
    .q     (engine_in_sym)
  );

  cx_sync #(.WIDTH(2)) u_engine_in_reg (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     ({rst_eng_pin_n, engine_up_west}),
    .q     (engine_in_reg)
  );

  cx_sync #(.WIDTH(2)) u_sym_in_engine (
    .clk   (clk_eng),
    .rst_n (1'b1),
    .d     ({rst_sym_pin_n, sym_up}),
    .q     (sym_in_engine)
  );

  cx_sync #(.WIDTH(2)) u_reg_in_engine (
    .clk   (clk_eng),
    .rst_n (1'b1),
    .d     ({rst_reg_pin_n, reg_up}),
    .q     (reg_in_engine)
  );

  assign sym_blocked = !(&engine_in_sym);
  assign sym_engine_down = !engine_in_sym[0];
  assign reg_blocked = !(&engine_in_reg);
  assign engine_sym_blocked = !(&sym_in_engine);
  assign engine_reg_blocked = !(&reg_in_engine);

endmodule
